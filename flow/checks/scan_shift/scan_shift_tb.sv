// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of one level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef STATION_LEVEL
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif
  localparam realtime SHIFT_PERIOD = 10ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled;

  int     cycles;
  int     seed;
  string  trace_file;
  integer trace;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Design in shift
  // ==========================================================================

  // Every functional input is held low and both resets are released. Both
  // clocks run from the same 100 MHz source.
`ifdef STATION_LEVEL
  acs_station dut (
    .ingress0_data  ('0),
    .ingress0_valid (1'b0),
    .ingress0_ready (),
    .ingress1_data  ('0),
    .ingress1_valid (1'b0),
    .ingress1_ready (),
    .ingress2_data  ('0),
    .ingress2_valid (1'b0),
    .ingress2_ready (),
    .ingress3_data  ('0),
    .ingress3_valid (1'b0),
    .ingress3_ready (),
    .egress0_data   (),
    .egress0_valid  (),
    .egress0_ready  (1'b0),
    .drop0_valid    (),
    .drop0_notice   (),
    .egress1_data   (),
    .egress1_valid  (),
    .egress1_ready  (1'b0),
    .drop1_valid    (),
    .drop1_notice   (),
    .egress2_data   (),
    .egress2_valid  (),
    .egress2_ready  (1'b0),
    .drop2_valid    (),
    .drop2_notice   (),
    .egress3_data   (),
    .egress3_valid  (),
    .egress3_ready  (1'b0),
    .drop3_valid    (),
    .drop3_notice   (),
    .clk            (clk),
    .rst_n          (1'b1),
    .apb_pclk       (clk),
    .apb_presetn    (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (16'd0),
    .apb_pwdata     (32'd0),
    .apb_pstrb      (4'd0),
    .apb_pprot      (3'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .log_interrupt  (),
    .scan_enable    (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  acs_port dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .port_id       (2'd0),
    .idle_cycles   (8'd0),
    .ingress_data  ('0),
    .ingress_valid (1'b0),
    .ingress_ready (),
    .egress_data   (),
    .egress_valid  (),
    .egress_ready  (1'b0),
    .drop_valid    (),
    .drop_notice   (),
    .table_valid   (1'b0),
    .table_index   (7'd0),
    .table_data    (64'd0),
    .table_ready   (),
    .log_valid     (),
    .log_data      (),
    .log_last      (),
    .log_ready     (1'b0),
    .event_valid   (),
    .event_reason  (),
    .event_lost    (),
    .scan_enable   (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each trace line holds the scan outputs sampled at a falling edge and the
  // random scan inputs applied right after, so a chain of N stages shows
  // the inputs of line k on its output in line k + N.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "scan shift: +cycles=N is required");
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan shift: +trace=FILE is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan shift: cannot write %s", trace_file);
    end

    void'($urandom(seed));
    scan_in = '0;
    $fwrite(trace, "chains %0d\n", CHAINS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
      end
      $fwrite(trace, "%b %b\n", scan_in, sampled);
    end

    $fwrite(trace, "end %0d\n", cycles);
    $fclose(trace);
    $display("scan shift: %0d cycles on %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
