module skd_normalize (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [32:0] num,
  input  logic [20:0] den,
  output logic out_valid,
  output logic [11:0] out_pixel
);

  localparam int DIGITS = 7;
  localparam int LATENCY = DIGITS;
  localparam int QUOTIENT_BITS = 2 * DIGITS;

  // one radix-4 quotient digit of 2 num / den, restoring
  function automatic logic [22:0] divide_step(
    input logic [20:0] remainder,
    input logic [1:0] bits,
    input logic [20:0] divisor,
    input logic [22:0] triple
  );
    logic [23:0] partial;
    logic [23:0] trial_one;
    logic [23:0] trial_two;
    logic [23:0] trial_three;
    partial = {1'b0, remainder, bits};
    trial_one = partial - {3'b000, divisor};
    trial_two = partial - {2'b00, divisor, 1'b0};
    trial_three = partial - {1'b0, triple};
    if (!trial_three[23])
      return {2'd3, trial_three[20:0]};
    else if (!trial_two[23])
      return {2'd2, trial_two[20:0]};
    else if (!trial_one[23])
      return {2'd1, trial_one[20:0]};
    else
      return {2'd0, partial[20:0]};
  endfunction

  logic [DIGITS:0] valid;
  logic [QUOTIENT_BITS-1:0] quotient [0:DIGITS-1];
  logic [20:0] remainder [0:DIGITS-1];
  logic [QUOTIENT_BITS-1:0] dividend [0:DIGITS-1];
  logic [20:0] divisor [0:DIGITS-1];
  logic [22:0] triple [0:DIGITS-1];

  assign valid[0] = in_valid;

  always_ff @(posedge clk)
    if (reset)
      valid[DIGITS:1] <= '0;
    else
      valid[DIGITS:1] <= valid[DIGITS-1:0];

  // a weighted mean of pixels keeps num >> 13 below den, so 2 num / den fits 14 bits
  assign quotient[0] = '0;
  assign remainder[0] = 21'(num >> 13);
  assign dividend[0] = {num[12:0], 1'b0};
  assign divisor[0] = den;
  assign triple[0] = {2'b00, den} + {1'b0, den, 1'b0};

  // stages 1 to 6: quotient digits
  for (genvar i = 1; i < DIGITS; i++) begin : g_digit
    localparam int HELD_BITS = 2 * i;
    localparam int REST_BITS = QUOTIENT_BITS - 2 * i;
    logic [1:0] digit;
    logic [20:0] next_remainder;
    logic [HELD_BITS-1:0] quotient_held;
    logic [REST_BITS-1:0] dividend_held;
    logic [20:0] remainder_held;
    logic [20:0] divisor_held;
    logic [22:0] triple_held;

    assign {digit, next_remainder} = divide_step(remainder[i-1], dividend[i-1][REST_BITS+:2], divisor[i-1], triple[i-1]);

    always_ff @(posedge clk)
      if (valid[i-1]) begin
        quotient_held <= HELD_BITS'({quotient[i-1], digit});
        dividend_held <= dividend[i-1][REST_BITS-1:0];
        remainder_held <= next_remainder;
        divisor_held <= divisor[i-1];
        triple_held <= triple[i-1];
      end

    assign quotient[i] = QUOTIENT_BITS'(quotient_held);
    assign dividend[i] = QUOTIENT_BITS'(dividend_held);
    assign remainder[i] = remainder_held;
    assign divisor[i] = divisor_held;
    assign triple[i] = triple_held;
  end

  // stage 7: last digit, rounding half up and the clamp to 12 bits
  logic [1:0] last_digit;
  logic [20:0] unused_remainder;
  logic [QUOTIENT_BITS-1:0] full_quotient;
  logic [QUOTIENT_BITS-1:0] rounded;

  assign {last_digit, unused_remainder} = divide_step(remainder[DIGITS-1], dividend[DIGITS-1][1:0], divisor[DIGITS-1], triple[DIGITS-1]);
  assign full_quotient = {quotient[DIGITS-1][QUOTIENT_BITS-3:0], last_digit};
  assign rounded = (full_quotient + 1'b1) >> 1;

  always_ff @(posedge clk)
    if (valid[DIGITS-1])
      out_pixel <= rounded > 14'd4095 ? 12'd4095 : rounded[11:0];

  assign out_valid = valid[DIGITS];

endmodule
