module skd_sums_normalize (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [11:0] in_centre_pixel,
  input  logic [skd_pkg::PAIRS*16-1:0] in_pair_weights,
  input  logic [skd_pkg::PAIRS*22-1:0] in_pair_products_high,
  input  logic [skd_pkg::PAIRS*23-1:0] in_pair_products_low,
  output logic out_valid,
  output logic [11:0] out_pixel
);

  logic sums_valid;
  logic [32:0] num;
  logic [20:0] den;

  skd_accumulate u_accumulate (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_centre_pixel(in_centre_pixel),
    .in_pair_weights(in_pair_weights),
    .in_pair_products_high(in_pair_products_high),
    .in_pair_products_low(in_pair_products_low),
    .out_valid(sums_valid),
    .num(num),
    .den(den)
  );

  skd_normalize u_normalize (
    .clk(clk),
    .reset(reset),
    .in_valid(sums_valid),
    .num(num),
    .den(den),
    .out_valid(out_valid),
    .out_pixel(out_pixel)
  );

endmodule
