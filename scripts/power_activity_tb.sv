// The bench with the activity of the design's nets written to +activity=FILE over the whole run
module power_activity_tb;

  nardoo_mcb_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("activity=%s", path)) begin
      path = "activity.saif";
    end
    $dumpfile(path);
    $dumpvars(0, power_activity_tb.bench.dut);
  end

endmodule
