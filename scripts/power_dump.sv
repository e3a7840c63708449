// Activity dump for power

module power_dump;
  string path;

  // Dump the router alone, from time 0 to the end of the run
  initial begin
    if (!$value$plusargs("saif=%s", path)) begin
      $fatal(1, "power_dump: no +saif=FILE given");
    end
    $display("power_dump: activity of router_tb.dut to %s", path);
    $dumpfile(path);
    $dumpvars(0, router_tb.dut);
  end
endmodule

bind router_tb power_dump u_power_dump ();
