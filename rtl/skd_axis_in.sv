module skd_axis_in
  import skd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,

  input  logic [15:0] s_axis_tdata,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  input  config_t pending_config,
  output config_t frame_config,

  input  logic credit_available,

  output logic step_valid,
  output logic step_sof,
  output logic step_produce,
  output logic step_tuser,
  output logic step_tlast,
  output logic [PIXEL_BITS-1:0] step_pixel,
  output logic [WORD_PIXELS-1:0] step_position,
  output logic [20:0] step_row_select,
  output logic step_read,
  output logic step_cascade,
  output logic step_slot_end,
  output logic step_collect,
  output logic step_pack,
  output logic step_pack_write,
  output logic [8:0] step_word,
  output logic [8:0] step_next_word,

  output status_t status_word,
  output logic status_flag
);

  localparam int FIFO_DEPTH = 8;
  localparam int BEAT_BITS = PIXEL_BITS + 2;

  // input fifo
  logic push;
  logic pop;
  logic fifo_ready;
  logic head_valid;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fifo_count;
  logic [3:0] count_after_pop;
  logic [BEAT_BITS-1:0] entry_value [FIFO_DEPTH];
  logic [BEAT_BITS-1:0] head;
  logic head_tuser;
  logic head_tlast;
  logic [PIXEL_BITS-1:0] head_pixel;

  assign s_axis_tready = fifo_ready && !port_reset;
  assign push = s_axis_tvalid && s_axis_tready;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [BEAT_BITS-1:0] entry;

    skd_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {s_axis_tuser, s_axis_tlast, s_axis_tdata[PIXEL_BITS-1:0]};

    assign entry_value[i] = entry;
  end

  assign head = entry_value[read_pointer];
  assign head_tuser = head[BEAT_BITS-1];
  assign head_tlast = head[BEAT_BITS-2];
  assign head_pixel = head[PIXEL_BITS-1:0];
  assign count_after_pop = fifo_count - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
      fifo_ready <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      fifo_count <= count_after_pop + 4'(push);
      head_valid <= count_after_pop != 0 || push;
      // TREADY is registered, so it falls while one entry is still free for
      // a beat that arrives in the cycle before it does.
      fifo_ready <= count_after_pop <= 4'(FIFO_DEPTH - 2);
    end
  end

  // framing state
  logic input_active;
  logic first_beat;
  logic drop_line;
  logic pad_line;
  logic pad_frame;
  logic excess_pending;
  logic flag_short;
  logic flag_long;
  logic flag_early;
  logic flag_excess;
  logic [10:0] frame_count;

  // next step state
  logic step_active;
  logic sof_pending;
  logic [12:0] column_step;
  logic at_left;
  logic at_real;
  logic at_last_column;
  logic at_first_right;
  logic at_row_end;
  logic at_output_column;
  logic at_first_output_column;
  logic [WORD_PIXELS-1:0] position;
  logic [2:0] slot_step;
  logic last_slot;
  logic [8:0] word;
  logic [8:0] next_word;
  logic [12:0] slot_bound;
  logic [12:0] row;
  logic row_input;
  logic row_last_input;
  logic row_output;
  logic row_first_output;
  logic row_last;
  logic [2:0] top_limit;
  logic [2:0] bottom_limit;
  logic [20:0] row_select;

  // frame constants
  logic [12:0] width;
  logic [12:0] width_plus_one;
  logic [12:0] width_plus_four;
  logic [12:0] height_minus_two;
  logic [12:0] height_plus_one;

  // decisions
  logic consume;
  logic early_start;
  logic drop_beat;
  logic excess_beat;
  logic frame_start;
  logic need_input;
  logic input_ok;
  logic step_output;
  logic step_allowed;
  logic take;
  logic accept;
  logic short_line;
  logic long_line;
  logic line_done;
  logic input_done;
  logic slot_end;
  logic row_end;
  logic publish;

  assign consume = input_active && !pad_line && !pad_frame;
  assign early_start = consume && head_valid && head_tuser && !first_beat;
  assign drop_beat = consume && drop_line && head_valid && !head_tuser;
  assign excess_beat = !input_active && head_valid && !head_tuser;
  assign frame_start = !input_active && !step_active && head_valid && head_tuser;

  assign need_input = consume && row_input && (at_left || at_real);
  assign input_ok = head_valid && !drop_line && !(head_tuser && !first_beat);
  assign step_output = row_output && at_output_column;
  assign step_allowed = step_active && (!step_output || credit_available);
  assign take = step_allowed && (!need_input || input_ok);
  assign accept = take && need_input && at_real;
  assign pop = accept || drop_beat || excess_beat;

  assign short_line = accept && head_tlast && !at_last_column;
  assign long_line = accept && !head_tlast && at_last_column;
  assign line_done = take && at_real && at_last_column;
  assign input_done = line_done && row_last_input;
  assign slot_end = (position[WORD_PIXELS-1] && at_real && !at_last_column) || at_row_end;
  // the last step of a row never waits for input
  assign row_end = step_allowed && at_row_end;
  assign publish = row_end && row_last;

  // frame and line modes
  always_ff @(posedge clk) begin
    if (reset) begin
      input_active <= 1'b0;
      first_beat <= 1'b0;
      drop_line <= 1'b0;
      pad_line <= 1'b0;
      pad_frame <= 1'b0;
    end else begin
      if (frame_start)
        input_active <= 1'b1;
      else if (input_done)
        input_active <= 1'b0;

      if (frame_start)
        first_beat <= 1'b1;
      else if (accept)
        first_beat <= 1'b0;

      if (long_line && !row_last_input)
        drop_line <= 1'b1;
      else if (early_start || (drop_beat && head_tlast))
        drop_line <= 1'b0;

      if (short_line)
        pad_line <= 1'b1;
      else if (line_done)
        pad_line <= 1'b0;

      if (early_start)
        pad_frame <= 1'b1;
      else if (input_done)
        pad_frame <= 1'b0;
    end
  end

  // status of the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      excess_pending <= 1'b0;
      flag_short <= 1'b0;
      flag_long <= 1'b0;
      flag_early <= 1'b0;
      flag_excess <= 1'b0;
    end else if (frame_start) begin
      excess_pending <= 1'b0;
      flag_short <= 1'b0;
      flag_long <= 1'b0;
      flag_early <= 1'b0;
      flag_excess <= excess_pending;
    end else begin
      if (excess_beat)
        excess_pending <= 1'b1;
      if (short_line)
        flag_short <= 1'b1;
      if (long_line)
        flag_long <= 1'b1;
      if (early_start)
        flag_early <= 1'b1;
    end
  end

  // publication after the last flush step
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count <= '0;
      status_flag <= 1'b0;
    end else if (publish) begin
      frame_count <= frame_count + 11'd1;
      status_flag <= !status_flag;
    end
  end

  // The published word changes only at a publication, together with its
  // flag, so that it stands still while the flag crosses to the ring. A reset
  // neither clears nor writes it, since either would change it at an edge
  // that no toggle of the flag announces. Every field is written at each
  // publication, and the ring's copy is cleared by its own reset.
  always_ff @(posedge clk) begin
    if (publish && !reset) begin
      status_word.frame_count <= frame_count + 11'd1;
      status_word.excess_lines <= flag_excess;
      status_word.early_sof <= flag_early;
      status_word.long_line <= flag_long;
      status_word.short_line <= flag_short;
    end
  end

  // frame register
  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_config <= pending_config;
      width <= pending_config.width;
      width_plus_one <= pending_config.width + 13'd1;
      width_plus_four <= pending_config.width + 13'd4;
      height_minus_two <= {1'b0, pending_config.height} - 13'd2;
      height_plus_one <= {1'b0, pending_config.height} + 13'd1;
    end
  end

  // step activity
  always_ff @(posedge clk) begin
    if (reset) begin
      step_active <= 1'b0;
      sof_pending <= 1'b0;
    end else begin
      if (frame_start)
        step_active <= 1'b1;
      else if (publish)
        step_active <= 1'b0;

      if (frame_start)
        sof_pending <= 1'b1;
      else if (take)
        sof_pending <= 1'b0;
    end
  end

  // column of the next step
  always_ff @(posedge clk) begin
    if (reset || frame_start || row_end) begin
      column_step <= '0;
      at_left <= 1'b1;
      at_real <= 1'b0;
      at_last_column <= 1'b0;
      at_first_right <= 1'b0;
      at_row_end <= 1'b0;
      at_output_column <= 1'b0;
      at_first_output_column <= 1'b0;
      position <= WORD_PIXELS'(1);
    end else if (take) begin
      column_step <= column_step + 13'd1;
      at_left <= at_left && column_step != 13'd2;
      at_real <= (at_real && !at_last_column) || column_step == 13'd2;
      at_last_column <= column_step == width_plus_one;
      at_first_right <= at_last_column;
      at_row_end <= column_step == width_plus_four;
      at_output_column <= at_output_column || column_step == 13'd5;
      at_first_output_column <= column_step == 13'd5;
      if (at_real && !at_last_column)
        position <= {position[WORD_PIXELS-2:0], position[WORD_PIXELS-1]};
    end
  end

  // ten-pixel slot of the next step
  always_ff @(posedge clk) begin
    if (reset || frame_start || row_end) begin
      slot_step <= '0;
      last_slot <= 1'b0;
      word <= '0;
      next_word <= 9'd1;
      slot_bound <= 13'd10;
    end else if (take && slot_end) begin
      slot_step <= '0;
      last_slot <= slot_bound + 13'd10 >= width;
      word <= word + 9'd1;
      next_word <= slot_bound + 13'd10 >= width ? 9'd0 : word + 9'd2;
      slot_bound <= slot_bound + 13'd10;
    end else if (take && slot_step != 3'd4) begin
      slot_step <= slot_step + 3'd1;
    end
  end

  // row of the next step
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      row <= '0;
      row_input <= 1'b1;
      row_last_input <= 1'b0;
      row_output <= 1'b0;
      row_first_output <= 1'b0;
      row_last <= 1'b0;
      top_limit <= 3'd6;
      bottom_limit <= 3'd6;
    end else if (row_end) begin
      row <= row + 13'd1;
      row_input <= row_input && !row_last_input;
      row_last_input <= row == height_minus_two;
      row_output <= row_output || row == 13'd2;
      row_first_output <= row == 13'd2;
      row_last <= row == height_plus_one;
      top_limit <= top_limit == 3'd0 ? 3'd0 : top_limit - 3'd1;
      if (row_last_input)
        bottom_limit <= 3'd5;
      else if (!row_input)
        bottom_limit <= bottom_limit - 3'd1;
    end
  end

  // row selection
  // Rows above and below the frame take the nearest row inside it.
  for (genvar r = 0; r < 7; r++) begin : g_select
    assign row_select[r*3 +: 3] = 3'(r) < top_limit ? top_limit : 3'(r) > bottom_limit ? bottom_limit : 3'(r);
  end

  // step register
  always_ff @(posedge clk) begin
    if (reset)
      step_valid <= 1'b0;
    else
      step_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take && need_input)
      step_pixel <= head_pixel;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      step_sof <= sof_pending;
      step_produce <= step_output;
      step_tuser <= row_first_output && at_first_output_column;
      step_tlast <= row_output && at_row_end;
      step_position <= position;
      step_row_select <= row_select;
      step_read <= slot_step == 3'd0;
      step_cascade <= slot_step == 3'd3;
      step_slot_end <= slot_end;
      step_collect <= at_real;
      step_pack <= at_real && (position[WORD_PIXELS-1] || at_last_column);
      step_pack_write <= (position[WORD_PIXELS-1] && at_real && !at_last_column) || at_first_right;
      step_word <= word;
      step_next_word <= next_word;
    end
  end

endmodule
