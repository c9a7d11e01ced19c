// ============================================================================
// acs_port.sv
// ACS policy partition for one switch port
// ============================================================================

module acs_port #(
  parameter int HEADER_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   port_id,
  input  logic [7:0]   idle_cycles,

  input  logic [511:0] ingress_data,
  input  logic         ingress_valid,
  output logic         ingress_ready,

  output logic [511:0] egress_data,
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [5:0]   drop_valid,
  output logic [287:0] drop_notice,

  input  logic         table_valid,
  input  logic [6:0]   table_index,
  input  logic [63:0]  table_data,
  output logic         table_ready,

  output logic         log_valid,
  output logic [127:0] log_data,
  output logic         log_last,
  input  logic         log_ready,

  output logic [5:0]   event_valid,
  output logic [23:0]  event_reason,
  output logic [5:0]   event_lost,

  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int S = HEADER_SLOTS;

  // --------------------------------------------------------------------------
  // Clocking and reset
  // --------------------------------------------------------------------------

  logic rst_sync_n;
  logic rst_core_n;
  logic root_clk;
  logic root_open;
  logic front_enable;
  logic stage_advance;
  logic stall_next;
  logic clk_ta;
  logic clk_td;
  logic clk_ck;
  logic clk_km;
  logic clk_c1;
  logic clk_c2;
  logic clk_er;
  logic table_wake;
  logic front_busy;
  logic back_busy;
  logic clear_done;

  port_clocking u_clocking (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .idle_cycles   (idle_cycles),
    .ingress_valid (ingress_valid),
    .table_wake    (table_wake),
    .front_busy    (front_busy),
    .back_busy     (back_busy),
    .clear_done    (clear_done),
    .stage_advance (stage_advance),
    .rst_sync_n    (rst_sync_n),
    .rst_core_n    (rst_core_n),
    .root_clk      (root_clk),
    .root_open     (root_open),
    .front_enable  (front_enable),
    .clk_ta        (clk_ta),
    .clk_td        (clk_td),
    .clk_ck        (clk_ck),
    .clk_km        (clk_km),
    .clk_c1        (clk_c1),
    .clk_c2        (clk_c2),
    .clk_er        (clk_er)
  );

  // --------------------------------------------------------------------------
  // Front: IR, LD, BR, HX
  // --------------------------------------------------------------------------

  logic                 ingress_ready_reg;
  logic                 slot_hold;
  logic                 hx_qf_valid;
  logic [511:0]         hx_qf_data;
  logic [1:0]           hx_qf_seq;
  logic [15:0]          hx_group_start;
  logic [15:0]          hx_orphan;
  logic [15:0]          hx_nop;
  logic [4:0]           hx_tail_start;
  logic                 hx_tail_from_prev;
  logic [S-1:0]         hx_slot_valid;
  logic [S-1:0][1:0]    hx_slot_seq;
  logic [S-1:0][3:0]    hx_slot_pos;
  logic [S-1:0][15:0]   hx_slot_lookup_id;
  logic [S-1:0][127:0]  hx_slot_header;
  logic [S-1:0][31:0]   hx_slot_ohca;
  logic [S-1:0]         hx_slot_has_ohca;
  logic [S-1:0][31:0]   hx_slot_prefix;
  logic [S-1:0]         hx_slot_has_prefix;
  logic [S-1:0][7:0]    hx_slot_prefix_types;
  logic [S-1:0]         hx_slot_malformed;

  port_front #(
    .HEADER_SLOTS (S)
  ) u_front (
    .clk                  (root_clk),
    .rst_n                (rst_core_n),
    .scan_enable          (scan_enable),
    .ingress_data         (ingress_data),
    .ingress_valid        (ingress_valid),
    .front_enable         (front_enable),
    .stage_advance        (stage_advance),
    .slot_hold            (slot_hold),
    .stall_next           (stall_next),
    .ingress_ready_reg    (ingress_ready_reg),
    .front_busy           (front_busy),
    .hx_qf_valid          (hx_qf_valid),
    .hx_qf_data           (hx_qf_data),
    .hx_qf_seq            (hx_qf_seq),
    .hx_group_start       (hx_group_start),
    .hx_orphan            (hx_orphan),
    .hx_nop               (hx_nop),
    .hx_tail_start        (hx_tail_start),
    .hx_tail_from_prev    (hx_tail_from_prev),
    .hx_slot_valid        (hx_slot_valid),
    .hx_slot_seq          (hx_slot_seq),
    .hx_slot_pos          (hx_slot_pos),
    .hx_slot_lookup_id    (hx_slot_lookup_id),
    .hx_slot_header       (hx_slot_header),
    .hx_slot_ohca         (hx_slot_ohca),
    .hx_slot_has_ohca     (hx_slot_has_ohca),
    .hx_slot_prefix       (hx_slot_prefix),
    .hx_slot_has_prefix   (hx_slot_has_prefix),
    .hx_slot_prefix_types (hx_slot_prefix_types),
    .hx_slot_malformed    (hx_slot_malformed)
  );

  // Nothing is accepted on the edge where reset begins
  assign ingress_ready = ingress_ready_reg & rst_sync_n;

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------

  logic        insert_write;
  logic [6:0]  insert_index;
  logic [63:0] write_data;
  logic        table_ready_reg;
  logic        table_busy;

  table_port #(
    .HEADER_SLOTS (S)
  ) u_table_port (
    .clk             (clk),
    .clk_ta          (clk_ta),
    .rst_core_n      (rst_core_n),
    .table_valid     (table_valid),
    .table_index     (table_index),
    .table_data      (table_data),
    .root_open       (root_open),
    .stage_advance   (stage_advance),
    .hx_slot_valid   (hx_slot_valid),
    .insert_write    (insert_write),
    .insert_index    (insert_index),
    .write_data      (write_data),
    .slot_hold       (slot_hold),
    .table_ready_reg (table_ready_reg),
    .table_wake      (table_wake),
    .table_busy      (table_busy),
    .clear_done      (clear_done)
  );

  assign table_ready = table_ready_reg & rst_sync_n;

  // --------------------------------------------------------------------------
  // Slot checks: TA, TD, CK
  // --------------------------------------------------------------------------

  logic                ck_qf_valid;
  logic [1:0]          ck_qf_seq;
  logic [S-1:0][1:0]   verdict_seq;
  logic [S-1:0]        verdict_current;
  logic [S-1:0]        verdict_drop;
  logic [S-1:0][15:0]  verdict_pos_mask;
  logic [S-1:0][3:0]   verdict_reason;
  logic [S-1:0][127:0] verdict_header;
  logic [S-1:0][31:0]  verdict_ohca;
  logic [S-1:0][31:0]  verdict_prefix;
  logic [S-1:0]        verdict_has_ohca;
  logic [S-1:0]        verdict_has_prefix;
  logic [S-1:0]        slot_busy;

  for (genvar s = 0; s < S; s++) begin : slot
    slot_check u_slot_check (
      .clk                (root_clk),
      .clk_ta             (clk_ta),
      .clk_td             (clk_td),
      .clk_ck             (clk_ck),
      .clk_km             (clk_km),
      .rst_core_n         (rst_core_n),
      .scan_enable        (scan_enable),
      .stage_advance      (stage_advance),
      .insert_write       (insert_write),
      .insert_index       (insert_index),
      .write_data         (write_data),
      .hx_valid           (hx_slot_valid[s]),
      .hx_seq             (hx_slot_seq[s]),
      .hx_pos             (hx_slot_pos[s]),
      .hx_lookup_id       (hx_slot_lookup_id[s]),
      .hx_header          (hx_slot_header[s]),
      .hx_ohca            (hx_slot_ohca[s]),
      .hx_has_ohca        (hx_slot_has_ohca[s]),
      .hx_prefix          (hx_slot_prefix[s]),
      .hx_has_prefix      (hx_slot_has_prefix[s]),
      .hx_prefix_types    (hx_slot_prefix_types[s]),
      .hx_malformed       (hx_slot_malformed[s]),
      .ck_qf_valid        (ck_qf_valid),
      .ck_qf_seq          (ck_qf_seq),
      .verdict_seq        (verdict_seq[s]),
      .verdict_current    (verdict_current[s]),
      .verdict_drop       (verdict_drop[s]),
      .verdict_pos_mask   (verdict_pos_mask[s]),
      .verdict_reason     (verdict_reason[s]),
      .verdict_header     (verdict_header[s]),
      .verdict_ohca       (verdict_ohca[s]),
      .verdict_prefix     (verdict_prefix[s]),
      .verdict_has_ohca   (verdict_has_ohca[s]),
      .verdict_has_prefix (verdict_has_prefix[s]),
      .busy               (slot_busy[s])
    );
  end

  // --------------------------------------------------------------------------
  // Quarter-flit transport to KM
  // --------------------------------------------------------------------------

  logic         km_valid;
  logic [511:0] km_data;
  logic [15:0]  km_group_start;
  logic [15:0]  km_orphan;
  logic [15:0]  km_nop;
  logic [4:0]   km_tail_start;
  logic         km_tail_from_prev;
  logic         delay_busy;

  qf_delay u_qf_delay (
    .clk_ta            (clk_ta),
    .clk_td            (clk_td),
    .clk_ck            (clk_ck),
    .clk_km            (clk_km),
    .rst_core_n        (rst_core_n),
    .hx_valid          (hx_qf_valid),
    .hx_data           (hx_qf_data),
    .hx_seq            (hx_qf_seq),
    .hx_group_start    (hx_group_start),
    .hx_orphan         (hx_orphan),
    .hx_nop            (hx_nop),
    .hx_tail_start     (hx_tail_start),
    .hx_tail_from_prev (hx_tail_from_prev),
    .ck_qf_valid       (ck_qf_valid),
    .ck_qf_seq         (ck_qf_seq),
    .km_valid          (km_valid),
    .km_data           (km_data),
    .km_group_start    (km_group_start),
    .km_orphan         (km_orphan),
    .km_nop            (km_nop),
    .km_tail_start     (km_tail_start),
    .km_tail_from_prev (km_tail_from_prev),
    .busy              (delay_busy)
  );

  // --------------------------------------------------------------------------
  // KM
  // --------------------------------------------------------------------------

  logic             c1_valid;
  logic [511:0]     c1_data;
  logic [15:0]      c1_removed;
  logic [15:0]      c1_anchor;
  logic [5:0]       c1_lane_valid;
  logic [5:0][47:0] c1_lanes;
  logic [197:0]     c1_record;
  logic             keep_busy;

  keep_mask #(
    .HEADER_SLOTS (S)
  ) u_keep_mask (
    .clk_c1             (clk_c1),
    .rst_core_n         (rst_core_n),
    .ck_valid           (ck_qf_valid),
    .ck_seq             (ck_qf_seq),
    .km_valid           (km_valid),
    .km_data            (km_data),
    .km_group_start     (km_group_start),
    .km_orphan          (km_orphan),
    .km_nop             (km_nop),
    .km_tail_start      (km_tail_start),
    .km_tail_from_prev  (km_tail_from_prev),
    .verdict_seq        (verdict_seq),
    .verdict_current    (verdict_current),
    .verdict_drop       (verdict_drop),
    .verdict_pos_mask   (verdict_pos_mask),
    .verdict_reason     (verdict_reason),
    .verdict_header     (verdict_header),
    .verdict_ohca       (verdict_ohca),
    .verdict_prefix     (verdict_prefix),
    .verdict_has_ohca   (verdict_has_ohca),
    .verdict_has_prefix (verdict_has_prefix),
    .c1_valid           (c1_valid),
    .c1_data            (c1_data),
    .c1_removed         (c1_removed),
    .c1_anchor          (c1_anchor),
    .c1_lane_valid      (c1_lane_valid),
    .c1_lanes           (c1_lanes),
    .c1_record          (c1_record),
    .busy               (keep_busy)
  );

  // --------------------------------------------------------------------------
  // Compaction: C1, C2
  // --------------------------------------------------------------------------

  logic               c2_valid;
  logic [511:0]       c2_data;
  logic [15:0]        c2_present;
  logic [15:0][1:0]   c2_shift_high;
  logic [511:0]       compact_data;
  logic               compact_busy;

  compact_c1 u_compact_c1 (
    .clk_c2        (clk_c2),
    .rst_core_n    (rst_core_n),
    .c1_valid      (c1_valid),
    .c1_data       (c1_data),
    .c1_removed    (c1_removed),
    .c1_anchor     (c1_anchor),
    .c2_valid      (c2_valid),
    .c2_data       (c2_data),
    .c2_present    (c2_present),
    .c2_shift_high (c2_shift_high),
    .busy          (compact_busy)
  );

  compact_c2 u_compact_c2 (
    .c2_data       (c2_data),
    .c2_present    (c2_present),
    .c2_shift_high (c2_shift_high),
    .compact_data  (compact_data)
  );

  // --------------------------------------------------------------------------
  // ER and egress buffer
  // --------------------------------------------------------------------------

  logic egress_busy;
  logic egress_valid_reg;

  egress_buffer u_egress_buffer (
    .clk           (root_clk),
    .rst_core_n    (rst_core_n),
    .push_valid    (c2_valid),
    .push_data     (compact_data),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_valid  (egress_valid_reg),
    .stage_advance (stage_advance),
    .stall_next    (stall_next),
    .busy          (egress_busy)
  );

  // --------------------------------------------------------------------------
  // Notices, events and log records
  // --------------------------------------------------------------------------

  logic       report_busy;
  logic [5:0] drop_valid_reg;

  drop_report u_drop_report (
    .clk           (clk),
    .root_clk      (root_clk),
    .clk_c2        (clk_c2),
    .clk_er        (clk_er),
    .rst_core_n    (rst_core_n),
    .stage_advance (stage_advance),
    .port_id       (port_id),
    .c1_valid      (c1_valid),
    .c1_lane_valid (c1_lane_valid),
    .c1_lanes      (c1_lanes),
    .c1_record     (c1_record),
    .log_ready     (log_ready),
    .drop_valid    (drop_valid_reg),
    .drop_notice   (drop_notice),
    .event_valid   (event_valid),
    .event_reason  (event_reason),
    .event_lost    (event_lost),
    .log_valid     (log_valid),
    .log_data      (log_data),
    .log_last      (log_last),
    .busy          (report_busy)
  );

  // The crossbar must see no valid from the edge on which reset begins, and
  // the registers clear only a cycle after the synchronizer asserts.
  assign egress_valid = egress_valid_reg & rst_sync_n;
  assign drop_valid   = drop_valid_reg & {6{rst_sync_n}};

  // --------------------------------------------------------------------------
  // Idle status and scan
  // --------------------------------------------------------------------------

  assign back_busy = table_busy | (|slot_busy) | delay_busy | keep_busy | compact_busy | egress_busy | report_busy;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
