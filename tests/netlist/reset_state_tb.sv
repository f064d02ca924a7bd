`timescale 1ns/1ps

module reset_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int RING_CHECK_CYCLES = 30;

  // clocks
  real period_ns = 0.7407;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design with idle inputs
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic ring_sdo;
  logic [15:0] scan_out;

  skd_top dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .ring_rst_n(ring_rst_n),
    .ring_sdi(1'b0),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_sdo(ring_sdo),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Both resets are held from the start for exactly their minimum lengths and
  // released a quarter period after a rising edge. Each domain's outputs are
  // read at the falling edge from the release on.
  int unknown = 0;
  logic core_done = 1'b0;
  logic ring_done = 1'b0;

  task automatic judge(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $error("%s is %b in cycle %0d after its reset", name, value, cycle);
      unknown++;
    end
  endtask

  // core side
  initial begin
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CORE_CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      judge("s_axis_tready", s_axis_tready, cycle);
      judge("m_axis_tvalid", m_axis_tvalid, cycle);
      judge("m_axis_tuser", m_axis_tuser, cycle);
      judge("m_axis_tlast", m_axis_tlast, cycle);
    end
    core_done = 1'b1;
  end

  // ring side
  initial begin
    repeat (RING_RESET_CYCLES)
      @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    for (int cycle = 0; cycle < RING_CHECK_CYCLES; cycle++) begin
      @(negedge ring_clk);
      judge("ring_sdo", ring_sdo, cycle);
    end
    ring_done = 1'b1;
  end

  // verdict
  initial begin
    wait (core_done && ring_done);
    if (unknown > 0)
      $display("RESET STATE FAIL %0d samples of control outputs unknown", unknown);
    else
      $display("RESET STATE PASS");
    $finish;
  end

endmodule
