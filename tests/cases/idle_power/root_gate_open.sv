// ============================================================================
// root_gate_open.sv
// Root clock gate of u_port0 forced open
// ============================================================================

module idle_power_root_gate_open;

  initial force acs_station_tb.dut.u_port0.\u_clocking.u_root_gate.u_icg .ENA = 1'b1;

endmodule
