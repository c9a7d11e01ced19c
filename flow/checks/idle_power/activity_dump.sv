// ============================================================================
// activity_dump.sv
// Net activity of one level over a window
// ============================================================================

module idle_power_dump;

  real   from_ns;
  real   to_ns;
  string file;

  // The window ends at a rising edge, which the bench reports to 0.1 ns.
  // The run stops 0.2 ns later, before the next falling edge drives the
  // inputs, so that the bench has printed the window and nothing toggles
  // past its end.
  localparam real END_MARGIN_NS = 0.2;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "activity dump: +dump_from_ns, +dump_to_ns and +dump_file must be given");
    if (to_ns <= from_ns)
      $fatal(1, "activity dump: window %.1f ns to %.1f ns is empty", from_ns, to_ns);

    #(from_ns);
    $dumpfile(file);
`ifdef IDLE_POWER_STATION
    $dumpvars(1, acs_station_tb.dut);
`else
    $dumpvars(1, acs_station_tb.dut.u_port0);
`endif

    #(to_ns - from_ns + END_MARGIN_NS);
    $dumpflush;
    $display("DUMP window %.1f ns to %.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
