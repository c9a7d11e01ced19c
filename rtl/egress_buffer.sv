// ============================================================================
// egress_buffer.sv
// Egress port register with one skid entry
// ============================================================================

module egress_buffer (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         push_valid,
  input  logic [511:0] push_data,
  input  logic         egress_ready,
  output logic [511:0] egress_data,
  output logic         egress_valid,
  output logic         stage_advance,
  output logic         stall_next,
  output logic         busy
);

  // The egress port register is the first entry and the skid register the
  // second. The stages advance only while the skid entry is empty, so a
  // quarter-flit pushed while egress_ready is low always has room, and
  // stage_advance depends on registers alone.
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         push;
  logic [511:0] next_entry;
  logic [511:0] held_entry;
  logic         next_valid;
  logic         held_valid;
  logic         port_valid;

  assign stage_advance = ~skid_valid;
  assign push          = push_valid & ~skid_valid;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // Both outcomes are formed from registers, so egress_ready only selects
  // between them at the port register inputs.
  assign next_entry = skid_valid ? skid_data : push_data;
  assign held_entry = port_valid ? egress_data : next_entry;
  assign next_valid = skid_valid | push;
  assign held_valid = port_valid | next_valid;

  // egress_valid drives the port alone. The internal copy takes the wide
  // fan-out of the data multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      egress_valid <= 1'b0;
      port_valid   <= 1'b0;
    end else begin
      egress_valid <= egress_ready ? next_valid : held_valid;
      port_valid   <= egress_ready ? next_valid : held_valid;
    end
  end

  always_ff @(posedge clk) begin
    egress_data <= egress_ready ? next_entry : held_entry;
  end

  // --------------------------------------------------------------------------
  // Skid entry
  // --------------------------------------------------------------------------

  // The skid copy is taken on every push and used only when the port
  // register could not take the quarter-flit.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      skid_valid <= 1'b0;
    end else if (egress_ready || !port_valid) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stall next cycle
  // --------------------------------------------------------------------------

  // The skid entry is full in the next cycle, so HX to ER stop then. The
  // ingress throttle accepts no qf in that cycle.
  assign stall_next = ~egress_ready & port_valid & (skid_valid | push_valid);

  assign busy = port_valid | skid_valid;

endmodule
