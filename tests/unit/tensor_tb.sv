module tensor_tb;

  import skd_pkg::*;

  localparam int MAX_COLUMNS = 65536;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [3*84-1:0] in_columns = '0;
  logic out_valid;
  logic [32:0] j11;
  logic [32:0] j22;
  logic signed [33:0] j12;

  skd_tensor dut (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_columns(in_columns),
    .out_valid(out_valid),
    .j11(j11),
    .j22(j22),
    .j12(j12)
  );

  always #5 clk = ~clk;

  logic [83:0] strip [0:MAX_COLUMNS-1];
  logic [32:0] steps [0:MAX_COLUMNS-1];
  logic [100:0] expected [0:MAX_COLUMNS-1];
  logic [31:0] count [0:0];
  string folder;
  int corrupt = -1;
  int cycle = 0;
  int received = 0;
  int checked = 0;
  int failed = 0;
  int due [$];
  bit loaded = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic drive_idle();
    in_valid = 1'b0;
    for (int i = 0; i < 3 * 84; i += 32)
      in_columns[i+:32] = $urandom;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/datapath/vectors";
    void'($value$plusargs("corrupt=%d", corrupt));
    $readmemh({folder, "/strip_steps_count.hex"}, count);
    $readmemh({folder, "/strip_columns.hex"}, strip);
    $readmemh({folder, "/strip_steps.hex"}, steps);
    $readmemh({folder, "/strip_tensor.hex"}, expected);
    if (count[0] == 0 || count[0] + 2 > MAX_COLUMNS)
      $fatal(1, "tensor: no vectors in %s", folder);
    if (corrupt >= 0)
      expected[corrupt][0] = ~expected[corrupt][0];
    if (dut.LATENCY != TENSOR_LATENCY)
      $fatal(1, "tensor: module latency %0d, package %0d", dut.LATENCY, TENSOR_LATENCY);
    loaded = 1;

    drive_idle();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // step t reads strip columns t, t+1 and t+2
    for (int t = 0; t < count[0]; t++) begin
      repeat (int'(steps[t][32:25])) begin
        drive_idle();
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_columns = {strip[t+2], strip[t+1], strip[t]};
      due.push_back(cycle + TENSOR_LATENCY);
      @(negedge clk);
    end

    drive_idle();
    repeat (TENSOR_LATENCY + 4) @(negedge clk);
    $display("tensor: %0d passed, %0d failed", checked - failed, failed);
    if (received != count[0] || checked < count[0] - 4)
      $fatal(1, "tensor: %0d of %0d results seen, %0d checked", received, count[0], checked);
    if (failed != 0)
      $fatal(1, "tensor: %0d results differ from the model", failed);
    $finish;
  end

  // the first four steps have no full column history and are not compared
  always @(negedge clk)
    if (loaded && !reset) begin
      logic expect_valid;
      expect_valid = due.size() > 0 && due[0] == cycle;
      if (out_valid !== expect_valid) begin
        failed++;
        $display("tensor: error: out_valid %b at cycle %0d, expected %b", out_valid, cycle, expect_valid);
      end
      if (expect_valid) begin
        void'(due.pop_front());
        if (expected[received][100]) begin
          checked++;
          if ({j11, j22, j12} !== expected[received][99:0]) begin
            failed++;
            if (failed <= 10)
              $display("tensor: error: step %0d gave %0d %0d %0d, model %0d %0d %0d", received,
                       j11, j22, j12, expected[received][99:67], expected[received][66:34],
                       $signed(expected[received][33:0]));
          end
        end
        received++;
      end
    end

endmodule
