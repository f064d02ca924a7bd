module skd_input_lines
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
  output logic step_pack_write,
  output logic [8:0] step_word,
  output logic [8:0] step_next_word,
  output status_t status_word,
  output logic status_flag,
  output logic [7*PIXEL_BITS-1:0] column
);

  // step_pack has no reader outside the line buffer
  logic step_pack;

  skd_axis_in u_axis_in (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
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

  skd_line_buffer u_line_buffer (
    .clk(clk),
    .reset(reset),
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

endmodule
