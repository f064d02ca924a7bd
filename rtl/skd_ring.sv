module skd_ring
  import skd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_reset,

  input  logic ring_sdi,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_sdo,

  input  logic core_reset,
  input  status_t core_status,
  input  logic core_status_flag,

  output config_t holding,
  output logic update_flag
);

  logic [63:0] segment;
  status_t status;
  config_t update_value;

  // status from the core
  skd_crossing #(
    .BITS($bits(status_t))
  ) u_status_crossing (
    .clk(clk),
    .send_reset(core_reset),
    .send_flag(core_status_flag),
    .send_word(core_status),
    .word(status)
  );

  // segment
  // Capture wins over shift, and both read the state before the edge.
  always_ff @(posedge clk) begin
    if (reset)
      segment <= '0;
    else if (ring_capture)
      segment <= {status, holding};
    else if (ring_shift)
      segment <= {ring_sdi, segment[63:1]};
  end

  assign ring_sdo = segment[0] && !port_reset;

  // holding register with the range clamps
  always_comb begin
    update_value = segment[$bits(config_t)-1:0];
    if (update_value.width < 13'd16)
      update_value.width = 13'd16;
    else if (update_value.width > 13'd4096)
      update_value.width = 13'd4096;
    if (update_value.height < 12'd8)
      update_value.height = 12'd8;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= DEFAULT_CONFIG;
      update_flag <= 1'b0;
    end else if (ring_update) begin
      holding <= update_value;
      update_flag <= !update_flag;
    end
  end

endmodule
