module ring_tb;
  import skd_pkg::*;

  localparam int OPERATIONS = 6000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.37 clk = !clk;
  always #5 ring_clk = !ring_clk;

  // device
  logic core_reset;
  logic ring_reset;
  logic ring_port_reset;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_sdo;
  status_t core_status;
  logic core_status_flag;
  config_t holding;
  logic update_flag;
  config_t pending;

  skd_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(1'b0),
    .reset(core_reset)
  );

  skd_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .scan_mode(1'b0),
    .reset(ring_reset)
  );

  skd_reset_sync #(
    .IMMEDIATE(1)
  ) u_ring_port_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .scan_mode(1'b0),
    .reset(ring_port_reset)
  );

  skd_ring u_ring (
    .clk(ring_clk),
    .reset(ring_reset),
    .port_reset(ring_port_reset),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .core_reset(core_reset),
    .core_status(core_status),
    .core_status_flag(core_status_flag),
    .holding(holding),
    .update_flag(update_flag)
  );

  skd_crossing #(
    .BITS($bits(config_t)),
    .RESET_VALUE(DEFAULT_CONFIG)
  ) u_config_crossing (
    .clk(clk),
    .send_reset(ring_reset),
    .send_flag(update_flag),
    .send_word(holding),
    .word(pending)
  );

  // status publication on the core side
  int errors = 0;
  logic publish = 1'b0;
  status_t next_status;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_status <= '0;
      core_status_flag <= 1'b0;
    end else if (publish) begin
      core_status <= next_status;
      core_status_flag <= !core_status_flag;
    end
  end

  task automatic publish_status(input status_t value);
    @(negedge clk);
    next_status = value;
    publish = 1'b1;
    @(negedge clk);
    publish = 1'b0;
  endtask

  // reference of the ring
  logic [63:0] model_segment;
  config_t model_holding;
  status_t model_status;
  int ring_edges_since_release = 0;
  bit ring_in_reset = 1'b1;

  function automatic config_t clamped(input logic [48:0] value);
    config_t result;
    result = value;
    if (result.width < 16)
      result.width = 16;
    if (result.width > 4096)
      result.width = 4096;
    if (result.height < 8)
      result.height = 8;
    return result;
  endfunction

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      model_segment = '0;
      model_holding = DEFAULT_CONFIG;
      ring_in_reset = 1'b1;
      ring_edges_since_release = 0;
    end else if (ring_edges_since_release < 3) begin
      ring_edges_since_release++;
    end else begin
      logic [63:0] segment_before;
      segment_before = model_segment;
      if (ring_capture)
        model_segment = {model_status, model_holding};
      else if (ring_shift)
        model_segment = {ring_sdi, model_segment[63:1]};
      if (ring_update)
        model_holding = clamped(segment_before[48:0]);
    end
  end

  // comparison after each ring edge
  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_edges_since_release >= 3) begin
      if (u_ring.segment !== model_segment || holding !== model_holding || ring_sdo !== model_segment[0]) begin
        if (errors < 10)
          $display("FAIL ring at %0t: segment %h holding %h, expected %h %h", $time, u_ring.segment, holding,
            model_segment, model_holding);
        errors++;
      end
    end
  end

  // the pending configuration follows each update within four clk cycles,
  // and is never a mixture of two words
  config_t seen [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_edges_since_release >= 3 && ring_update) begin
      fork
        begin
          repeat (4) @(posedge clk);
          #0.1;
          if (ring_rst_n && pending !== holding) begin
            $display("FAIL pending %h four cycles after an update, holding %h", pending, holding);
            errors++;
          end
        end
      join_none
    end
  end

  always @(negedge clk) begin
    bit found;
    found = pending === DEFAULT_CONFIG;
    foreach (seen[i])
      if (pending === seen[i])
        found = 1'b1;
    if (!found && ring_rst_n !== 1'b0 && rst_n !== 1'bx) begin
      $display("FAIL pending %h was never held", pending);
      errors++;
    end
  end

  always @(holding)
    seen.push_back(holding);

  // operations
  task automatic ring_cycle(input bit shift, input bit capture, input bit update, input bit data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_sdi = data;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic write_segment(input logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_sdi = value[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic read_segment(output logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      value[i] = ring_sdo;
      ring_shift = 1'b1;
      ring_sdi = 1'b0;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic expect_word(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, got, expected);
      errors++;
    end
  endtask

  initial begin
    logic [63:0] word;
    config_t value;
    status_t status;

    model_status = '0;
    repeat (5) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // defaults after reset
    ring_cycle(0, 1, 0, 0);
    read_segment(word);
    expect_word("capture after reset", word, {15'd0, DEFAULT_CONFIG});

    // a write, an update, and a capture of what is in use
    value = '{eps: 12'd300, clamp: 6'd40, strength: 6'd20, height: 12'd1080, width: 13'd1920};
    write_segment({15'h7fff, value});
    ring_cycle(0, 0, 1, 0);
    expect_word("holding after update", holding, value);
    ring_cycle(0, 1, 0, 0);
    read_segment(word);
    expect_word("capture after update", word, {15'd0, value});

    // range clamps
    value = '{eps: 12'd1, clamp: 6'd2, strength: 6'd3, height: 12'd3, width: 13'd5};
    write_segment({15'd0, value});
    ring_cycle(0, 0, 1, 0);
    expect_word("low clamps", holding, {value.eps, value.clamp, value.strength, 12'd8, 13'd16});
    value.width = 13'd5000;
    value.height = 12'd4095;
    write_segment({15'd0, value});
    ring_cycle(0, 0, 1, 0);
    expect_word("high clamp", holding, {value.eps, value.clamp, value.strength, 12'd4095, 13'd4096});

    // published status
    status = '{frame_count: 11'd5, excess_lines: 1'b1, early_sof: 1'b0, long_line: 1'b1, short_line: 1'b0};
    publish_status(status);
    model_status = status;
    repeat (4) @(negedge ring_clk);
    ring_cycle(0, 1, 0, 0);
    read_segment(word);
    expect_word("status capture", word[63:49], status);

    // random operations, every combination included
    for (int i = 0; i < OPERATIONS; i++) begin
      @(negedge ring_clk);
      ring_shift = $urandom_range(1);
      ring_capture = $urandom_range(3) == 0;
      ring_update = $urandom_range(3) == 0;
      ring_sdi = $urandom_range(1);
      if (i % 500 == 250) begin
        status = 15'($urandom);
        publish_status(status);
        ring_shift = 1'b0;
        ring_capture = 1'b0;
        ring_update = 1'b0;
        model_status = status;
        repeat (4) @(negedge ring_clk);
      end
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;

    // a ring reset alone in mid-operation, once with each value of the
    // update flag
    for (int flag = 0; flag < 2; flag++) begin
      value = '{eps: 12'd7, clamp: 6'd8, strength: 6'd9, height: 12'd100, width: 13'd201};
      write_segment({15'd0, value});
      ring_cycle(0, 0, 1, 0);
      if (update_flag != flag)
        ring_cycle(0, 0, 1, 0);
      repeat (2) @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_sdi = 1'b1;
      #2 ring_rst_n = 1'b0;
      #0.1;
      if (ring_sdo !== 1'b0) begin
        $display("FAIL ring_sdo high in reset");
        errors++;
      end
      repeat (4) @(negedge ring_clk);
      ring_shift = 1'b0;
      expect_word("pending in ring reset", pending, DEFAULT_CONFIG);
      expect_word("holding in ring reset", holding, DEFAULT_CONFIG);
      #3 ring_rst_n = 1'b1;
      repeat (2) @(negedge ring_clk);
      expect_word("segment after ring reset", u_ring.segment, 64'd0);
    end

    // operations at the first three edges after release are ignored, and the
    // fourth edge acts
    #2 ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_update = 1'b1;
    ring_capture = 1'b1;
    #3 ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    expect_word("update at the first three edges", update_flag, 0);
    expect_word("capture at the first three edges", u_ring.segment, 64'd0);
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_capture = 1'b0;
    expect_word("update at the fourth edge", update_flag, 1);
    expect_word("capture at the fourth edge", u_ring.segment, {model_status, DEFAULT_CONFIG});

    // a core reset alone clears the published status, not the configuration
    value = '{eps: 12'd11, clamp: 6'd12, strength: 6'd13, height: 12'd14, width: 13'd15};
    write_segment({15'd0, value});
    ring_cycle(0, 0, 1, 0);
    value = holding;
    #1.3 rst_n = 1'b0;
    repeat (12) @(posedge clk);
    ring_cycle(0, 0, 1, 0);
    #1.3 rst_n = 1'b1;
    model_status = '0;
    repeat (5) @(negedge ring_clk);
    expect_word("pending after a core reset", pending, holding);
    ring_cycle(0, 1, 0, 0);
    read_segment(word);
    expect_word("capture after a core reset", word, {15'd0, holding});

    // both resets together at their minimum lengths
    publish_status(15'h1234);
    model_status = 15'h1234;
    repeat (4) @(negedge ring_clk);
    #1.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    model_status = '0;
    repeat (5) @(negedge ring_clk);
    expect_word("pending after both resets", pending, DEFAULT_CONFIG);
    ring_cycle(0, 1, 0, 0);
    read_segment(word);
    expect_word("capture after both resets", word, {15'd0, DEFAULT_CONFIG});

    if (errors == 0)
      $display("PASS ring: %0d random operations", OPERATIONS);
    else
      $display("FAIL ring: %0d errors", errors);
    $finish;
  end

endmodule
