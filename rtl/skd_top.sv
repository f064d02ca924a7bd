module skd_top (
  input  logic clk,
  input  logic rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic [15:0] m_axis_tdata,
  output logic m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_sdi,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_sdo,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import skd_pkg::*;

  localparam int FILTER_COLUMNS = RADIUS + 4;
  localparam int COLUMN_DELAY = TENSOR_LATENCY + STEER_LATENCY;
  localparam int SIDE_DELAY = WEIGHTS_LATENCY + ACCUMULATE_LATENCY + NORMALIZE_LATENCY;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic ring_reset;

  skd_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  // Two more synchronizers of rst_n, one at each pixel edge, force the
  // handshake outputs low, so that these do not wait for the buffer tree of
  // the core reset.
  logic input_port_reset;
  logic output_port_reset;

  skd_reset_sync #(
    .IMMEDIATE(1)
  ) u_input_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .reset(input_port_reset)
  );

  skd_reset_sync #(
    .IMMEDIATE(1)
  ) u_output_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .reset(output_port_reset)
  );

  skd_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .scan_mode(scan_mode),
    .reset(ring_reset)
  );

  logic ring_port_reset;

  skd_reset_sync #(
    .IMMEDIATE(1)
  ) u_ring_port_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .scan_mode(scan_mode),
    .reset(ring_port_reset)
  );

  // configuration ring
  config_t holding;
  config_t pending_config;
  config_t frame_config;
  logic update_flag;
  status_t status_word;
  logic status_flag;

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
    .core_status(status_word),
    .core_status_flag(status_flag),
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
    .word(pending_config)
  );

  // input and window steps
  logic credit_available;
  logic step_valid;
  logic step_sof;
  logic step_produce;
  logic step_tuser;
  logic step_tlast;
  logic [PIXEL_BITS-1:0] step_pixel;
  logic [WORD_PIXELS-1:0] step_position;
  logic [20:0] step_row_select;
  logic step_read;
  logic step_cascade;
  logic step_slot_end;
  logic step_collect;
  logic step_pack;
  logic step_pack_write;
  logic [8:0] step_word;
  logic [8:0] step_next_word;

  skd_axis_in u_axis_in (
    .clk(clk),
    .reset(core_reset),
    .port_reset(input_port_reset),
    .scan_en(scan_en),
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

  // line buffers
  logic [7*PIXEL_BITS-1:0] column;

  skd_line_buffer u_line_buffer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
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

  // tensor and steering
  logic tensor_window_valid;
  logic [3*7*PIXEL_BITS-1:0] tensor_window;
  logic tensor_window_sof;
  logic tensor_valid;
  logic [32:0] j11;
  logic [32:0] j22;
  logic signed [33:0] j12;
  logic steer_sof;
  logic steer_valid;
  logic [10:0] a;
  logic signed [10:0] b;
  logic [10:0] c;

  skd_window #(
    .COLUMNS(3),
    .ROWS(7),
    .SIDE_BITS(1)
  ) u_tensor_window (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(step_valid),
    .in_column(column),
    .in_side(step_sof),
    .out_valid(tensor_window_valid),
    .out_window(tensor_window),
    .out_side(tensor_window_sof)
  );

  skd_tensor u_tensor (
    .clk(clk),
    .reset(core_reset),
    .in_valid(tensor_window_valid),
    .in_columns(tensor_window),
    .out_valid(tensor_valid),
    .j11(j11),
    .j22(j22),
    .j12(j12)
  );

  // the start-of-frame marker meets the tensor of the frame's first step
  skd_delay #(
    .STAGES(TENSOR_LATENCY),
    .BITS(0)
  ) u_marker_delay (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(tensor_window_valid && tensor_window_sof),
    .in_data(1'b0),
    .out_valid(steer_sof),
    .out_data()
  );

  skd_steer u_steer (
    .clk(clk),
    .reset(core_reset),
    .in_valid(tensor_valid),
    .in_sof(steer_sof),
    .j11(j11),
    .j22(j22),
    .j12(j12),
    .eps(frame_config.eps),
    .clamp(frame_config.clamp),
    .strength(frame_config.strength),
    .out_valid(steer_valid),
    .a(a),
    .b(b),
    .c(c)
  );

  // filter window
  // The column vector waits out the tensor and steering latency, so the
  // filter window of a centre meets that centre's coefficients.
  logic delayed_valid;
  logic [KERNEL*PIXEL_BITS-1:0] delayed_column;
  logic delayed_produce;
  logic delayed_tuser;
  logic delayed_tlast;
  logic filter_valid;
  logic [FILTER_COLUMNS*KERNEL*PIXEL_BITS-1:0] filter_window;
  logic filter_produce;
  logic filter_tuser;
  logic filter_tlast;
  logic weights_in_valid;

  skd_delay #(
    .STAGES(COLUMN_DELAY),
    .BITS(KERNEL * PIXEL_BITS + 3)
  ) u_column_delay (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(step_valid),
    .in_data({step_tlast, step_tuser, step_produce, column[(3-RADIUS)*PIXEL_BITS +: KERNEL*PIXEL_BITS]}),
    .out_valid(delayed_valid),
    .out_data({delayed_tlast, delayed_tuser, delayed_produce, delayed_column})
  );

  skd_window #(
    .COLUMNS(FILTER_COLUMNS),
    .ROWS(KERNEL),
    .SIDE_BITS(3)
  ) u_filter_window (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(delayed_valid),
    .in_column(delayed_column),
    .in_side({delayed_tlast, delayed_tuser, delayed_produce}),
    .out_valid(filter_valid),
    .out_window(filter_window),
    .out_side({filter_tlast, filter_tuser, filter_produce})
  );

  assign weights_in_valid = filter_valid && filter_produce;

  // weights, sums and division
  logic weights_valid;
  logic [PIXEL_BITS-1:0] centre_pixel;
  logic [PAIRS*16-1:0] pair_weights;
  logic [PAIRS*22-1:0] pair_products_high;
  logic [PAIRS*23-1:0] pair_products_low;
  logic sums_valid;
  logic [32:0] num;
  logic [20:0] den;
  logic result_valid;
  logic [PIXEL_BITS-1:0] result_pixel;

  skd_weights u_weights (
    .clk(clk),
    .reset(core_reset),
    .in_valid(weights_in_valid),
    .a(a),
    .b(b),
    .c(c),
    .in_window(filter_window[KERNEL*KERNEL*PIXEL_BITS-1:0]),
    .out_valid(weights_valid),
    .out_centre_pixel(centre_pixel),
    .out_pair_weights(pair_weights),
    .out_pair_products_high(pair_products_high),
    .out_pair_products_low(pair_products_low)
  );

  skd_accumulate u_accumulate (
    .clk(clk),
    .reset(core_reset),
    .in_valid(weights_valid),
    .in_centre_pixel(centre_pixel),
    .in_pair_weights(pair_weights),
    .in_pair_products_high(pair_products_high),
    .in_pair_products_low(pair_products_low),
    .out_valid(sums_valid),
    .num(num),
    .den(den)
  );

  skd_normalize u_normalize (
    .clk(clk),
    .reset(core_reset),
    .in_valid(sums_valid),
    .num(num),
    .den(den),
    .out_valid(result_valid),
    .out_pixel(result_pixel)
  );

  // output framing travels beside the weights, sums and division
  logic result_side_valid;
  logic result_tuser;
  logic result_tlast;

  skd_delay #(
    .STAGES(SIDE_DELAY),
    .BITS(2)
  ) u_side_delay (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(weights_in_valid),
    .in_data({filter_tuser, filter_tlast}),
    .out_valid(result_side_valid),
    .out_data({result_tuser, result_tlast})
  );

  // The check waits for a known reset, since the synchronizer's third stage
  // is unknown until the first edge.
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) result_side_valid == result_valid);

  // output
  skd_axis_out u_axis_out (
    .clk(clk),
    .reset(core_reset),
    .port_reset(output_port_reset),
    .scan_en(scan_en),
    .in_valid(result_valid),
    .in_pixel(result_pixel),
    .in_tuser(result_tuser),
    .in_tlast(result_tlast),
    .credit_take(step_valid && step_produce),
    .credit_available(credit_available),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

endmodule
