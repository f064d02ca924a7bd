module ram_model_tb;

  logic clk = 0;
  logic ce_in = 0;
  logic we_in = 0;
  logic [7:0] addr_in = '0;
  logic [127:0] wd_in = '0;
  logic [127:0] rd_out;
  int errors = 0;

  fakeram_256x128 dut (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

  always #5 clk = !clk;

  task automatic access(input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce_in = 1;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(negedge clk);
    ce_in = 0;
    we_in = 0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [127:0] data);
    access(0, address, data);
    if (rd_out !== data) begin
      $display("error: address %0d read %h, expected %h", address, rd_out, data);
      errors++;
    end
  endtask

  // a second write to one address must replace the first, not merge with it
  initial begin
    access(1, 8'h0a5, {8{16'h00ff}});
    access(1, 8'h5a, {8{16'hff00}});
    access(1, 8'h0a5, {8{16'h0f0f}});
    expect_read(8'h0a5, {8{16'h0f0f}});
    expect_read(8'h5a, {8{16'hff00}});
    access(1, 8'h5a, '0);
    expect_read(8'h5a, '0);
    if (errors != 0)
      $fatal(1, "ram model: %0d failed", errors);
    $display("ram model: 3 passed, 0 failed");
    $finish;
  end

endmodule
