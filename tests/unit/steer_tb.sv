module steer_tb;

  import skd_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int STIMULUS_BITS = 133;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [32:0] j11 = '0;
  logic [32:0] j22 = '0;
  logic signed [33:0] j12 = '0;
  logic [11:0] eps = '0;
  logic [5:0] clamp = '0;
  logic [5:0] strength = '0;
  logic out_valid;
  logic [10:0] a;
  logic signed [10:0] b;
  logic [10:0] c;

  skd_steer dut (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .j11(j11),
    .j22(j22),
    .j12(j12),
    .eps(eps),
    .clamp(clamp),
    .strength(strength),
    .out_valid(out_valid),
    .a(a),
    .b(b),
    .c(c)
  );

  always #5 clk = ~clk;

  logic [STIMULUS_BITS-1:0] stimulus [0:MAX_VECTORS-1];
  logic [32:0] expected [0:MAX_VECTORS-1];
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

  // fields outside a marker step are noise, which the unit must not sample
  task automatic drive_idle();
    in_valid = 1'b0;
    in_sof = 1'($urandom);
    j11 = {$urandom, $urandom};
    j22 = {$urandom, $urandom};
    j12 = {$urandom, $urandom};
    eps = 12'($urandom);
    clamp = 6'($urandom);
    strength = 6'($urandom);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/datapath/vectors";
    void'($value$plusargs("corrupt=%d", corrupt));
    $readmemh({folder, "/steer_in_count.hex"}, count);
    $readmemh({folder, "/steer_in.hex"}, stimulus);
    $readmemh({folder, "/steer_out.hex"}, expected);
    if (count[0] == 0 || count[0] > MAX_VECTORS)
      $fatal(1, "steer: no vectors in %s", folder);
    if (corrupt >= 0)
      expected[corrupt][0] = ~expected[corrupt][0];
    if (dut.LATENCY != STEER_LATENCY)
      $fatal(1, "steer: module latency %0d, package %0d", dut.LATENCY, STEER_LATENCY);
    loaded = 1;

    drive_idle();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int i = 0; i < count[0]; i++) begin
      logic [STIMULUS_BITS-1:0] vector;
      vector = stimulus[i];
      repeat (int'(vector[132:125])) begin
        drive_idle();
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_sof = vector[124];
      if (vector[124]) begin
        eps = vector[123:112];
        clamp = vector[111:106];
        strength = vector[105:100];
      end else begin
        eps = 12'($urandom);
        clamp = 6'($urandom);
        strength = 6'($urandom);
      end
      j11 = vector[99:67];
      j22 = vector[66:34];
      j12 = vector[33:0];
      due.push_back(cycle + STEER_LATENCY);
      @(negedge clk);
    end

    drive_idle();
    repeat (STEER_LATENCY + 4) @(negedge clk);
    $display("steer: %0d passed, %0d failed", received - failed, failed);
    if (received != count[0])
      $fatal(1, "steer: %0d of %0d results seen", received, count[0]);
    if (failed != 0)
      $fatal(1, "steer: %0d results differ from the model", failed);
    $finish;
  end

  // results, in order and exactly at the latency
  always @(negedge clk)
    if (loaded && !reset) begin
      logic expect_valid;
      expect_valid = due.size() > 0 && due[0] == cycle;
      if (out_valid !== expect_valid) begin
        failed++;
        $display("steer: error: out_valid %b at cycle %0d, expected %b", out_valid, cycle, expect_valid);
      end
      if (expect_valid) begin
        void'(due.pop_front());
        if ({a, b, c} !== expected[received]) begin
          failed++;
          if (failed <= 10)
            $display("steer: error: vector %0d gave a %0d b %0d c %0d, model a %0d b %0d c %0d", received,
                   a, b, c, expected[received][32:22], $signed(expected[received][21:11]),
                   expected[received][10:0]);
        end
        received++;
      end
    end

endmodule
