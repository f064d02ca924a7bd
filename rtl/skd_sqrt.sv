module skd_sqrt #(
  parameter int DIGITS = 9,
  parameter int LEADING_DIGITS = 6
) (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [4*DIGITS-1:0] in_radicand,
  output logic out_valid,
  output logic [2*DIGITS-1:0] out_root,
  output logic [2*LEADING_DIGITS-1:0] out_leading_root
);

  localparam int LATENCY = DIGITS;
  localparam int LEADING_LATENCY = LEADING_DIGITS;
  localparam int ROOT_BITS = 2 * DIGITS;
  localparam int REMAINDER_BITS = ROOT_BITS + 1;
  localparam int RADICAND_BITS = 4 * DIGITS;

  // one radix-4 root digit from four radicand bits
  function automatic logic [ROOT_BITS+REMAINDER_BITS-1:0] root_step(
    input logic [ROOT_BITS-1:0] root,
    input logic [REMAINDER_BITS-1:0] remainder,
    input logic [3:0] bits
  );
    logic [REMAINDER_BITS+4:0] partial;
    logic [REMAINDER_BITS+4:0] trial_one;
    logic [REMAINDER_BITS+4:0] trial_two;
    logic [REMAINDER_BITS+4:0] trial_three;
    logic [ROOT_BITS-1:0] next_root;
    logic [REMAINDER_BITS-1:0] next_remainder;
    partial = {1'b0, remainder, bits};
    trial_one = partial - {root, 3'b001};
    trial_two = partial - {root, 4'b0100};
    trial_three = partial - {root, 4'b0000} - {root, 3'b000} - 9;
    if (!trial_three[REMAINDER_BITS+4]) begin
      next_root = {root[ROOT_BITS-3:0], 2'd3};
      next_remainder = trial_three[REMAINDER_BITS-1:0];
    end else if (!trial_two[REMAINDER_BITS+4]) begin
      next_root = {root[ROOT_BITS-3:0], 2'd2};
      next_remainder = trial_two[REMAINDER_BITS-1:0];
    end else if (!trial_one[REMAINDER_BITS+4]) begin
      next_root = {root[ROOT_BITS-3:0], 2'd1};
      next_remainder = trial_one[REMAINDER_BITS-1:0];
    end else begin
      next_root = {root[ROOT_BITS-3:0], 2'd0};
      next_remainder = partial[REMAINDER_BITS-1:0];
    end
    return {next_root, next_remainder};
  endfunction

  logic [DIGITS:0] valid;
  logic [ROOT_BITS-1:0] root [0:DIGITS];
  logic [REMAINDER_BITS-1:0] remainder [0:DIGITS];
  logic [RADICAND_BITS-1:0] radicand [0:DIGITS];

  assign valid[0] = in_valid;
  assign root[0] = '0;
  assign remainder[0] = '0;
  assign radicand[0] = in_radicand;

  always_ff @(posedge clk)
    if (reset)
      valid[DIGITS:1] <= '0;
    else
      valid[DIGITS:1] <= valid[DIGITS-1:0];

  // digit stages, registers sized to the bits resolved so far
  for (genvar i = 1; i <= DIGITS; i++) begin : g_digit
    logic [ROOT_BITS-1:0] next_root;
    logic [REMAINDER_BITS-1:0] next_remainder;
    logic [2*i-1:0] root_held;

    assign {next_root, next_remainder} = root_step(root[i-1], remainder[i-1], radicand[i-1][4*(DIGITS-i)+:4]);

    always_ff @(posedge clk)
      if (valid[i-1])
        root_held <= next_root[2*i-1:0];

    assign root[i] = ROOT_BITS'(root_held);

    if (i < DIGITS) begin : g_carry
      logic [2*i:0] remainder_held;
      logic [4*(DIGITS-i)-1:0] radicand_held;

      always_ff @(posedge clk)
        if (valid[i-1]) begin
          remainder_held <= next_remainder[2*i:0];
          radicand_held <= radicand[i-1][4*(DIGITS-i)-1:0];
        end

      assign remainder[i] = REMAINDER_BITS'(remainder_held);
      assign radicand[i] = RADICAND_BITS'(radicand_held);
    end else begin : g_last
      assign remainder[i] = '0;
      assign radicand[i] = '0;
    end
  end

  assign out_valid = valid[DIGITS];
  assign out_root = root[DIGITS];
  assign out_leading_root = root[LEADING_DIGITS][2*LEADING_DIGITS-1:0];

endmodule
