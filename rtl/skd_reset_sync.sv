module skd_reset_sync #(
  parameter bit IMMEDIATE = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stage_n;
  logic release_n;
  logic scan_mode_n;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stage_n <= 2'b00;
    else
      stage_n <= {stage_n[0], 1'b1};
  end

  // Registers with a synchronous reset take it one edge later, so that both
  // its assertion and its release reach them on a clock edge. Only the
  // handshake outputs take the immediate form.
  generate
    if (IMMEDIATE) begin : immediate
      assign release_n = stage_n[1];
    end else begin : registered
      logic held_n;

      always_ff @(posedge clk)
        held_n <= stage_n[1];

      assign release_n = held_n;
    end
  endgenerate

  // scan bypass
  // The select is a library cell, because synthesis builds a multiplexer with
  // its consensus term, through which the reset pin would still reach the
  // registers' data with scan_mode held low.
  assign scan_mode_n = !scan_mode;

  OAI22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode_n),
    .A2(reset_n),
    .B1(scan_mode),
    .B2(release_n),
    .Y(reset)
  );

endmodule
