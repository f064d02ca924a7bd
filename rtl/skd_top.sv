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

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
