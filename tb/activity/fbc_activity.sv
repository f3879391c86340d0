// Runs a bench with a SAIF dump of its dut from time 0 to +activity_end_ns
module fbc_activity;

  timeunit 1ns;
  timeprecision 1ps;

  `BENCH bench ();

  string path;
  real   end_ns;

  initial begin
    if (!$value$plusargs("activity=%s", path))
      path = "activity.saif";
    $dumpfile(path);
    $dumpvars(64, bench.dut);
    if ($value$plusargs("activity_end_ns=%f", end_ns)) begin
      #(end_ns * 1ns);
      $finish;
    end
  end

endmodule
