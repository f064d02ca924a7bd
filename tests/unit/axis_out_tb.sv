module axis_out_tb;

  localparam int DEPTH = 80;
  localparam int STEPS = 20000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = !clk;

  int ready_percent;
  int rate_percent;
  int latency;
  bit expect_full_rate;

  initial begin
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("rate=%d", rate_percent))
      rate_percent = 100;
    if (!$value$plusargs("latency=%d", latency))
      latency = 44;
    expect_full_rate = $test$plusargs("expect_full_rate");
  end

  // device
  logic in_valid;
  logic [11:0] in_pixel;
  logic in_tuser;
  logic in_tlast;
  logic credit_take;
  logic credit_available;
  logic [15:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  skd_axis_out u_axis_out (
    .clk(clk),
    .reset(reset),
    .port_reset(reset),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_pixel(in_pixel),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .credit_take(credit_take),
    .credit_available(credit_available),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // steps and the fixed-latency pipeline behind them
  logic want;
  logic step;
  int issued = 0;
  int received = 0;
  int refused = 0;
  int errors = 0;
  bit running = 1'b0;
  logic [255:0] valid_line;
  int sequence_line [256];

  assign credit_take = step;
  assign in_valid = valid_line[latency];
  assign in_pixel = 12'(sequence_line[latency]);
  assign in_tuser = sequence_line[latency] % 50 == 0;
  assign in_tlast = sequence_line[latency] % 7 == 6;

  always @(negedge clk)
    want = running && issued < STEPS && $urandom_range(99) < rate_percent;

  always @(posedge clk) begin
    if (reset) begin
      step <= 1'b0;
      valid_line <= '0;
    end else begin
      step <= want && credit_available;
      if (want && !credit_available && running && issued > 200)
        refused <= refused + 1;
      valid_line <= {valid_line[254:0], want && credit_available};
      for (int i = 255; i > 0; i--)
        sequence_line[i] <= sequence_line[i-1];
      sequence_line[0] <= issued;
      if (want && credit_available)
        issued <= issued + 1;
    end
  end

  // sink
  int idle_cycles = 0;

  always @(negedge clk)
    m_axis_tready = $urandom_range(99) < ready_percent;

  always @(posedge clk) begin
    if (!reset && m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tdata !== {4'd0, 12'(received)} || m_axis_tuser !== (received % 50 == 0) || m_axis_tlast !== (received % 7 == 6)) begin
        if (errors < 10)
          $display("FAIL beat %0d: got %h user %b last %b", received, m_axis_tdata, m_axis_tuser, m_axis_tlast);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
    if (!reset && expect_full_rate && issued > 200 && issued < STEPS && !m_axis_tvalid)
      idle_cycles <= idle_cycles + 1;
    if (!reset && u_axis_out.fifo_count > 7'(DEPTH)) begin
      $display("FAIL fifo holds %0d", u_axis_out.fifo_count);
      errors <= errors + 1;
    end
    if (!reset && issued - received > DEPTH + 1) begin
      $display("FAIL %0d beats outstanding", issued - received);
      errors <= errors + 1;
    end
  end

  // reset in mid-traffic
  initial begin
    int cycles;
    repeat (10) @(negedge clk);
    reset = 1'b0;
    running = 1'b1;
    cycles = 0;
    while (received < STEPS / 2 && cycles < 100 * STEPS) begin
      @(negedge clk);
      cycles++;
    end
    reset = 1'b1;
    #0.1;
    if (m_axis_tvalid !== 1'b0) begin
      $display("FAIL TVALID high in reset");
      errors++;
    end
    repeat (16) @(negedge clk);
    if (m_axis_tvalid !== 1'b0 || credit_available !== 1'b1) begin
      $display("FAIL state after reset: tvalid %b credit %b", m_axis_tvalid, credit_available);
      errors++;
    end
    issued = 0;
    received = 0;
    reset = 1'b0;
    cycles = 0;
    while (received < STEPS && cycles < 100 * STEPS) begin
      @(negedge clk);
      cycles++;
    end
    repeat (10) @(negedge clk);
    if (received != STEPS || issued != STEPS) begin
      $display("FAIL issued %0d received %0d of %0d", issued, received, STEPS);
      errors++;
    end
    if (expect_full_rate && (refused != 0 || idle_cycles != 0)) begin
      $display("FAIL full rate: %0d steps refused, %0d idle output cycles", refused, idle_cycles);
      errors++;
    end
    if (errors == 0)
      $display("PASS %0d beats in %0d cycles", received, cycles);
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
