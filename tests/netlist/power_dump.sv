`timescale 1ns/1ps

module power_dump;

  skd_tb bench ();

  // nets of the design alone, for the whole run
  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file))
      $fatal(1, "no +activity file given");
    $dumpfile(activity_file);
    $dumpvars(1, bench.dut);
  end

endmodule
