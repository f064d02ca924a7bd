module normalize_tb;

  import skd_pkg::*;

  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [32:0] num = '0;
  logic [20:0] den = '0;
  logic out_valid;
  logic [11:0] out_pixel;

  skd_normalize dut (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .num(num),
    .den(den),
    .out_valid(out_valid),
    .out_pixel(out_pixel)
  );

  always #5 clk = ~clk;

  logic [61:0] stimulus [0:MAX_VECTORS-1];
  logic [11:0] expected [0:MAX_VECTORS-1];
  logic [31:0] count [0:0];
  string folder;
  int corrupt = -1;
  int cycle = 0;
  int received = 0;
  int failed = 0;
  int due [$];
  bit loaded = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic drive_idle();
    in_valid = 1'b0;
    num = {$urandom, $urandom};
    den = 21'($urandom);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/datapath/vectors";
    void'($value$plusargs("corrupt=%d", corrupt));
    $readmemh({folder, "/normalize_in_count.hex"}, count);
    $readmemh({folder, "/normalize_in.hex"}, stimulus);
    $readmemh({folder, "/normalize_out.hex"}, expected);
    if (count[0] == 0 || count[0] > MAX_VECTORS)
      $fatal(1, "normalize: no vectors in %s", folder);
    if (corrupt >= 0)
      expected[corrupt][0] = ~expected[corrupt][0];
    if (dut.LATENCY != NORMALIZE_LATENCY)
      $fatal(1, "normalize: module latency %0d, package %0d", dut.LATENCY, NORMALIZE_LATENCY);
    loaded = 1;

    drive_idle();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int i = 0; i < count[0]; i++) begin
      repeat (int'(stimulus[i][61:54])) begin
        drive_idle();
        @(negedge clk);
      end
      in_valid = 1'b1;
      num = stimulus[i][53:21];
      den = stimulus[i][20:0];
      due.push_back(cycle + NORMALIZE_LATENCY);
      @(negedge clk);
    end

    drive_idle();
    repeat (NORMALIZE_LATENCY + 4) @(negedge clk);
    $display("normalize: %0d passed, %0d failed", received - failed, failed);
    if (received != count[0])
      $fatal(1, "normalize: %0d of %0d results seen", received, count[0]);
    if (failed != 0)
      $fatal(1, "normalize: %0d results differ from the model", failed);
    $finish;
  end

  always @(negedge clk)
    if (loaded && !reset) begin
      logic expect_valid;
      expect_valid = due.size() > 0 && due[0] == cycle;
      if (out_valid !== expect_valid) begin
        failed++;
        $display("normalize: error: out_valid %b at cycle %0d, expected %b", out_valid, cycle, expect_valid);
      end
      if (expect_valid) begin
        void'(due.pop_front());
        if (out_pixel !== expected[received]) begin
          failed++;
          if (failed <= 10)
            $display("normalize: error: vector %0d gave %0d, model %0d", received, out_pixel, expected[received]);
        end
        received++;
      end
    end

endmodule
