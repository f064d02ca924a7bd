module accumulate_tb #(
  parameter int KERNEL = 7
);

  import skd_pkg::*;

  localparam int PAIRS = (KERNEL * KERNEL - 1) / 2;
  localparam int MAX_VECTORS = 65536;
  localparam int STIMULUS_BITS = 8 + 12 + PAIRS * (16 + 22 + 23);

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [11:0] in_centre_pixel = '0;
  logic [PAIRS*16-1:0] in_pair_weights = '0;
  logic [PAIRS*22-1:0] in_pair_products_high = '0;
  logic [PAIRS*23-1:0] in_pair_products_low = '0;
  logic out_valid;
  logic [32:0] num;
  logic [20:0] den;

  skd_accumulate #(
    .KERNEL(KERNEL)
  ) dut (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_centre_pixel(in_centre_pixel),
    .in_pair_weights(in_pair_weights),
    .in_pair_products_high(in_pair_products_high),
    .in_pair_products_low(in_pair_products_low),
    .out_valid(out_valid),
    .num(num),
    .den(den)
  );

  always #5 clk = ~clk;

  logic [STIMULUS_BITS-1:0] stimulus [0:MAX_VECTORS-1];
  logic [53:0] expected [0:MAX_VECTORS-1];
  logic [31:0] count [0:0];
  string folder;
  string suffix;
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
    in_centre_pixel = 12'($urandom);
    for (int i = 0; i < PAIRS * 16; i += 16)
      in_pair_weights[i+:16] = 16'($urandom);
    for (int i = 0; i < PAIRS * 22; i += 22)
      in_pair_products_high[i+:22] = 22'($urandom);
    for (int i = 0; i < PAIRS * 23; i += 23)
      in_pair_products_low[i+:23] = 23'($urandom);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/datapath/vectors";
    void'($value$plusargs("corrupt=%d", corrupt));
    suffix = $sformatf("_k%0d", KERNEL);
    $readmemh({folder, "/accumulate_in", suffix, "_count.hex"}, count);
    $readmemh({folder, "/accumulate_in", suffix, ".hex"}, stimulus);
    $readmemh({folder, "/accumulate_out", suffix, ".hex"}, expected);
    if (count[0] == 0 || count[0] > MAX_VECTORS)
      $fatal(1, "accumulate: no vectors in %s", folder);
    if (corrupt >= 0)
      expected[corrupt][0] = ~expected[corrupt][0];
    if (dut.LATENCY != ACCUMULATE_LATENCY)
      $fatal(1, "accumulate: module latency %0d, package %0d", dut.LATENCY, ACCUMULATE_LATENCY);
    loaded = 1;

    drive_idle();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int i = 0; i < count[0]; i++) begin
      logic [STIMULUS_BITS-1:0] vector;
      vector = stimulus[i];
      repeat (int'(vector[STIMULUS_BITS-1-:8])) begin
        drive_idle();
        @(negedge clk);
      end
      in_valid = 1'b1;
      {in_centre_pixel, in_pair_weights, in_pair_products_high, in_pair_products_low} = vector[STIMULUS_BITS-9:0];
      due.push_back(cycle + ACCUMULATE_LATENCY);
      @(negedge clk);
    end

    drive_idle();
    repeat (ACCUMULATE_LATENCY + 4) @(negedge clk);
    $display("accumulate_k%0d: %0d passed, %0d failed", KERNEL, received - failed, failed);
    if (received != count[0])
      $fatal(1, "accumulate: %0d of %0d results seen", received, count[0]);
    if (failed != 0)
      $fatal(1, "accumulate: %0d results differ from the model", failed);
    $finish;
  end

  always @(negedge clk)
    if (loaded && !reset) begin
      logic expect_valid;
      expect_valid = due.size() > 0 && due[0] == cycle;
      if (out_valid !== expect_valid) begin
        failed++;
        $display("accumulate: error: out_valid %b at cycle %0d, expected %b", out_valid, cycle, expect_valid);
      end
      if (expect_valid) begin
        void'(due.pop_front());
        if ({num, den} !== expected[received]) begin
          failed++;
          if (failed <= 10)
            $display("accumulate: error: vector %0d gave num %0d den %0d, model num %0d den %0d", received,
                     num, den, expected[received][53:21], expected[received][20:0]);
        end
        received++;
      end
    end

endmodule
