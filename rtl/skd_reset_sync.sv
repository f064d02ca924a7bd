module skd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stage_n;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stage_n <= 2'b00;
    else
      stage_n <= {stage_n[0], 1'b1};
  end

  // scan bypass
  assign reset = scan_mode ? !reset_n : !stage_n[1];

endmodule
