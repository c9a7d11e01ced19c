// ============================================================================
// gate_monitor.sv
// Clock gate edges and enables while the station is in reset
// ============================================================================

package reset_x_gates_pkg;

  // Fewest gated clock edges that a gate must pass in reset
  localparam int EDGE_LIMIT = 2;

  typedef struct {
    string pattern;
    string reason;
  } exclusion_t;

  typedef struct {
    string path;
    int    exclusion;
    int    rises;
    int    unknown_enables;
  } gate_t;

  // ==========================================================================
  // Exclusions
  // ==========================================================================

  // The front gates do open in reset, but on rst_core_n, the synchronizer
  // output registered once. Their enable is unknown at the first edge and
  // they pass one edge fewer than the limit while rst_n is low, and the copy
  // stays low for several edges past the release of rst_n.
  exclusion_t exclusions [] = '{
    '{"*u_buffer.u_first_gate",         "the held beat copy has no reset"},
    '{"*u_buffer.u_second_gate",        "the held beat copy has no reset"},
    '{"*u_front.u_ingress.u_head_gate",  "data without reset, opened by rst_core_n a cycle late"},
    '{"*u_front.u_ingress.u_spare_gate", "data without reset, opened by rst_core_n a cycle late"},
    '{"*u_front.u_decode.u_gate",        "data without reset, opened by rst_core_n a cycle late"},
    '{"*u_front.u_resolve.u_gate",       "data without reset, opened by rst_core_n a cycle late"},
    '{"*u_front.u_extract.u_gate",       "data without reset, opened by rst_core_n a cycle late"}
  };

  // Glob match with '*' for any run of characters
  function automatic bit glob_match(string text, string pattern);
    int text_index    = 0;
    int pattern_index = 0;
    int star          = -1;
    int resume        = 0;

    while (text_index < text.len()) begin
      if (pattern_index < pattern.len() && pattern[pattern_index] == "*") begin
        star   = pattern_index++;
        resume = text_index;
      end else if (pattern_index < pattern.len() && pattern[pattern_index] == text[text_index]) begin
        pattern_index++;
        text_index++;
      end else if (star >= 0) begin
        pattern_index = star + 1;
        text_index    = ++resume;
      end else begin
        return 0;
      end
    end
    while (pattern_index < pattern.len() && pattern[pattern_index] == "*") pattern_index++;
    return pattern_index == pattern.len();
  endfunction

  // ==========================================================================
  // Gates and window
  // ==========================================================================

  gate_t gates [$];
  int    synchronizers;
  int    asserted;
  bit    reset_held;
  bit    window;

  function automatic int add_gate(string path);
    gate_t gate;
    gate.path      = path;
    gate.exclusion = -1;
    foreach (exclusions[index]) begin
      if (gate.exclusion < 0 && glob_match(path, exclusions[index].pattern)) gate.exclusion = index;
    end
    gates.push_back(gate);
    return gates.size() - 1;
  endfunction

  // The window opens once rst_n is low and every reset synchronizer has
  // asserted, and closes at the release of rst_n.
  function automatic void update_window();
    window = reset_held && synchronizers > 0 && asserted == synchronizers;
  endfunction

endpackage

// ============================================================================
// Gate monitor
// ============================================================================

module reset_x_gate_monitor (
  input logic clk,
  input logic enable,
  input logic gclk
);

  int    index;
  logic  previous_gclk;
  string path;

  // Gate path without the monitor's own name
  initial begin
    path = $sformatf("%m");
    for (int cut = path.len() - 1; cut > 0; cut--) begin
      if (path[cut] == ".") begin
        path = path.substr(0, cut - 1);
        break;
      end
    end
    index = reset_x_gates_pkg::add_gate(path);
  end

  always @(gclk) begin
    if (reset_x_gates_pkg::window && gclk === 1'b1 && previous_gclk === 1'b0) begin
      reset_x_gates_pkg::gates[index].rises++;
    end
    previous_gclk = gclk;
  end

  always @(posedge clk) begin
    if (reset_x_gates_pkg::window && $isunknown(enable)) begin
      reset_x_gates_pkg::gates[index].unknown_enables++;
    end
  end

endmodule

// ============================================================================
// Synchronizer monitor
// ============================================================================

module reset_x_sync_monitor (
  input logic rst_n_out
);

  bit asserted;

  initial begin
    reset_x_gates_pkg::synchronizers++;
  end

  always @(rst_n_out) begin
    if (rst_n_out === 1'b0 && !asserted) begin
      asserted = 1'b1;
      reset_x_gates_pkg::asserted++;
      reset_x_gates_pkg::update_window();
    end
  end

endmodule

// ============================================================================
// Summary
// ============================================================================

module reset_x_gate_summary (
  input logic rst_n
);

  import reset_x_gates_pkg::*;

  int checked;
  int failures;
  int excluded [];

  always @(rst_n) begin
    reset_held = rst_n === 1'b0;
    update_window();
  end

  initial begin
    @(negedge rst_n);
    @(posedge rst_n);
    checked  = 0;
    failures = 0;
    excluded = new [exclusions.size()];
    foreach (gates[index]) begin
      if (gates[index].exclusion >= 0) begin
        excluded[gates[index].exclusion]++;
      end else begin
        checked++;
        if (gates[index].rises < EDGE_LIMIT || gates[index].unknown_enables > 0) begin
          failures++;
          $display("FAIL reset-x gate %s: %0d gated clock edges in reset, limit %0d, enable unknown at %0d edges",
                   gates[index].path, gates[index].rises, EDGE_LIMIT, gates[index].unknown_enables);
        end
      end
    end

    foreach (exclusions[index]) begin
      $display("reset-x gates excluded %s: %0d gates, %s",
               exclusions[index].pattern, excluded[index], exclusions[index].reason);
    end

    if (checked == 0) begin
      $display("FAIL reset-x gates: no clock gate was monitored");
      $error("reset-x gates: no clock gate monitored");
    end else if (failures > 0) begin
      $display("FAIL reset-x gates: %0d of %0d gates not opened through reset", failures, checked);
      $error("reset-x gates: clock gates closed in reset");
    end else begin
      $display("PASS reset-x gates: %0d gates opened through reset", checked);
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind clock_gate reset_x_gate_monitor u_reset_x_monitor (
  .clk    (clk),
  .enable (enable),
  .gclk   (gclk)
);

bind reset_sync reset_x_sync_monitor u_reset_x_monitor (
  .rst_n_out (rst_n_out)
);

bind reset_x_tb reset_x_gate_summary u_reset_x_gates (
  .rst_n (rst_n)
);
