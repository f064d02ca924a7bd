module skd_delay #(
  parameter int STAGES = 1,
  parameter int BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [DATA_BITS-1:0] in_data,

  output logic out_valid,
  output logic [DATA_BITS-1:0] out_data
);

  localparam int DATA_BITS = BITS > 0 ? BITS : 1;

  logic [STAGES:0] valid;

  assign valid[0] = in_valid;
  assign out_valid = valid[STAGES];

  always_ff @(posedge clk) begin
    if (reset)
      valid[STAGES:1] <= '0;
    else
      valid[STAGES:1] <= valid[STAGES-1:0];
  end

  // a delay without data carries a marker in its valid bits alone
  if (BITS > 0) begin : g_data
    logic [STAGES:0][BITS-1:0] data;

    assign data[0] = in_data;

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

    assign out_data = data[STAGES];
  end else begin : g_no_data
    assign out_data = '0;
  end

endmodule
