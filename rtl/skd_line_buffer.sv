module skd_line_buffer
  import skd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic step_valid,
  input  logic [PIXEL_BITS-1:0] step_pixel,
  input  logic [WORD_PIXELS-1:0] step_position,
  input  logic [20:0] step_row_select,
  input  logic step_read,
  input  logic step_cascade,
  input  logic step_slot_end,
  input  logic step_collect,
  input  logic step_pack,
  input  logic step_pack_write,
  input  logic [8:0] step_word,
  input  logic [8:0] step_next_word,

  output logic [7*PIXEL_BITS-1:0] column
);

  localparam int WORD_BITS = WORD_PIXELS * PIXEL_BITS;

  // packer
  logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] pack;
  logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] pack_word;

  for (genvar f = 0; f < WORD_PIXELS; f++) begin : g_pack
    always_ff @(posedge clk) begin
      if (step_valid && step_collect && step_position[f])
        pack[f] <= step_pixel;
    end

    // the word is taken in the step that completes it, so that line 1 can
    // be written in that step while the next word is collected
    always_ff @(posedge clk) begin
      if (step_valid && step_pack)
        pack_word[f] <= step_position[f] ? step_pixel : pack[f];
    end
  end

  // access control, one set a line
  logic [LINES:1] access_read;
  logic [LINES:1] access_write;
  logic [LINES:1][8:0] access_address;
  logic [LINES:1] write_step;

  assign write_step[1] = step_pack_write;

  for (genvar k = 2; k <= LINES; k++) begin : g_cascade_step
    assign write_step[k] = step_cascade;
  end

  for (genvar k = 1; k <= LINES; k++) begin : g_access
    always_ff @(posedge clk) begin
      if (reset) begin
        access_read[k] <= 1'b0;
        access_write[k] <= 1'b0;
      end else begin
        access_read[k] <= step_valid && step_read;
        access_write[k] <= step_valid && write_step[k];
      end
    end

    always_ff @(posedge clk) begin
      if (step_valid && (step_read || write_step[k]))
        access_address[k] <= k == 1 && step_pack_write ? step_word : step_next_word;
    end
  end

  // memories
  logic [LINES:1][1:0] chip_enable;
  logic [LINES:1][1:0][127:0] read_data;
  logic [LINES:1][127:0] write_data;

  for (genvar k = 1; k <= LINES; k++) begin : g_enable
    assign chip_enable[k][0] = (access_read[k] || access_write[k]) && !access_address[k][8];
    assign chip_enable[k][1] = (access_read[k] || access_write[k]) && access_address[k][8];
  end

  logic [LINES:1][WORD_BITS-1:0] next_word;

  assign write_data[1] = {8'd0, pack_word};

  for (genvar k = 2; k <= LINES; k++) begin : g_cascade_data
    assign write_data[k] = {8'd0, next_word[k-1]};
  end

  skd_sram u_line_1_0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[1][0]),
    .write_enable(access_write[1]),
    .address(access_address[1][7:0]),
    .write_data(write_data[1]),
    .read_data(read_data[1][0])
  );

  skd_sram u_line_1_1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[1][1]),
    .write_enable(access_write[1]),
    .address(access_address[1][7:0]),
    .write_data(write_data[1]),
    .read_data(read_data[1][1])
  );

  skd_sram u_line_2_0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[2][0]),
    .write_enable(access_write[2]),
    .address(access_address[2][7:0]),
    .write_data(write_data[2]),
    .read_data(read_data[2][0])
  );

  skd_sram u_line_2_1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[2][1]),
    .write_enable(access_write[2]),
    .address(access_address[2][7:0]),
    .write_data(write_data[2]),
    .read_data(read_data[2][1])
  );

  skd_sram u_line_3_0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[3][0]),
    .write_enable(access_write[3]),
    .address(access_address[3][7:0]),
    .write_data(write_data[3]),
    .read_data(read_data[3][0])
  );

  skd_sram u_line_3_1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[3][1]),
    .write_enable(access_write[3]),
    .address(access_address[3][7:0]),
    .write_data(write_data[3]),
    .read_data(read_data[3][1])
  );

  skd_sram u_line_4_0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[4][0]),
    .write_enable(access_write[4]),
    .address(access_address[4][7:0]),
    .write_data(write_data[4]),
    .read_data(read_data[4][0])
  );

  skd_sram u_line_4_1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[4][1]),
    .write_enable(access_write[4]),
    .address(access_address[4][7:0]),
    .write_data(write_data[4]),
    .read_data(read_data[4][1])
  );

  skd_sram u_line_5_0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[5][0]),
    .write_enable(access_write[5]),
    .address(access_address[5][7:0]),
    .write_data(write_data[5]),
    .read_data(read_data[5][0])
  );

  skd_sram u_line_5_1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[5][1]),
    .write_enable(access_write[5]),
    .address(access_address[5][7:0]),
    .write_data(write_data[5]),
    .read_data(read_data[5][1])
  );

  skd_sram u_line_6_0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[6][0]),
    .write_enable(access_write[6]),
    .address(access_address[6][7:0]),
    .write_data(write_data[6]),
    .read_data(read_data[6][0])
  );

  skd_sram u_line_6_1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable[6][1]),
    .write_enable(access_write[6]),
    .address(access_address[6][7:0]),
    .write_data(write_data[6]),
    .read_data(read_data[6][1])
  );

  // unpackers
  // Read data is valid only in the cycle after the access, so it is taken
  // on the delayed read strobe whether or not a step follows.
  logic [LINES:1] read_pending;
  logic [LINES:1] read_half;
  logic [LINES:1][WORD_BITS-1:0] current_word;
  logic [6:0][PIXEL_BITS-1:0] source;

  for (genvar k = 1; k <= LINES; k++) begin : g_unpack
    logic next_clk;
    logic current_clk;

    always_ff @(posedge clk) begin
      if (reset)
        read_pending[k] <= 1'b0;
      else
        read_pending[k] <= access_read[k];
    end

    always_ff @(posedge clk) begin
      if (access_read[k])
        read_half[k] <= access_address[k][8];
    end

    skd_clock_gate u_next_gate (
      .clk(clk),
      .enable(read_pending[k]),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk)
      next_word[k] <= read_half[k] ? read_data[k][1][WORD_BITS-1:0] : read_data[k][0][WORD_BITS-1:0];

    skd_clock_gate u_current_gate (
      .clk(clk),
      .enable(step_valid && step_slot_end),
      .test_enable(scan_en),
      .gated_clk(current_clk)
    );

    always_ff @(posedge current_clk)
      current_word[k] <= next_word[k];

    logic [PIXEL_BITS-1:0] unpacked;

    always_comb begin
      unpacked = '0;
      for (int f = 0; f < WORD_PIXELS; f++)
        unpacked = unpacked | (current_word[k][f*PIXEL_BITS +: PIXEL_BITS] & {PIXEL_BITS{step_position[f]}});
    end

    assign source[6-k] = unpacked;
  end

  assign source[6] = step_pixel;

  // row selection
  for (genvar r = 0; r < 7; r++) begin : g_row
    assign column[r*PIXEL_BITS +: PIXEL_BITS] = source[step_row_select[r*3 +: 3]];
  end

endmodule
