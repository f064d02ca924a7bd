module skd_axis_out
  import skd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [PIXEL_BITS-1:0] in_pixel,
  input  logic in_tuser,
  input  logic in_tlast,

  input  logic credit_take,
  output logic credit_available,

  output logic [15:0] m_axis_tdata,
  output logic m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready
);

  localparam int FIFO_DEPTH = 80;
  localparam int BEAT_BITS = PIXEL_BITS + 2;

  // output fifo
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] fifo_count;
  logic [6:0] count_hold;
  logic [6:0] count_pop;
  logic not_empty;
  logic [BEAT_BITS-1:0] entry_value [FIFO_DEPTH];
  logic [BEAT_BITS-1:0] head;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [BEAT_BITS-1:0] entry;

    skd_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && write_pointer == 7'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {in_tuser, in_tlast, in_pixel};

    assign entry_value[i] = entry;
  end

  assign head = entry_value[read_pointer];

  // output register
  // m_axis_tready arrives late in the cycle, so it only opens the clock gates
  // of the output register and the read pointer and selects the next count.
  logic out_valid;
  logic pop;
  logic output_clk;
  logic [6:0] read_pointer_next;

  assign pop = (m_axis_tready || !out_valid) && not_empty;
  assign count_hold = fifo_count + 7'(in_valid);
  assign count_pop = count_hold - 7'd1;
  assign read_pointer_next = read_pointer == 7'(FIFO_DEPTH - 1) ? 7'd0 : read_pointer + 7'd1;

  skd_clock_gate u_output_gate (
    .clk(clk),
    .enable(pop || reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      read_pointer <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      m_axis_tuser <= head[BEAT_BITS-1];
      m_axis_tlast <= head[BEAT_BITS-2];
    end
  end

  always_ff @(posedge output_clk)
    m_axis_tdata[PIXEL_BITS-1:0] <= head[PIXEL_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      fifo_count <= '0;
      not_empty <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer == 7'(FIFO_DEPTH - 1) ? 7'd0 : write_pointer + 7'd1;
      fifo_count <= pop ? count_pop : count_hold;
      not_empty <= pop ? count_pop != 0 : count_hold != 0;
      out_valid <= not_empty || (out_valid && !m_axis_tready);
    end
  end

  assign m_axis_tdata[15:PIXEL_BITS] = '0;
  assign m_axis_tvalid = out_valid && !port_reset;

  // credits
  // A credit is taken one cycle after its step and returned one cycle after
  // the pop, so a step is allowed only while two credits remain.
  logic credit_return;
  logic [6:0] credit_count;
  logic [6:0] credit_next;

  assign credit_next = credit_count - 7'(credit_take) + 7'(credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credit_count <= 7'(FIFO_DEPTH);
      credit_available <= 1'b1;
    end else begin
      credit_return <= pop;
      credit_count <= credit_next;
      credit_available <= credit_next >= 7'd2;
    end
  end

endmodule
