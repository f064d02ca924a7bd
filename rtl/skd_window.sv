module skd_window
  import skd_pkg::*;
#(
  parameter int COLUMNS = 3,
  parameter int ROWS = 7,
  parameter int SIDE_BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [ROWS*PIXEL_BITS-1:0] in_column,
  input  logic [SIDE_BITS-1:0] in_side,

  output logic out_valid,
  output logic [COLUMNS*ROWS*PIXEL_BITS-1:0] out_window,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam int COLUMN_BITS = ROWS * PIXEL_BITS;

  logic window_clk;

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  skd_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // newest column at the top, oldest at bit 0
  always_ff @(posedge window_clk) begin
    out_window <= {in_column, out_window[COLUMNS*COLUMN_BITS-1:COLUMN_BITS]};
    out_side <= in_side;
  end

endmodule
