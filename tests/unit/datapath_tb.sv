module datapath_tb #(
  parameter int KERNEL = 7
);

  import skd_pkg::*;

  localparam int RADIUS = KERNEL / 2;
  localparam int PAIRS = (KERNEL * KERNEL - 1) / 2;
  localparam int MAX_COLUMNS = 65536;
  localparam int TOTAL_LATENCY = TENSOR_LATENCY + STEER_LATENCY + WEIGHTS_LATENCY + ACCUMULATE_LATENCY + NORMALIZE_LATENCY;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [3*84-1:0] in_columns = '0;

  always #5 clk = ~clk;

  logic [83:0] strip [0:MAX_COLUMNS-1];
  logic [32:0] steps [0:MAX_COLUMNS-1];
  logic [12:0] expected [0:MAX_COLUMNS-1];
  logic [31:0] count [0:0];
  string folder;
  int corrupt = -1;
  int cycle = 0;
  int tensor_outputs = 0;
  int steer_outputs = 0;
  int received = 0;
  int checked = 0;
  int failed = 0;
  int due [$];
  bit loaded = 0;
  logic [23:0] noise = '0;

  // tensor
  logic tensor_valid;
  logic [32:0] j11;
  logic [32:0] j22;
  logic signed [33:0] j12;

  skd_tensor u_tensor (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_columns(in_columns),
    .out_valid(tensor_valid),
    .j11(j11),
    .j22(j22),
    .j12(j12)
  );

  // steering, with the marker delayed like the tensor and the fields as noise off the marker
  logic steer_sof;
  logic [11:0] eps;
  logic [5:0] clamp;
  logic [5:0] strength;
  logic steer_valid;
  logic [10:0] a;
  logic signed [10:0] b;
  logic [10:0] c;

  assign steer_sof = steps[tensor_outputs][24];
  assign eps = steer_sof ? steps[tensor_outputs][23:12] : noise[11:0];
  assign clamp = steer_sof ? steps[tensor_outputs][11:6] : noise[17:12];
  assign strength = steer_sof ? steps[tensor_outputs][5:0] : noise[23:18];

  skd_steer u_steer (
    .clk(clk),
    .reset(reset),
    .in_valid(tensor_valid),
    .in_sof(steer_sof),
    .j11(j11),
    .j22(j22),
    .j12(j12),
    .eps(eps),
    .clamp(clamp),
    .strength(strength),
    .out_valid(steer_valid),
    .a(a),
    .b(b),
    .c(c)
  );

  // filter window of the step whose coefficients leave the steering unit
  logic [KERNEL*KERNEL*12-1:0] window;

  always_comb
    for (int column = 0; column < KERNEL; column++)
      for (int row = 0; row < KERNEL; row++)
        window[(column*KERNEL+row)*12+:12] = strip[steer_outputs-1-RADIUS+column][(3-RADIUS+row)*12+:12];

  logic weights_valid;
  logic [11:0] centre_pixel;
  logic [PAIRS*16-1:0] pair_weights;
  logic [PAIRS*22-1:0] pair_products_high;
  logic [PAIRS*23-1:0] pair_products_low;

  skd_weights #(
    .KERNEL(KERNEL)
  ) u_weights (
    .clk(clk),
    .reset(reset),
    .in_valid(steer_valid),
    .a(a),
    .b(b),
    .c(c),
    .in_window(window),
    .out_valid(weights_valid),
    .out_centre_pixel(centre_pixel),
    .out_pair_weights(pair_weights),
    .out_pair_products_high(pair_products_high),
    .out_pair_products_low(pair_products_low)
  );

  logic accumulate_valid;
  logic [32:0] num;
  logic [20:0] den;

  skd_accumulate #(
    .KERNEL(KERNEL)
  ) u_accumulate (
    .clk(clk),
    .reset(reset),
    .in_valid(weights_valid),
    .in_centre_pixel(centre_pixel),
    .in_pair_weights(pair_weights),
    .in_pair_products_high(pair_products_high),
    .in_pair_products_low(pair_products_low),
    .out_valid(accumulate_valid),
    .num(num),
    .den(den)
  );

  logic out_valid;
  logic [11:0] out_pixel;

  skd_normalize u_normalize (
    .clk(clk),
    .reset(reset),
    .in_valid(accumulate_valid),
    .num(num),
    .den(den),
    .out_valid(out_valid),
    .out_pixel(out_pixel)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    noise <= 24'($urandom);
    if (tensor_valid)
      tensor_outputs <= tensor_outputs + 1;
    if (steer_valid)
      steer_outputs <= steer_outputs + 1;
  end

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
    $readmemh({folder, $sformatf("/strip_pixel_k%0d.hex", KERNEL)}, expected);
    if (count[0] == 0 || count[0] + 2 > MAX_COLUMNS)
      $fatal(1, "datapath: no vectors in %s", folder);
    if (corrupt >= 0)
      expected[corrupt][0] = ~expected[corrupt][0];
    loaded = 1;

    drive_idle();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int t = 0; t < count[0]; t++) begin
      repeat (int'(steps[t][32:25])) begin
        drive_idle();
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_columns = {strip[t+2], strip[t+1], strip[t]};
      due.push_back(cycle + TOTAL_LATENCY);
      @(negedge clk);
    end

    drive_idle();
    repeat (TOTAL_LATENCY + 4) @(negedge clk);
    $display("datapath_k%0d: %0d passed, %0d failed", KERNEL, checked - failed, failed);
    if (received != count[0] || checked < count[0] - 4)
      $fatal(1, "datapath: %0d of %0d pixels seen, %0d checked", received, count[0], checked);
    if (failed != 0)
      $fatal(1, "datapath: %0d pixels differ from the model", failed);
    $finish;
  end

  always @(negedge clk)
    if (loaded && !reset) begin
      logic expect_valid;
      expect_valid = due.size() > 0 && due[0] == cycle;
      if (out_valid !== expect_valid) begin
        failed++;
        $display("datapath: error: out_valid %b at cycle %0d, expected %b", out_valid, cycle, expect_valid);
      end
      if (expect_valid) begin
        void'(due.pop_front());
        if (expected[received][12]) begin
          checked++;
          if (out_pixel !== expected[received][11:0]) begin
            failed++;
            if (failed <= 10)
              $display("datapath: error: step %0d gave %0d, model %0d", received, out_pixel,
                       expected[received][11:0]);
          end
        end
        received++;
      end
    end

endmodule
