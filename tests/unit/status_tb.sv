module status_tb;
  import skd_pkg::*;

  localparam int WIDTH = 16;
  localparam int HEIGHT = 8;
  localparam int LAST_DELAY = 3;
  localparam int RESET_CYCLES = 16;
  localparam int TIMEOUT = 5000;
  localparam int FIRST_OFFSET = -1;
  localparam int LAST_OFFSET = LAST_DELAY + 2;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;

  // Each offset sends three frames in a run of one and a run of two. A reset
  // that first acts at or before the publication edge aborts the last frame
  // of its run, which takes four frames from offsets -1 and 0.
  localparam int INTENDED_PUBLICATIONS = 3 * OFFSETS - 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.37 clk = !clk;

  // device
  logic core_reset;
  logic input_port_reset;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  config_t pending_config;
  config_t frame_config;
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

  skd_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(1'b0),
    .reset(core_reset)
  );

  skd_reset_sync #(
    .IMMEDIATE(1)
  ) u_input_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(1'b0),
    .reset(input_port_reset)
  );

  always_comb begin
    pending_config = DEFAULT_CONFIG;
    pending_config.width = 13'(WIDTH);
    pending_config.height = 12'(HEIGHT);
  end

  skd_axis_in u_axis_in (
    .clk(clk),
    .reset(core_reset),
    .port_reset(input_port_reset),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .pending_config(pending_config),
    .frame_config(frame_config),
    .credit_available(1'b1),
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

  // monitor of the published word
  int errors = 0;
  int publications = 0;
  int publication_latency = 0;
  int edge_count = 0;
  int last_beat_edge = -1;
  int lines_received = 0;
  bit raising_frame;
  int resets_seen [2][FIRST_OFFSET:LAST_OFFSET];
  status_t expected_words [$];
  status_t word_before;
  logic flag_before;
  logic reset_before;
  bit monitor_armed = 1'b0;

  // edges and the last beat of each frame
  always @(posedge clk) begin
    edge_count++;
    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tuser)
        lines_received = 0;
      if (s_axis_tlast) begin
        lines_received++;
        if (lines_received == HEIGHT) begin
          last_beat_edge = edge_count;
          raising_frame = !status_flag;
        end
      end
    end
  end

  // Values are taken at the falling edge, so each comparison spans exactly one
  // rising edge. An edge is a publication when the flag toggles and the
  // synchronized core reset was inactive before it, because a reset also
  // returns the flag to 0.
  always @(negedge clk) begin
    if (monitor_armed) begin
      bit publication;

      publication = status_flag !== flag_before && !reset_before;

      if (status_word !== word_before && !publication) begin
        if (errors < 20)
          $display("FAIL status word changed from %h to %h at the edge before %t without a publication (flag %b to %b, reset %b)",
            word_before, status_word, $realtime, flag_before, status_flag, reset_before);
        errors++;
      end

      if (publication) begin
        int latency;

        publications++;
        latency = edge_count - last_beat_edge;
        if (publication_latency == 0)
          publication_latency = latency;
        if (latency != publication_latency) begin
          $display("FAIL publication at %t %0d edges after the frame's last beat, the first one %0d", $realtime, latency,
            publication_latency);
          errors++;
        end

        if (expected_words.size() == 0) begin
          $display("FAIL publication at %t with no frame sent", $realtime);
          errors++;
        end else begin
          status_t expected;
          expected = expected_words.pop_front();
          if (status_word !== expected) begin
            $display("FAIL publication at %t: word %h, expected %h (frame count %0d)", $realtime, status_word, expected,
              expected.frame_count);
            errors++;
          end
        end
      end

      // The reset rose at this edge and first acts at the next one. Its
      // offset counts from the edge at which the frame last sent publishes or
      // would have published, and the unit's own publish request must be high
      // exactly at offset 0.
      if (core_reset && !reset_before && last_beat_edge >= 0) begin
        int offset;

        offset = edge_count + 1 - last_beat_edge - publication_latency;
        if (publication_latency == 0 || offset < FIRST_OFFSET || offset > LAST_OFFSET) begin
          $display("FAIL core reset at %t first acts %0d edges after a frame's last beat, outside the cases", $realtime,
            edge_count + 1 - last_beat_edge);
          errors++;
        end else begin
          resets_seen[raising_frame ? 0 : 1][offset]++;
          if (u_axis_in.publish !== (offset == 0)) begin
            $display("FAIL core reset at %t first acts at offset %0d with the publish request %b", $realtime, offset,
              u_axis_in.publish);
            errors++;
          end
        end
      end
    end

    word_before = status_word;
    flag_before = status_flag;
    reset_before = core_reset;
    monitor_armed = 1'b1;
  end

  // source
  task automatic send_beat(input logic [11:0] pixel, input logic tuser, input logic tlast);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {4'h0, pixel};
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    @(posedge clk);
    while (!s_axis_tready)
      @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // One beat with TUSER low goes ahead of the first frame after a reset, so
  // that EXCESS is set in that frame's word.
  task automatic send_frame(input int index, input bit published);
    if (published)
      expected_words.push_back('{frame_count: 11'(index), excess_lines: index == 1, default: 1'b0});
    if (index == 1)
      send_beat(12'd7, 1'b0, 1'b0);
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++)
        send_beat(12'(x + 16 * y), x == 0 && y == 0, x == WIDTH - 1);
  endtask

  task automatic wait_publication(input int index);
    logic flag;

    flag = status_flag;
    for (int cycle = 0; status_flag === flag; cycle++) begin
      if (cycle == TIMEOUT) begin
        $display("FAIL frame %0d not published within %0d cycles", index, TIMEOUT);
        errors++;
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Each run ends with a reset whose rst_n falls DELAY cycles after the
    // publication, with the flag just set by one frame or just cleared by two.
    for (int delay = 0; delay <= LAST_DELAY; delay++) begin
      for (int frames = 1; frames <= 2; frames++) begin
        for (int index = 1; index <= frames; index++) begin
          send_frame(index, 1'b1);
          wait_publication(index);
        end
        repeat (delay) @(negedge clk);
        core_reset_pulse();
      end
    end

    // Aimed runs end with a reset that first acts OFFSET edges from the last
    // frame's publication edge, counted from its last beat by the measured
    // latency. rst_n falls at a falling edge, so the reset first acts at the
    // second rising edge after it. The runs go from the latest edge to the
    // earliest, so that the word standing at a coincident reset differs from
    // the one the frame would write.
    for (int offset = 1; offset >= FIRST_OFFSET; offset--) begin
      for (int frames = 1; frames <= 2; frames++) begin
        for (int index = 1; index <= frames; index++) begin
          send_frame(index, index < frames || offset > 0);
          if (index < frames)
            wait_publication(index);
        end
        repeat (publication_latency + offset - 2) @(negedge clk);
        core_reset_pulse();
      end
    end

    repeat (50) @(negedge clk);
    if (publications != INTENDED_PUBLICATIONS) begin
      $display("FAIL %0d publications, intended %0d", publications, INTENDED_PUBLICATIONS);
      errors++;
    end
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      if (resets_seen[0][offset] != 1 || resets_seen[1][offset] != 1) begin
        $display("FAIL %0d resets at offset %0d from a rising flag and %0d from a falling one, intended one of each",
          resets_seen[0][offset], offset, resets_seen[1][offset]);
        errors++;
      end
    end
    if (expected_words.size() != 0) begin
      $display("FAIL %0d frames never published", expected_words.size());
      errors++;
    end
    if (errors == 0)
      $display("PASS status: %0d publications %0d edges after the last beat, %0d core resets from offset %0d to %0d of a publication edge, word changed only at a publication",
        publications, publication_latency, 2 * OFFSETS, FIRST_OFFSET, LAST_OFFSET);
    else
      $display("FAIL status: %0d errors", errors);
    $finish;
  end

endmodule
