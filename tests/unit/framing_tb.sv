module framing_tb;
  import skd_pkg::*;

  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_STEPS = 1 << 19;
  localparam int MAX_FRAMES = 64;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = !clk;

  // stimulus and expectations
  logic [31:0] beats [MAX_BEATS];
  logic [87:0] expected_steps [MAX_STEPS];
  logic [31:0] configs [MAX_FRAMES];
  logic [15:0] expected_status [MAX_FRAMES];
  logic [31:0] counts [3];
  string directory;
  int stall_percent;
  bit check_ready;

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      $fatal(1, "no +dir");
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    check_ready = $test$plusargs("check_ready");
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/steps.hex"}, expected_steps);
    $readmemh({directory, "/configs.hex"}, configs);
    $readmemh({directory, "/status.hex"}, expected_status);
  end

  // device
  logic [15:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  config_t pending_config;
  config_t frame_config;
  logic credit_available;
  logic step_valid;
  logic step_sof;
  logic step_produce;
  logic step_tuser;
  logic step_tlast;
  logic [11:0] step_pixel;
  logic [9:0] step_position;
  logic [20:0] step_row_select;
  logic step_read;
  logic step_cascade;
  logic step_slot_end;
  logic step_collect;
  logic step_pack;
  logic step_pack_write;
  logic [8:0] step_word;
  logic [8:0] step_next_word;
  status_t status_word;
  logic status_flag;
  logic [83:0] column;

  skd_axis_in u_axis_in (
    .clk(clk),
    .reset(reset),
    .port_reset(reset),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .pending_config(pending_config),
    .frame_config(frame_config),
    .credit_available(credit_available),
    .step_valid(step_valid),
    .step_sof(step_sof),
    .step_produce(step_produce),
    .step_tuser(step_tuser),
    .step_tlast(step_tlast),
    .step_pixel(step_pixel),
    .step_position(step_position),
    .step_row_select(step_row_select),
    .step_read(step_read),
    .step_cascade(step_cascade),
    .step_slot_end(step_slot_end),
    .step_collect(step_collect),
    .step_pack(step_pack),
    .step_pack_write(step_pack_write),
    .step_word(step_word),
    .step_next_word(step_next_word),
    .status_word(status_word),
    .status_flag(status_flag)
  );

  skd_line_buffer u_line_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .step_valid(step_valid),
    .step_pixel(step_pixel),
    .step_position(step_position),
    .step_row_select(step_row_select),
    .step_read(step_read),
    .step_cascade(step_cascade),
    .step_slot_end(step_slot_end),
    .step_collect(step_collect),
    .step_pack(step_pack),
    .step_pack_write(step_pack_write),
    .step_word(step_word),
    .step_next_word(step_next_word),
    .column(column)
  );

  // configuration, one a frame, changed once the frame has started
  int frame_index = 0;

  always_comb begin
    pending_config = DEFAULT_CONFIG;
    pending_config.width = configs[frame_index][12:0];
    pending_config.height = configs[frame_index][24:13];
  end

  // source
  int errors = 0;
  int blocked = 0;
  bit started = 1'b0;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (20) @(negedge clk);
    reset = 1'b0;
    for (int i = 0; i < counts[0]; i++) begin
      s_axis_tvalid = 1'b0;
      repeat (beats[i][31:16]) @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {4'hf, beats[i][11:0]};
      s_axis_tuser = beats[i][13];
      s_axis_tlast = beats[i][12];
      @(posedge clk);
      while (!s_axis_tready) begin
        if (check_ready && started) begin
          if (blocked < 5)
            $display("blocked at beat %0d, time %0t", i, $time);
          blocked++;
        end
        @(posedge clk);
      end
      started = 1'b1;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
  end

  // credits
  always @(negedge clk)
    credit_available = $urandom_range(99) >= stall_percent;

  // steps
  int step_index = 0;
  int status_index = 0;
  logic status_seen = 1'b0;

  always @(posedge clk) begin
    if (step_valid) begin
      if (step_index >= counts[1]) begin
        $display("FAIL step %0d beyond the expected steps", step_index);
        errors++;
      end else if ({step_sof, step_produce, step_tuser, step_tlast, column} !== expected_steps[step_index]) begin
        if (errors < 10)
          $display("FAIL step %0d: got %h flags %b, expected %h", step_index, column,
            {step_sof, step_produce, step_tuser, step_tlast}, expected_steps[step_index]);
        errors++;
      end
      if (step_sof) begin
        if (frame_config.width !== configs[frame_index][12:0] || frame_config.height !== configs[frame_index][24:13]) begin
          $display("FAIL frame %0d started with width %0d height %0d", frame_index, frame_config.width, frame_config.height);
          errors++;
        end
        frame_index <= frame_index + 1;
      end
      step_index <= step_index + 1;
    end
    if (status_flag !== status_seen) begin
      status_seen <= status_flag;
      if (status_word !== expected_status[status_index][14:0]) begin
        $display("FAIL status %0d: got %h, expected %h", status_index, status_word, expected_status[status_index]);
        errors++;
      end
      status_index <= status_index + 1;
    end
  end

  // end of run
  initial begin
    int cycles;
    cycles = 0;
    @(negedge reset);
    while ((step_index < counts[1] || status_index < counts[2]) && cycles < 4 * MAX_STEPS) begin
      @(posedge clk);
      cycles++;
    end
    repeat (50) @(posedge clk);
    if (step_index != counts[1] || status_index != counts[2]) begin
      $display("FAIL %0d of %0d steps and %0d of %0d frames", step_index, counts[1], status_index, counts[2]);
      errors++;
    end
    if (blocked != 0) begin
      $display("FAIL TREADY was low for %0d cycles of a waiting beat", blocked);
      errors++;
    end
    if (errors == 0)
      $display("PASS %s: %0d steps, %0d frames, %0d cycles", directory, step_index, status_index, cycles);
    else
      $display("FAIL %s: %0d errors", directory, errors);
    $finish;
  end

endmodule
