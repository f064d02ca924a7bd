module skd_delay #(
  parameter int STAGES = 1,
  parameter int BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [BITS-1:0] in_data,

  output logic out_valid,
  output logic [BITS-1:0] out_data
);

  logic [STAGES:0] valid;
  logic [STAGES:0][BITS-1:0] data;

  assign valid[0] = in_valid;
  assign data[0] = in_data;

  always_ff @(posedge clk) begin
    if (reset)
      valid[STAGES:1] <= '0;
    else
      valid[STAGES:1] <= valid[STAGES-1:0];
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic stage_clk;

    skd_clock_gate u_gate (
      .clk(clk),
      .enable(valid[s-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk)
      data[s] <= data[s-1];
  end

  assign out_valid = valid[STAGES];
  assign out_data = data[STAGES];

endmodule
