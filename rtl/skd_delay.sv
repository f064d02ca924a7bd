module skd_delay #(
  parameter int STAGES = 1,
  parameter int BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [DATA_BITS-1:0] in_data,

  output logic out_valid,
  output logic [DATA_BITS-1:0] out_data
);

  localparam int DATA_BITS = BITS > 0 ? BITS : 1;

  logic [STAGES:0] valid;

  assign valid[0] = in_valid;
  assign out_valid = valid[STAGES];

  always_ff @(posedge clk) begin
    if (reset)
      valid[STAGES:1] <= '0;
    else
      valid[STAGES:1] <= valid[STAGES-1:0];
  end

  // a delay without data carries a marker in its valid bits alone
  if (BITS > 0) begin : g_data
    localparam int ROW_BITS = STAGES > 1 ? $clog2(STAGES) : 1;
    localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(STAGES - 1);

    logic [ROW_BITS-1:0] write_row;
    logic [ROW_BITS-1:0] read_row;
    logic [STAGES-1:0][BITS-1:0] row_data;

    // write pointer
    always_ff @(posedge clk) begin
      if (reset)
        write_row <= '0;
      else if (in_valid)
        write_row <= write_row == LAST_ROW ? '0 : write_row + 1'b1;
    end

    // The read pointer names the row of the latest output and moves on the
    // step before the next one, so out_data holds still between outputs, as
    // the last stage of a shift register would.
    always_ff @(posedge clk) begin
      if (reset)
        read_row <= LAST_ROW;
      else if (valid[STAGES-1])
        read_row <= read_row == LAST_ROW ? '0 : read_row + 1'b1;
    end

    // rows
    for (genvar r = 0; r < STAGES; r++) begin : g_row
      logic row_clk;

      skd_clock_gate u_gate (
        .clk(clk),
        .enable(in_valid && write_row == ROW_BITS'(r)),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk)
        row_data[r] <= in_data;
    end

    assign out_data = row_data[read_row];
  end else begin : g_no_data
    assign out_data = '0;
  end

endmodule
