`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int CHECKED_BITS = 128;

  // both clocks at the shift rate
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design in shift mode
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic ring_sdo;

  skd_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(16'h0000),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_sdi(1'b0),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_sdo(ring_sdo),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chains
  // Every stage is a flip-flop with only an inverted output, so a chain of
  // odd length delivers the complement of what entered it.
  logic [CHAINS-1:0] done = '0;
  int failures [CHAINS];

  for (genvar i = 0; i < CHAINS; i++) begin : chain
    initial begin
      int length;
      int total;
      int seed;
      logic expected;
      bit pattern [];

      failures[i] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length))
        $fatal(1, "no length given for chain %0d", i);
      total = length - 1 + CHECKED_BITS;
      pattern = new[total];
      seed = i + 1;
      foreach (pattern[k])
        pattern[k] = $random(seed) & 1;

      // drive on the falling edge, read after the next rising one
      if (i == RING_CHAIN)
        @(negedge ring_clk);
      else
        @(negedge clk);
      for (int k = 0; k < total; k++) begin
        scan_in[i] = pattern[k];
        if (i == RING_CHAIN) begin
          @(posedge ring_clk);
          @(negedge ring_clk);
        end else begin
          @(posedge clk);
          @(negedge clk);
        end
        if (k >= length - 1) begin
          expected = pattern[k - length + 1] ^ length[0];
          if (scan_out[i] !== expected) begin
            if (failures[i] < 4)
              $display("chain %0d: bit %0d left as %b after %0d shifts, expected %b", i, k - length + 1,
                scan_out[i], length, expected);
            failures[i]++;
          end
        end
      end
      $display("chain %0d: %0d stages, %0d of %0d bits wrong", i, length, failures[i], CHECKED_BITS);
      done[i] = 1'b1;
    end
  end

  // verdict
  initial begin
    int wrong;
    wait (&done);
    wrong = 0;
    for (int i = 0; i < CHAINS; i++)
      if (failures[i] > 0)
        wrong++;
    if (wrong > 0)
      $display("SCAN FAIL %0d of %0d chains", wrong, CHAINS);
    else
      $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
