// ============================================================================
// activity_dump.sv
// Full dump of the station over a window
// ============================================================================

module register_activity_dump;

  real   from_ns;
  real   to_ns;
  string file;

  // The run stops 0.2 ns after the window's last rising edge, before the
  // next falling edge, as in the idle-power dump.
  localparam real END_MARGIN_NS = 0.2;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "register activity dump: +dump_from_ns, +dump_to_ns and +dump_file must be given");
    if (to_ns <= from_ns)
      $fatal(1, "register activity dump: window %.1f ns to %.1f ns is empty", from_ns, to_ns);

    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, acs_station_tb.dut);

    #(to_ns - from_ns + END_MARGIN_NS);
    $dumpflush;
    $display("DUMP window %.1f ns to %.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
