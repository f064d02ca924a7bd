module skd_sram (
  input  logic clk,
  input  logic scan_en,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;
  logic access;

  // no access while shifting
  assign access = chip_enable && !scan_en;

  // the macro's Liberty charges internal power on every clock edge, so its
  // clock runs only in access cycles
  skd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(access),
    .test_enable(1'b0),
    .gated_clk(ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk(ram_clk),
    .ce_in(access),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
