module weights_tb #(
  parameter int KERNEL = 7
);

  import skd_pkg::*;

  localparam int PAIRS = (KERNEL * KERNEL - 1) / 2;
  localparam int WINDOW_BITS = KERNEL * KERNEL * 12;
  localparam int MAX_VECTORS = 65536;
  localparam int STIMULUS_BITS = 8 + 33 + WINDOW_BITS;
  localparam int RESULT_BITS = 12 + PAIRS * (16 + 29);

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [10:0] a = '0;
  logic signed [10:0] b = '0;
  logic [10:0] c = '0;
  logic [WINDOW_BITS-1:0] in_window = '0;
  logic out_valid;
  logic [11:0] out_centre_pixel;
  logic [PAIRS*16-1:0] out_pair_weights;
  logic [PAIRS*22-1:0] out_pair_products_high;
  logic [PAIRS*23-1:0] out_pair_products_low;

  skd_weights #(
    .KERNEL(KERNEL)
  ) dut (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .c(c),
    .in_window(in_window),
    .out_valid(out_valid),
    .out_centre_pixel(out_centre_pixel),
    .out_pair_weights(out_pair_weights),
    .out_pair_products_high(out_pair_products_high),
    .out_pair_products_low(out_pair_products_low)
  );

  always #5 clk = ~clk;

  logic [STIMULUS_BITS-1:0] stimulus [0:MAX_VECTORS-1];
  logic [RESULT_BITS-1:0] expected [0:MAX_VECTORS-1];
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
    a = 11'($urandom);
    b = 11'($urandom);
    c = 11'($urandom);
    for (int i = 0; i < WINDOW_BITS; i += 32)
      in_window[i+:32] = $urandom;
  endtask

  // products arrive in two parts, joined here to compare with w * pp
  function automatic logic [RESULT_BITS-1:0] result();
    logic [RESULT_BITS-1:0] word;
    word = '0;
    word[RESULT_BITS-1-:12] = out_centre_pixel;
    for (int p = 0; p < PAIRS; p++) begin
      word[PAIRS*29+p*16+:16] = out_pair_weights[p*16+:16];
      word[p*29+:29] = {out_pair_products_high[p*22+:22], 7'd0} + 29'(out_pair_products_low[p*23+:23]);
    end
    return word;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/datapath/vectors";
    void'($value$plusargs("corrupt=%d", corrupt));
    suffix = $sformatf("_k%0d", KERNEL);
    $readmemh({folder, "/weights_in", suffix, "_count.hex"}, count);
    $readmemh({folder, "/weights_in", suffix, ".hex"}, stimulus);
    $readmemh({folder, "/weights_out", suffix, ".hex"}, expected);
    if (count[0] == 0 || count[0] > MAX_VECTORS)
      $fatal(1, "weights: no vectors in %s", folder);
    if (corrupt >= 0)
      expected[corrupt][0] = ~expected[corrupt][0];
    if (dut.LATENCY != WEIGHTS_LATENCY)
      $fatal(1, "weights: module latency %0d, package %0d", dut.LATENCY, WEIGHTS_LATENCY);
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
      a = vector[WINDOW_BITS+32-:11];
      b = vector[WINDOW_BITS+21-:11];
      c = vector[WINDOW_BITS+10-:11];
      in_window = vector[WINDOW_BITS-1:0];
      due.push_back(cycle + WEIGHTS_LATENCY);
      @(negedge clk);
    end

    drive_idle();
    repeat (WEIGHTS_LATENCY + 4) @(negedge clk);
    $display("weights_k%0d: %0d passed, %0d failed", KERNEL, received - failed, failed);
    if (received != count[0])
      $fatal(1, "weights: %0d of %0d results seen", received, count[0]);
    if (failed != 0)
      $fatal(1, "weights: %0d results differ from the model", failed);
    $finish;
  end

  always @(negedge clk)
    if (loaded && !reset) begin
      logic expect_valid;
      expect_valid = due.size() > 0 && due[0] == cycle;
      if (out_valid !== expect_valid) begin
        failed++;
        $display("weights: error: out_valid %b at cycle %0d, expected %b", out_valid, cycle, expect_valid);
      end
      if (expect_valid) begin
        logic [RESULT_BITS-1:0] word;
        void'(due.pop_front());
        word = result();
        if (word !== expected[received]) begin
          failed++;
          if (failed <= 10)
            for (int p = 0; p < PAIRS; p++)
              if (word[PAIRS*29+p*16+:16] !== expected[received][PAIRS*29+p*16+:16] ||
                  word[p*29+:29] !== expected[received][p*29+:29])
                $display("weights: error: vector %0d pair %0d gave w %0d w*pp %0d, model w %0d w*pp %0d",
                         received, p, word[PAIRS*29+p*16+:16], word[p*29+:29],
                         expected[received][PAIRS*29+p*16+:16], expected[received][p*29+:29]);
        end
        received++;
      end
    end

endmodule
