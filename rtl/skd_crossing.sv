module skd_crossing #(
  parameter int BITS = 1,
  parameter logic [BITS-1:0] RESET_VALUE = '0
) (
  input  logic clk,

  input  logic send_reset,
  input  logic send_flag,
  input  logic [BITS-1:0] send_word,

  output logic [BITS-1:0] word
);

  logic reset;
  logic flag;
  logic flag_seen;

  // The sending side's reset passes a plain synchronizer, so the receiver
  // enters and leaves reset on its own clock and never captures a torn word.
  // Its registers are ordinary scan flops, so scan mode needs no bypass here.
  skd_sync u_reset_sync (
    .clk(clk),
    .reset(1'b0),
    .data_in(send_reset),
    .data_out(reset)
  );

  // qualifying flag
  skd_sync u_flag_sync (
    .clk(clk),
    .reset(reset),
    .data_in(send_flag),
    .data_out(flag)
  );

  always_ff @(posedge clk) begin
    if (reset)
      flag_seen <= 1'b0;
    else
      flag_seen <= flag;
  end

  // captured word
  always_ff @(posedge clk) begin
    if (reset)
      word <= RESET_VALUE;
    else if (flag != flag_seen)
      word <= send_word;
  end

endmodule
