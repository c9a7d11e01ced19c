// ============================================================================
// reset_x_tb.sv
// Four-state reset of the station from unknown registers
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int PORTS   = 4;
  localparam int OUTPUTS = 3 * PORTS + 3;

  // Outputs must be known this many clk cycles after the release of rst_n:
  // two synchronizer stages, the 128-cycle table clear and a few cycles for
  // the ready registers.
  localparam int SETTLE_LIMIT = 140;

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic rst_n       = 1'b1;
  logic apb_presetn = 1'b1;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // The APB clock starts at an odd phase, as the two clocks are unrelated.
  initial begin
    #3.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  logic [PORTS-1:0] ingress_ready;
  logic [PORTS-1:0] egress_valid;
  logic [5:0]       drop_valid [PORTS];
  logic             apb_pready;
  logic             apb_pslverr;
  logic             log_interrupt;

  // Every input is driven to a known value. egress_ready stays low
  // throughout, as a crossbar that holds back-pressure at power-on.
  acs_station dut (
    .ingress0_data  ('0),
    .ingress0_valid (1'b0),
    .ingress0_ready (ingress_ready[0]),
    .ingress1_data  ('0),
    .ingress1_valid (1'b0),
    .ingress1_ready (ingress_ready[1]),
    .ingress2_data  ('0),
    .ingress2_valid (1'b0),
    .ingress2_ready (ingress_ready[2]),
    .ingress3_data  ('0),
    .ingress3_valid (1'b0),
    .ingress3_ready (ingress_ready[3]),
    .egress0_data   (),
    .egress0_valid  (egress_valid[0]),
    .egress0_ready  (1'b0),
    .drop0_valid    (drop_valid[0]),
    .drop0_notice   (),
    .egress1_data   (),
    .egress1_valid  (egress_valid[1]),
    .egress1_ready  (1'b0),
    .drop1_valid    (drop_valid[1]),
    .drop1_notice   (),
    .egress2_data   (),
    .egress2_valid  (egress_valid[2]),
    .egress2_ready  (1'b0),
    .drop2_valid    (drop_valid[2]),
    .drop2_notice   (),
    .egress3_data   (),
    .egress3_valid  (egress_valid[3]),
    .egress3_ready  (1'b0),
    .drop3_valid    (drop_valid[3]),
    .drop3_notice   (),
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (16'd0),
    .apb_pwdata     (32'd0),
    .apb_pstrb      (4'hF),
    .apb_pprot      (3'd0),
    .apb_prdata     (),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .log_interrupt  (log_interrupt),
    .scan_enable    (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       ()
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  string       names  [OUTPUTS];
  logic [5:0]  values [OUTPUTS];
  int          last_unknown [OUTPUTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      values[3 * port]     = {5'd0, ingress_ready[port]};
      values[3 * port + 1] = {5'd0, egress_valid[port]};
      values[3 * port + 2] = drop_valid[port];
    end
    values[3 * PORTS]     = {5'd0, apb_pready};
    values[3 * PORTS + 1] = {5'd0, apb_pslverr};
    values[3 * PORTS + 2] = {5'd0, log_interrupt};
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      names[3 * port]     = $sformatf("ingress%0d_ready", port);
      names[3 * port + 1] = $sformatf("egress%0d_valid", port);
      names[3 * port + 2] = $sformatf("drop%0d_valid", port);
    end
    names[3 * PORTS]     = "apb_pready";
    names[3 * PORTS + 1] = "apb_pslverr";
    names[3 * PORTS + 2] = "log_interrupt";
  end

  // ==========================================================================
  // Reset and check
  // ==========================================================================

  int    reset_cycles;
  int    apb_reset_cycles;
  int    run_cycles;
  string label;
  int    failures;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 2;
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles)) apb_reset_cycles = 2;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 400;
    if (!$value$plusargs("label=%s", label)) label = "rtl";
    if (run_cycles <= SETTLE_LIMIT) begin
      $fatal(1, "reset-x %s: +run_cycles=%0d ends before the limit of %0d", label, run_cycles, SETTLE_LIMIT);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = -1;
    end

    // Power-on: two cycles from unknown state before either reset asserts
    repeat (2) @(negedge clk);
    rst_n       = 1'b0;
    apb_presetn = 1'b0;

    // Cycles count from the release of rst_n. The APB reset is released on
    // its own clock meanwhile.
    fork
      begin
        repeat (apb_reset_cycles) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        for (int cycle = 0; cycle < run_cycles; cycle++) begin
          @(negedge clk);
          for (int index = 0; index < OUTPUTS; index++) begin
            if ($isunknown(values[index])) begin
              last_unknown[index] = cycle;
            end
          end
        end
      end
    join

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (last_unknown[index] >= SETTLE_LIMIT) begin
        failures++;
        $display("FAIL reset-x %s %s: unknown at cycle %0d after reset, limit %0d, last value %b",
                 label, names[index], last_unknown[index], SETTLE_LIMIT, values[index]);
      end else begin
        $display("PASS reset-x %s %s: known from cycle %0d after reset, limit %0d",
                 label, names[index], last_unknown[index] + 1, SETTLE_LIMIT);
      end
    end

    if (failures > 0) begin
      $display("reset-x %s: FAIL, %0d of %0d control outputs unknown after %0d cycles",
               label, failures, OUTPUTS, SETTLE_LIMIT);
      $error("reset-x %s: control outputs unknown after reset", label);
    end else begin
      $display("reset-x %s: PASS, %0d control outputs known within %0d cycles of reset, %0d cycles run",
               label, OUTPUTS, SETTLE_LIMIT, run_cycles);
    end
    $finish;
  end

endmodule
