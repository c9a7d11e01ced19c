// ============================================================================
// stepping_tb.sv
// ID and STATUS stepping read over APB
// ============================================================================

`timescale 1ns/1fs

module stepping_tb;

  localparam logic [31:0] ID_VALUE   = 32'h4143_5301;
  localparam logic [15:0] REG_ID     = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;

  // The table clear takes 128 core cycles, far inside this many STATUS reads.
  localparam int READY_READS = 100;
  localparam int WAIT_LIMIT  = 64;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  real  core_period_ns;
  real  apb_period_ns;
  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic rst_n       = 1'b0;
  logic apb_presetn = 1'b0;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [15:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // The APB clock starts at an odd phase, as the two clocks are unrelated.
  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) core_period_ns = 0.941;
    if (!$value$plusargs("apb_period_ns=%f", apb_period_ns)) apb_period_ns = 10.0;
    fork
      forever begin
        #(core_period_ns / 2.0) clk = 1'b1;
        #(core_period_ns / 2.0) clk = 1'b0;
      end
      begin
        #3.3;
        forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
      end
    join
  end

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
    .egress0_ready  (1'b1),
    .drop0_valid    (),
    .drop0_notice   (),
    .egress1_data   (),
    .egress1_valid  (),
    .egress1_ready  (1'b1),
    .drop1_valid    (),
    .drop1_notice   (),
    .egress2_data   (),
    .egress2_valid  (),
    .egress2_ready  (1'b1),
    .drop2_valid    (),
    .drop2_notice   (),
    .egress3_data   (),
    .egress3_valid  (),
    .egress3_ready  (1'b1),
    .drop3_valid    (),
    .drop3_notice   (),
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (3'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .log_interrupt  (),
    .scan_enable    (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       ()
  );

  // ==========================================================================
  // APB transfers
  // ==========================================================================

  string label;
  int    failures = 0;

  task automatic check(input bit good, input string what);
    if (good) begin
      $display("PASS stepping %s %s", label, what);
    end else begin
      failures++;
      $display("FAIL stepping %s %s", label, what);
    end
  endtask

  // Setup phase, then the access phase until PREADY, then an idle cycle
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr);
    int waited;
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'd0;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < WAIT_LIMIT);
    if (apb_pready !== 1'b1) begin
      $fatal(1, "stepping %s: no PREADY for %04h within %0d APB cycles", label, address, WAIT_LIMIT);
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Reset, reads and write
  // ==========================================================================

  logic [7:0]  expected;
  logic [31:0] id;
  logic [31:0] status;
  logic [31:0] status_after;
  logic [31:0] unused;
  bit          id_error;
  bit          status_error;
  bit          write_error;
  bit          after_error;
  int          reads;

  initial begin
    if (!$value$plusargs("label=%s", label)) label = "rtl";
    if (!$value$plusargs("stepping=%h", expected)) begin
      $fatal(1, "stepping %s: no +stepping=HH given", label);
    end

    // Both resets held for four cycles of their own clock
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join

    // STATUS bit 0 rises once the table clear is done
    reads = 0;
    do begin
      transfer(1'b0, REG_STATUS, 32'd0, status, status_error);
      reads++;
    end while (status[0] !== 1'b1 && reads < READY_READS);
    check(status[0] === 1'b1, $sformatf("core ready: STATUS bit 0 after %0d reads", reads));

    transfer(1'b0, REG_ID, 32'd0, id, id_error);
    transfer(1'b0, REG_STATUS, 32'd0, status, status_error);
    transfer(1'b1, REG_STATUS, ~status, unused, write_error);
    transfer(1'b0, REG_STATUS, 32'd0, status_after, after_error);

    check(id === ID_VALUE && !id_error,
          $sformatf("ID: 32'h%08h, PSLVERR %0d, expected 32'h%08h", id, id_error, ID_VALUE));
    check(status[15:8] === expected && !status_error,
          $sformatf("STATUS: 32'h%08h, PSLVERR %0d, stepping 8'h%02h, expected 8'h%02h",
                    status, status_error, status[15:8], expected));
    check(write_error,
          $sformatf("STATUS write of 32'h%08h: PSLVERR %0d, expected 1", ~status, write_error));
    check(status_after === status && !after_error,
          $sformatf("STATUS after the write: 32'h%08h, expected 32'h%08h", status_after, status));

    if (failures > 0) begin
      $display("stepping %s: FAIL, ID 32'h%08h, STATUS 32'h%08h, stepping 8'h%02h, expected 8'h%02h",
               label, id, status, status[15:8], expected);
      $error("stepping %s: %0d checks failed", label, failures);
    end else begin
      $display("stepping %s: PASS, ID 32'h%08h, STATUS 32'h%08h, stepping 8'h%02h, expected 8'h%02h",
               label, id, status, status[15:8], expected);
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "stepping %s: no verdict after 100 us", label);
  end

endmodule
