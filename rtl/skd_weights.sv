module skd_weights #(
  parameter int KERNEL = skd_pkg::KERNEL,
  localparam int RADIUS = KERNEL / 2,
  localparam int PAIRS = (KERNEL * KERNEL - 1) / 2
) (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [10:0] a,
  input  logic signed [10:0] b,
  input  logic [10:0] c,
  input  logic [KERNEL*KERNEL*12-1:0] in_window,
  output logic out_valid,
  output logic [11:0] out_centre_pixel,
  output logic [PAIRS*16-1:0] out_pair_weights,
  output logic [PAIRS*22-1:0] out_pair_products_high,
  output logic [PAIRS*23-1:0] out_pair_products_low
);

  localparam int LATENCY = 3;
  localparam int SPAN = 2 * RADIUS + 1;

  // pairs run dy = 0 with dx = 1 .. RADIUS, then dy = 1 .. RADIUS with dx = -RADIUS .. RADIUS
  function automatic int pair_dx(int pair);
    if (pair < RADIUS)
      return pair + 1;
    return (pair - RADIUS) % SPAN - RADIUS;
  endfunction

  function automatic int pair_dy(int pair);
    if (pair < RADIUS)
      return 0;
    return (pair - RADIUS) / SPAN + 1;
  endfunction

  function automatic bit is_product(int value);
    for (int i = 1; i <= RADIUS; i++)
      for (int j = 1; j <= RADIUS; j++)
        if (i * j == value)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  // 2^15 * 2^(-f/16), rounded half up
  function automatic logic [15:0] fraction(logic [3:0] f);
    case (f)
      4'd0: return 16'd32768;
      4'd1: return 16'd31379;
      4'd2: return 16'd30048;
      4'd3: return 16'd28774;
      4'd4: return 16'd27554;
      4'd5: return 16'd26386;
      4'd6: return 16'd25268;
      4'd7: return 16'd24196;
      4'd8: return 16'd23170;
      4'd9: return 16'd22188;
      4'd10: return 16'd21247;
      4'd11: return 16'd20347;
      4'd12: return 16'd19484;
      4'd13: return 16'd18658;
      4'd14: return 16'd17867;
      default: return 16'd17109;
    endcase
  endfunction

  function automatic logic [11:0] pixel(logic [KERNEL*KERNEL*12-1:0] window, int dx, int dy);
    return window[((dx + RADIUS) * KERNEL + dy + RADIUS) * 12 +: 12];
  endfunction

  logic [LATENCY:0] valid;

  assign valid[0] = in_valid;

  always_ff @(posedge clk)
    if (reset)
      valid[LATENCY:1] <= '0;
    else
      valid[LATENCY:1] <= valid[LATENCY-1:0];

  // stage 1: terms shared by offsets of equal |dx|, dy or |dx * dy|, and pixel pairs
  logic [14:0] a_term [1:RADIUS];
  logic [14:0] c_term [1:RADIUS];
  logic signed [15:0] b_term [1:RADIUS*RADIUS];
  logic [12:0] pair_sum_1 [PAIRS];
  logic [11:0] centre [1:LATENCY];

  // A step whose a and c are both 0 belongs to a frame with STRENGTH = 0,
  // since for STRENGTH of 1 or more the larger of a and c is at least 16, and
  // its b is 0. Bit 12 of its a and c terms is set, which puts q at 4,096 or
  // more for every pair, so every pair weight is 0 and so is each part of the
  // products formed from it. The frame is passed through, and the decision
  // travels with the step.
  logic pass_through;

  assign pass_through = a == '0 && c == '0;

  for (genvar k = 1; k <= RADIUS; k++) begin : g_square_term
    always_ff @(posedge clk)
      if (valid[0]) begin
        a_term[k] <= a * 15'(k * k) | 15'(pass_through) << 12;
        c_term[k] <= c * 15'(k * k) | 15'(pass_through) << 12;
      end
  end

  for (genvar m = 1; m <= RADIUS * RADIUS; m++) begin : g_cross_term
    if (is_product(m)) begin : g_used
      always_ff @(posedge clk)
        if (valid[0])
          b_term[m] <= b * 16'sd2 * 16'(m);
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_sum
    always_ff @(posedge clk)
      if (valid[0])
        pair_sum_1[p] <= pixel(in_window, pair_dx(p), pair_dy(p)) + pixel(in_window, -pair_dx(p), -pair_dy(p));
  end

  always_ff @(posedge clk)
    if (valid[0])
      centre[1] <= pixel(in_window, 0, 0);

  for (genvar s = 2; s <= LATENCY; s++) begin : g_centre
    always_ff @(posedge clk)
      if (valid[s-1])
        centre[s] <= centre[s-1];
  end

  // stage 2: q, saturated at zero, and w = TABLE[f] >> n
  logic [15:0] weight_2 [PAIRS];
  logic [12:0] pair_sum_2 [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_weight
    localparam int DX = pair_dx(p);
    localparam int DY = pair_dy(p);
    logic signed [16:0] q;
    logic [15:0] weight;

    if (DX == 0) begin : g_column
      assign q = 17'(c_term[DY]);
    end else if (DY == 0) begin : g_row
      assign q = 17'(a_term[abs_int(DX)]);
    end else if (DX > 0) begin : g_falling
      assign q = 17'(a_term[DX]) + 17'(c_term[DY]) + 17'(b_term[DX*DY]);
    end else begin : g_rising
      assign q = 17'(a_term[-DX]) + 17'(c_term[DY]) - 17'(b_term[-DX*DY]);
    end

    always_comb
      if (q < 0)
        weight = 16'd32768;
      else if (q >= 17'sd4096)
        weight = 16'd0;
      else
        weight = fraction(q[7:4]) >> q[11:8];

    always_ff @(posedge clk)
      if (valid[1]) begin
        weight_2[p] <= weight;
        pair_sum_2[p] <= pair_sum_1[p];
      end
  end

  // stage 3: w * pp in two parts split at bit 7 of pp
  for (genvar p = 0; p < PAIRS; p++) begin : g_product
    always_ff @(posedge clk)
      if (valid[2]) begin
        out_pair_weights[p*16+:16] <= weight_2[p];
        out_pair_products_high[p*22+:22] <= weight_2[p] * pair_sum_2[p][12:7];
        out_pair_products_low[p*23+:23] <= weight_2[p] * pair_sum_2[p][6:0];
      end
  end

  assign out_valid = valid[LATENCY];
  assign out_centre_pixel = centre[LATENCY];

endmodule
