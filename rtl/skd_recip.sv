module skd_recip #(
  parameter int DIVISOR_BITS = 16,
  parameter int DIGITS = 9,
  parameter logic [63:0] DIVIDEND = 64'd1 << 32
) (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [DIVISOR_BITS-1:0] in_divisor,
  output logic out_valid,
  output logic [2*DIGITS-1:0] out_quotient
);

  localparam int LATENCY = DIGITS;
  localparam int QUOTIENT_BITS = 2 * DIGITS;

  // the dividend's bits above the quotient must stay below the smallest divisor
  localparam logic [DIVISOR_BITS-1:0] FIRST_REMAINDER = DIVISOR_BITS'(DIVIDEND >> QUOTIENT_BITS);

  // one radix-4 quotient digit, restoring
  function automatic logic [DIVISOR_BITS+1:0] divide_step(
    input logic [DIVISOR_BITS-1:0] remainder,
    input logic [1:0] bits,
    input logic [DIVISOR_BITS-1:0] divisor,
    input logic [DIVISOR_BITS+1:0] triple
  );
    logic [DIVISOR_BITS+2:0] partial;
    logic [DIVISOR_BITS+2:0] trial_one;
    logic [DIVISOR_BITS+2:0] trial_two;
    logic [DIVISOR_BITS+2:0] trial_three;
    partial = {1'b0, remainder, bits};
    trial_one = partial - {3'b000, divisor};
    trial_two = partial - {2'b00, divisor, 1'b0};
    trial_three = partial - {1'b0, triple};
    if (!trial_three[DIVISOR_BITS+2])
      return {2'd3, trial_three[DIVISOR_BITS-1:0]};
    else if (!trial_two[DIVISOR_BITS+2])
      return {2'd2, trial_two[DIVISOR_BITS-1:0]};
    else if (!trial_one[DIVISOR_BITS+2])
      return {2'd1, trial_one[DIVISOR_BITS-1:0]};
    else
      return {2'd0, partial[DIVISOR_BITS-1:0]};
  endfunction

  logic [DIGITS:0] valid;
  logic [QUOTIENT_BITS-1:0] quotient [0:DIGITS];
  logic [DIVISOR_BITS-1:0] remainder [0:DIGITS];
  logic [DIVISOR_BITS-1:0] divisor [0:DIGITS];
  logic [DIVISOR_BITS+1:0] triple [0:DIGITS];

  assign valid[0] = in_valid;
  assign quotient[0] = '0;
  assign remainder[0] = FIRST_REMAINDER;
  assign divisor[0] = in_divisor;
  assign triple[0] = {2'b00, in_divisor} + {1'b0, in_divisor, 1'b0};

  always_ff @(posedge clk)
    if (reset)
      valid[DIGITS:1] <= '0;
    else
      valid[DIGITS:1] <= valid[DIGITS-1:0];

  // digit stages
  for (genvar i = 1; i <= DIGITS; i++) begin : g_digit
    logic [1:0] digit;
    logic [DIVISOR_BITS-1:0] next_remainder;
    localparam int HELD_BITS = 2 * i;
    logic [HELD_BITS-1:0] quotient_held;

    assign {digit, next_remainder} = divide_step(remainder[i-1], DIVIDEND[2*(DIGITS-i)+:2], divisor[i-1], triple[i-1]);

    always_ff @(posedge clk)
      if (valid[i-1])
        quotient_held <= HELD_BITS'({quotient[i-1], digit});

    assign quotient[i] = QUOTIENT_BITS'(quotient_held);

    if (i < DIGITS) begin : g_carry
      logic [DIVISOR_BITS-1:0] remainder_held;
      logic [DIVISOR_BITS-1:0] divisor_held;
      logic [DIVISOR_BITS+1:0] triple_held;

      always_ff @(posedge clk)
        if (valid[i-1]) begin
          remainder_held <= next_remainder;
          divisor_held <= divisor[i-1];
          triple_held <= triple[i-1];
        end

      assign remainder[i] = remainder_held;
      assign divisor[i] = divisor_held;
      assign triple[i] = triple_held;
    end else begin : g_last
      assign remainder[i] = '0;
      assign divisor[i] = '0;
      assign triple[i] = '0;
    end
  end

  assign out_valid = valid[DIGITS];
  assign out_quotient = quotient[DIGITS];

endmodule
