module skd_accumulate #(
  parameter int KERNEL = skd_pkg::KERNEL,
  localparam int PAIRS = (KERNEL * KERNEL - 1) / 2
) (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [11:0] in_centre_pixel,
  input  logic [PAIRS*16-1:0] in_pair_weights,
  input  logic [PAIRS*22-1:0] in_pair_products_high,
  input  logic [PAIRS*23-1:0] in_pair_products_low,
  output logic out_valid,
  output logic [32:0] num,
  output logic [20:0] den
);

  localparam int LATENCY = 2;
  localparam int PRODUCT_GROUP = 3;
  localparam int PRODUCT_GROUPS = (PAIRS + PRODUCT_GROUP - 1) / PRODUCT_GROUP;
  localparam int WEIGHT_GROUP = 6;
  localparam int WEIGHT_GROUPS = (PAIRS + WEIGHT_GROUP - 1) / WEIGHT_GROUP;

  logic [LATENCY:0] valid;

  assign valid[0] = in_valid;

  always_ff @(posedge clk)
    if (reset)
      valid[LATENCY:1] <= '0;
    else
      valid[LATENCY:1] <= valid[LATENCY-1:0];

  // stage 1: sums of w * pp over groups of three pairs, and of w over groups of six
  logic [29:0] product_sum [PRODUCT_GROUPS];
  logic [17:0] weight_sum [WEIGHT_GROUPS];
  logic [11:0] centre_1;

  for (genvar g = 0; g < PRODUCT_GROUPS; g++) begin : g_product_group
    logic [29:0] sum;

    always_comb begin
      sum = '0;
      for (int p = g * PRODUCT_GROUP; p < (g + 1) * PRODUCT_GROUP && p < PAIRS; p++)
        sum += {1'b0, in_pair_products_high[p*22+:22], 7'd0} + 30'(in_pair_products_low[p*23+:23]);
    end

    always_ff @(posedge clk)
      if (valid[0])
        product_sum[g] <= sum;
  end

  for (genvar g = 0; g < WEIGHT_GROUPS; g++) begin : g_weight_group
    logic [17:0] sum;

    always_comb begin
      sum = '0;
      for (int p = g * WEIGHT_GROUP; p < (g + 1) * WEIGHT_GROUP && p < PAIRS; p++)
        sum += 18'(in_pair_weights[p*16+:16]);
    end

    always_ff @(posedge clk)
      if (valid[0])
        weight_sum[g] <= sum;
  end

  always_ff @(posedge clk)
    if (valid[0])
      centre_1 <= in_centre_pixel;

  // stage 2: totals, with the centre weight of 32768
  logic [32:0] num_total;
  logic [19:0] weight_total;

  always_comb begin
    num_total = {6'd0, centre_1, 15'd0};
    for (int g = 0; g < PRODUCT_GROUPS; g++)
      num_total += 33'(product_sum[g]);
    weight_total = '0;
    for (int g = 0; g < WEIGHT_GROUPS; g++)
      weight_total += 20'(weight_sum[g]);
  end

  always_ff @(posedge clk)
    if (valid[1]) begin
      num <= num_total;
      den <= {weight_total, 1'b0} + 21'd32768;
    end

  assign out_valid = valid[LATENCY];

endmodule
