module skd_steer (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic in_sof,
  input  logic [32:0] j11,
  input  logic [32:0] j22,
  input  logic signed [33:0] j12,
  input  logic [11:0] eps,
  input  logic [5:0] clamp,
  input  logic [5:0] strength,
  output logic out_valid,
  output logic [10:0] a,
  output logic signed [10:0] b,
  output logic [10:0] c
);

  localparam int LATENCY = 23;

  function automatic logic [5:0] bit_length(input logic [35:0] value);
    bit_length = '0;
    for (int i = 0; i < 36; i++)
      if (value[i])
        bit_length = 6'(i + 1);
  endfunction

  logic [LATENCY:0] valid;
  logic [21:0] sof;

  assign valid[0] = in_valid;
  assign sof[0] = in_sof;

  always_ff @(posedge clk)
    if (reset)
      valid[LATENCY:1] <= '0;
    else
      valid[LATENCY:1] <= valid[LATENCY-1:0];

  for (genvar s = 1; s <= 21; s++) begin : g_sof
    always_ff @(posedge clk)
      if (valid[s-1])
        sof[s] <= sof[s-1];
  end

  // frame fields, taken with the start-of-frame marker
  // Later stages copy from the entry copy when the marker reaches them. That
  // is safe because frame starts are more steps apart than the latency.
  logic [11:0] eps_held;
  logic [5:0] clamp_entry;
  logic [5:0] strength_entry;
  logic [11:0] eps_frame;

  always_ff @(posedge clk)
    if (in_valid && in_sof) begin
      eps_held <= eps;
      clamp_entry <= clamp;
      strength_entry <= strength;
    end

  assign eps_frame = in_sof ? eps : eps_held;

  // stage 1: exact trace
  logic [33:0] trace_1;
  logic [32:0] j11_1;
  logic [32:0] j22_1;
  logic signed [33:0] j12_1;

  always_ff @(posedge clk)
    if (in_valid) begin
      trace_1 <= j11 + j22 + {eps_frame, 8'd0};
      j11_1 <= j11;
      j22_1 <= j22;
      j12_1 <= j12;
    end

  // stage 2: common shift that puts the trace's top bit at bit 15
  logic [5:0] trace_length;
  logic [49:0] trace_wide;
  logic [49:0] j11_wide;
  logic [49:0] j22_wide;
  logic signed [49:0] j12_wide;
  logic [15:0] trace_2;
  logic [15:0] j11_2;
  logic [15:0] j22_2;
  logic signed [16:0] j12_2;

  assign trace_length = bit_length(36'(trace_1));
  assign trace_wide = {trace_1, 16'd0} >> trace_length;
  assign j11_wide = {1'b0, j11_1, 16'd0} >> trace_length;
  assign j22_wide = {1'b0, j22_1, 16'd0} >> trace_length;
  assign j12_wide = $signed({j12_1, 16'd0}) >>> trace_length;

  always_ff @(posedge clk)
    if (valid[1]) begin
      trace_2 <= trace_wide[15:0];
      j11_2 <= j11_wide[15:0];
      j22_2 <= j22_wide[15:0];
      j12_2 <= j12_wide[16:0];
    end

  // stage 3: difference of the diagonal
  logic signed [16:0] dx [3:6];
  logic signed [16:0] j12_s [3:6];

  always_ff @(posedge clk)
    if (valid[2]) begin
      dx[3] <= $signed({1'b0, j11_2}) - $signed({1'b0, j22_2});
      j12_s[3] <= j12_2;
    end

  for (genvar s = 4; s <= 6; s++) begin : g_difference
    always_ff @(posedge clk)
      if (valid[s-1]) begin
        dx[s] <= dx[s-1];
        j12_s[s] <= j12_s[s-1];
      end
  end

  // stage 4: squares split at bit 9
  logic signed [15:0] dx_high_square_4;
  logic signed [17:0] dx_cross_4;
  logic [17:0] dx_low_square_4;
  logic signed [15:0] j12_high_square_4;
  logic signed [17:0] j12_cross_4;
  logic [17:0] j12_low_square_4;

  always_ff @(posedge clk)
    if (valid[3]) begin
      dx_high_square_4 <= $signed(dx[3][16:9]) * $signed(dx[3][16:9]);
      dx_cross_4 <= $signed(dx[3][16:9]) * $signed({1'b0, dx[3][8:0]});
      dx_low_square_4 <= dx[3][8:0] * dx[3][8:0];
      j12_high_square_4 <= $signed(j12_s[3][16:9]) * $signed(j12_s[3][16:9]);
      j12_cross_4 <= $signed(j12_s[3][16:9]) * $signed({1'b0, j12_s[3][8:0]});
      j12_low_square_4 <= j12_s[3][8:0] * j12_s[3][8:0];
    end

  // stage 5: R = Dx^2 + Dy^2 with Dy = 2 J12_s
  logic signed [37:0] dx_square;
  logic signed [37:0] j12_square;
  logic [34:0] r_5;

  assign dx_square = (38'(dx_high_square_4) <<< 18) + (38'(dx_cross_4) <<< 10) + 38'(dx_low_square_4);
  assign j12_square = (38'(j12_high_square_4) <<< 18) + (38'(j12_cross_4) <<< 10) + 38'(j12_low_square_4);

  always_ff @(posedge clk)
    if (valid[4])
      r_5 <= 35'(dx_square + (j12_square <<< 2));

  // stage 6: radicand normalized by an even shift, so the root has 18 bits
  logic [5:0] r_length;
  logic [4:0] root_length;
  logic [4:0] scale;
  logic [35:0] radicand_6;
  logic [4:0] scale_s [6:15];
  logic zero_s [6:20];

  assign r_length = bit_length(36'(r_5));
  assign root_length = 5'((r_length + 6'd1) >> 1);
  assign scale = 5'd18 - root_length;

  always_ff @(posedge clk)
    if (valid[5]) begin
      radicand_6 <= 36'(r_5) << (2 * scale);
      scale_s[6] <= scale;
      zero_s[6] <= r_length == 6'd0;
    end

  for (genvar s = 7; s <= 15; s++) begin : g_scale
    always_ff @(posedge clk)
      if (valid[s-1])
        scale_s[s] <= scale_s[s-1];
  end

  for (genvar s = 7; s <= 20; s++) begin : g_zero
    always_ff @(posedge clk)
      if (valid[s-1])
        zero_s[s] <= zero_s[s-1];
  end

  // stages 7 to 15: square root, leading 12 bits after stage 12
  logic [17:0] root_15;
  logic [11:0] leading_root_12;

  skd_sqrt #(
    .DIGITS(9),
    .LEADING_DIGITS(6)
  ) u_sqrt (
    .clk(clk),
    .reset(reset),
    .in_valid(valid[6]),
    .in_radicand(radicand_6),
    .out_valid(),
    .out_root(root_15),
    .out_leading_root(leading_root_12)
  );

  // stage 7: direction terms scaled like the root, so cos2t and sin2t take a fixed shift
  logic signed [18:0] dx_scaled_7;
  logic signed [18:0] dy_scaled_7;

  always_ff @(posedge clk)
    if (valid[6]) begin
      dx_scaled_7 <= 19'(dx[6]) <<< scale_s[6];
      dy_scaled_7 <= 19'(j12_s[6]) <<< (scale_s[6] + 5'd1);
    end

  // stages 8 to 18: direction terms in a circular buffer
  // Each step writes one row, and stage 19 reads the row written eleven steps
  // before. The read select moves only on a read.
  localparam int DIRECTION_ROWS = 11;
  localparam logic [3:0] DIRECTION_LAST = 4'(DIRECTION_ROWS - 1);

  logic [3:0] direction_write;
  logic [3:0] direction_read;
  logic [DIRECTION_ROWS-1:0][37:0] direction_row;
  logic signed [18:0] dx_scaled_19;
  logic signed [18:0] dy_scaled_19;

  always_ff @(posedge clk)
    if (reset)
      direction_write <= '0;
    else if (valid[7])
      direction_write <= direction_write == DIRECTION_LAST ? '0 : direction_write + 4'd1;

  always_ff @(posedge clk)
    if (reset)
      direction_read <= '0;
    else if (valid[18])
      direction_read <= direction_read == DIRECTION_LAST ? '0 : direction_read + 4'd1;

  for (genvar r = 0; r < DIRECTION_ROWS; r++) begin : g_direction
    always_ff @(posedge clk)
      if (valid[7] && direction_write == 4'(r))
        direction_row[r] <= {dx_scaled_7, dy_scaled_7};
  end

  // stage 19
  always_ff @(posedge clk)
    if (valid[18])
      {dx_scaled_19, dy_scaled_19} <= direction_row[direction_read];

  // stages 3 to 11: reciprocal of the trace
  logic [17:0] trace_reciprocal [11:16];

  skd_recip #(
    .DIVISOR_BITS(16),
    .DIGITS(9),
    .DIVIDEND(64'd1 << 32)
  ) u_trace_recip (
    .clk(clk),
    .reset(reset),
    .in_valid(valid[2]),
    .in_divisor(trace_2),
    .out_valid(),
    .out_quotient(trace_reciprocal[11])
  );

  for (genvar s = 12; s <= 16; s++) begin : g_trace_reciprocal
    always_ff @(posedge clk)
      if (valid[s-1])
        trace_reciprocal[s] <= trace_reciprocal[s-1];
  end

  // stage 12: bits of the leading root below D's length are cleared
  logic [11:0] leading_mask_12;

  always_ff @(posedge clk)
    if (valid[11])
      leading_mask_12 <= scale_s[11] > 5'd6 ? 12'hfff << (scale_s[11] - 5'd6) : 12'hfff;

  // stages 13 to 19: reciprocal of the normalized root
  logic [13:0] root_reciprocal_19;

  skd_recip #(
    .DIVISOR_BITS(12),
    .DIGITS(7),
    .DIVIDEND(64'hffffff)
  ) u_root_recip (
    .clk(clk),
    .reset(reset),
    .in_valid(valid[12]),
    .in_divisor(leading_root_12 & leading_mask_12),
    .out_valid(),
    .out_quotient(root_reciprocal_19)
  );

  // stage 16: D
  logic [17:0] d_16;

  always_ff @(posedge clk)
    if (valid[15])
      d_16 <= root_15 >> scale_s[15];

  // stage 17: D * rT split at bit 9 of rT
  logic [26:0] anisotropy_high_17;
  logic [26:0] anisotropy_low_17;

  always_ff @(posedge clk)
    if (valid[16]) begin
      anisotropy_high_17 <= d_16 * trace_reciprocal[16][17:9];
      anisotropy_low_17 <= d_16 * trace_reciprocal[16][8:0];
    end

  // stage 18: raw anisotropy
  logic [35:0] anisotropy_product;
  logic [13:0] anisotropy_raw_18;
  logic [5:0] clamp_18;

  assign anisotropy_product = {anisotropy_high_17, 9'd0} + 36'(anisotropy_low_17);

  always_ff @(posedge clk)
    if (valid[17])
      anisotropy_raw_18 <= anisotropy_product[35:22];

  always_ff @(posedge clk)
    if (valid[17] && sof[17])
      clamp_18 <= clamp_entry;

  // stage 19: clamp
  logic [9:0] anisotropy [19:21];

  always_ff @(posedge clk)
    if (valid[18])
      anisotropy[19] <= anisotropy_raw_18 < {4'd0, clamp_18, 4'd0} ? anisotropy_raw_18[9:0] : {clamp_18, 4'd0};

  for (genvar s = 20; s <= 21; s++) begin : g_anisotropy
    always_ff @(posedge clk)
      if (valid[s-1])
        anisotropy[s] <= anisotropy[s-1];
  end

  // stage 20: direction products split at bit 7 of rD
  logic signed [25:0] cos_high_20;
  logic signed [26:0] cos_low_20;
  logic signed [25:0] sin_high_20;
  logic signed [26:0] sin_low_20;

  always_ff @(posedge clk)
    if (valid[19]) begin
      cos_high_20 <= dx_scaled_19 * $signed({1'b0, root_reciprocal_19[12:7]});
      cos_low_20 <= dx_scaled_19 * $signed({1'b0, root_reciprocal_19[6:0]});
      sin_high_20 <= dy_scaled_19 * $signed({1'b0, root_reciprocal_19[12:7]});
      sin_low_20 <= dy_scaled_19 * $signed({1'b0, root_reciprocal_19[6:0]});
    end

  // stage 21: cos2t and sin2t
  logic signed [32:0] cos_product;
  logic signed [32:0] sin_product;
  logic signed [12:0] cos_shifted;
  logic signed [12:0] sin_shifted;
  logic signed [11:0] cos_21;
  logic signed [11:0] sin_21;

  assign cos_product = (33'(cos_high_20) <<< 7) + 33'(cos_low_20);
  assign sin_product = (33'(sin_high_20) <<< 7) + 33'(sin_low_20);
  assign cos_shifted = 13'(cos_product >>> 20);
  assign sin_shifted = 13'(sin_product >>> 20);

  always_ff @(posedge clk)
    if (valid[20]) begin
      if (zero_s[20])
        cos_21 <= 12'sd1024;
      else if (cos_shifted > 13'sd1024)
        cos_21 <= 12'sd1024;
      else if (cos_shifted < -13'sd1024)
        cos_21 <= -12'sd1024;
      else
        cos_21 <= 12'(cos_shifted);
      if (zero_s[20])
        sin_21 <= 12'sd0;
      else if (sin_shifted > 13'sd1024)
        sin_21 <= 12'sd1024;
      else if (sin_shifted < -13'sd1024)
        sin_21 <= -12'sd1024;
      else
        sin_21 <= 12'(sin_shifted);
    end

  // stage 22: anisotropy along the direction
  logic signed [22:0] anisotropy_cos;
  logic signed [22:0] anisotropy_sin;
  logic signed [10:0] anisotropy_cos_22;
  logic signed [10:0] anisotropy_sin_22;
  logic [5:0] strength_22;

  assign anisotropy_cos = $signed({1'b0, anisotropy[21]}) * cos_21;
  assign anisotropy_sin = $signed({1'b0, anisotropy[21]}) * sin_21;

  always_ff @(posedge clk)
    if (valid[21]) begin
      anisotropy_cos_22 <= 11'(anisotropy_cos >>> 10);
      anisotropy_sin_22 <= 11'(anisotropy_sin >>> 10);
    end

  always_ff @(posedge clk)
    if (valid[21] && sof[21])
      strength_22 <= strength_entry;

  // stage 23: kernel coefficients
  logic signed [11:0] cos_plus;
  logic signed [11:0] cos_minus;
  logic [16:0] a_product;
  logic [16:0] c_product;
  logic signed [17:0] b_product;

  assign cos_plus = 12'sd1024 + 12'(anisotropy_cos_22);
  assign cos_minus = 12'sd1024 - 12'(anisotropy_cos_22);
  assign a_product = strength_22 * cos_plus[10:0];
  assign c_product = strength_22 * cos_minus[10:0];
  assign b_product = $signed({1'b0, strength_22}) * anisotropy_sin_22;

  always_ff @(posedge clk)
    if (valid[22]) begin
      a <= a_product[16:6];
      c <= c_product[16:6];
      b <= 11'(b_product >>> 6);
    end

  assign out_valid = valid[LATENCY];

endmodule
