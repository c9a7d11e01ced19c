// ============================================================================
// port_front.sv
// Ingress, boundary resolution and header extraction
// ============================================================================

module port_front #(
  parameter int HEADER_SLOTS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,
  input  logic [511:0]                   ingress_data,
  input  logic                           ingress_valid,
  input  logic                           front_enable,
  input  logic                           stage_advance,
  input  logic                           slot_hold,
  input  logic                           stall_next,
  output logic                           ingress_ready_reg,
  output logic                           front_busy,

  output logic                           hx_qf_valid,
  output logic [511:0]                   hx_qf_data,
  output logic [1:0]                     hx_qf_seq,
  output logic [15:0]                    hx_group_start,
  output logic [15:0]                    hx_orphan,
  output logic [15:0]                    hx_nop,
  output logic [4:0]                     hx_tail_start,
  output logic                           hx_tail_from_prev,
  output logic [HEADER_SLOTS-1:0]        hx_slot_valid,
  output logic [HEADER_SLOTS-1:0][1:0]   hx_slot_seq,
  output logic [HEADER_SLOTS-1:0][3:0]   hx_slot_pos,
  output logic [HEADER_SLOTS-1:0][15:0]  hx_slot_lookup_id,
  output logic [HEADER_SLOTS-1:0][127:0] hx_slot_header,
  output logic [HEADER_SLOTS-1:0][31:0]  hx_slot_ohca,
  output logic [HEADER_SLOTS-1:0]        hx_slot_has_ohca,
  output logic [HEADER_SLOTS-1:0][31:0]  hx_slot_prefix,
  output logic [HEADER_SLOTS-1:0]        hx_slot_has_prefix,
  output logic [HEADER_SLOTS-1:0][7:0]   hx_slot_prefix_types,
  output logic [HEADER_SLOTS-1:0]        hx_slot_malformed
);

  localparam int S = HEADER_SLOTS;

  // --------------------------------------------------------------------------
  // Stage movement
  // --------------------------------------------------------------------------

  logic ir_valid;
  logic ld_valid;
  logic br_valid;
  logic ld_load;
  logic br_load;
  logic take_br;
  logic hx_busy;

  assign br_load = ld_valid & (~br_valid | take_br);
  assign ld_load = ir_valid & (~ld_valid | br_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      br_valid <= 1'b0;
    end else begin
      ld_valid <= ld_load | (ld_valid & ~br_load);
      br_valid <= br_load | (br_valid & ~take_br);
    end
  end

  assign front_busy = ir_valid | ld_valid | br_valid | hx_busy;

  // --------------------------------------------------------------------------
  // IR
  // --------------------------------------------------------------------------

  logic [511:0] ir_data;
  logic [1:0]   ir_seq;
  logic [1:0]   ir_count_next;
  logic         ready_next;

  ingress_buffer u_ingress (
    .clk           (clk),
    .scan_enable   (scan_enable),
    .rst_n         (rst_n),
    .ingress_data  (ingress_data),
    .ingress_valid (ingress_valid),
    .pop           (ld_load),
    .enable        (front_enable),
    .ready_next    (ready_next),
    .ready         (ingress_ready_reg),
    .head_valid    (ir_valid),
    .head_data     (ir_data),
    .head_seq      (ir_seq),
    .count_next    (ir_count_next)
  );

  // --------------------------------------------------------------------------
  // LD
  // --------------------------------------------------------------------------

  logic [511:0]      ld_data;
  logic [1:0]        ld_seq;
  logic [7:0][7:0]   ld_chain_low;
  logic [7:0][10:0]  ld_next_low;
  logic [7:0][7:0]   ld_chain_high;
  logic [7:0][10:0]  ld_exit_high;
  logic [15:0]       ld_prefix;
  logic [15:0]       ld_nop;
  logic [15:0]       ld_run_to_nop;
  logic [15:0]       ld_run_to_header;
  logic [15:0]       ld_header_crosses;

  length_decode u_decode (
    .clk            (clk),
    .scan_enable    (scan_enable),
    .rst_n          (rst_n),
    .load           (ld_load),
    .data_in        (ir_data),
    .seq_in         (ir_seq),
    .data           (ld_data),
    .seq            (ld_seq),
    .chain_low      (ld_chain_low),
    .next_low       (ld_next_low),
    .chain_high     (ld_chain_high),
    .exit_high      (ld_exit_high),
    .prefix         (ld_prefix),
    .nop            (ld_nop),
    .run_to_nop     (ld_run_to_nop),
    .run_to_header  (ld_run_to_header),
    .header_crosses (ld_header_crosses)
  );

  // --------------------------------------------------------------------------
  // BR
  // --------------------------------------------------------------------------

  logic [2:0]       incoming_groups;
  logic             incoming_open;
  logic [511:0]     br_data;
  logic [1:0]       br_seq;
  logic [15:0]      br_group_mask;
  logic [15:0]      br_group_tail;
  logic [15:0]      br_group_last;
  logic [15:0][2:0] br_group_order;
  logic [2:0]       br_group_count;
  logic             br_last_needs_next;
  logic [15:0]      br_orphan;
  logic [15:0]      br_nop_unit;
  logic [15:0]      br_tail_run;
  logic             br_from_prev;
  logic             br_continues;
  logic [15:0][4:0] br_base_shift;
  logic [15:0]      br_long_run;
  logic             br_prev_group;
  logic             br_prev_orphan;
  logic [2:0]       br_prev_count;

  boundary_resolve u_resolve (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .rst_n              (rst_n),
    .load               (br_load),
    .ld_data            (ld_data),
    .ld_seq             (ld_seq),
    .ld_chain_low       (ld_chain_low),
    .ld_next_low        (ld_next_low),
    .ld_chain_high      (ld_chain_high),
    .ld_exit_high       (ld_exit_high),
    .ld_prefix          (ld_prefix),
    .ld_nop             (ld_nop),
    .ld_run_to_nop      (ld_run_to_nop),
    .ld_run_to_header   (ld_run_to_header),
    .ld_header_crosses  (ld_header_crosses),
    .incoming_groups    (incoming_groups),
    .incoming_open      (incoming_open),
    .data               (br_data),
    .seq                (br_seq),
    .group_mask         (br_group_mask),
    .group_tail         (br_group_tail),
    .group_last         (br_group_last),
    .group_order        (br_group_order),
    .group_count        (br_group_count),
    .last_needs_next    (br_last_needs_next),
    .orphan             (br_orphan),
    .nop_unit           (br_nop_unit),
    .tail_run           (br_tail_run),
    .from_prev          (br_from_prev),
    .continues          (br_continues),
    .base_shift         (br_base_shift),
    .long_run           (br_long_run),
    .prev_group         (br_prev_group),
    .prev_orphan        (br_prev_orphan),
    .prev_count         (br_prev_count)
  );

  // --------------------------------------------------------------------------
  // HX
  // --------------------------------------------------------------------------

  logic [2:0] hx_groups_left;
  logic       hx_needs_next;

  header_extract #(
    .HEADER_SLOTS (S)
  ) u_extract (
    .clk                  (clk),
    .scan_enable          (scan_enable),
    .rst_n                (rst_n),
    .stage_advance        (stage_advance),
    .slot_hold            (slot_hold),
    .ld_valid             (ld_valid),
    .br_valid             (br_valid),
    .br_data              (br_data),
    .br_seq               (br_seq),
    .br_group_mask        (br_group_mask),
    .br_group_tail        (br_group_tail),
    .br_group_last        (br_group_last),
    .br_group_order       (br_group_order),
    .br_group_count       (br_group_count),
    .br_last_needs_next   (br_last_needs_next),
    .br_orphan            (br_orphan),
    .br_nop_unit          (br_nop_unit),
    .br_tail_run          (br_tail_run),
    .br_from_prev         (br_from_prev),
    .br_continues         (br_continues),
    .br_base_shift        (br_base_shift),
    .br_long_run          (br_long_run),
    .br_prev_group        (br_prev_group),
    .br_prev_orphan       (br_prev_orphan),
    .br_prev_count        (br_prev_count),
    .take_br              (take_br),
    .hx_busy              (hx_busy),
    .hx_groups_left       (hx_groups_left),
    .hx_needs_next        (hx_needs_next),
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

  // --------------------------------------------------------------------------
  // Ingress throttle
  // --------------------------------------------------------------------------

  // Rule: ready next cycle only if the slots needed ahead of a qf accepted
  // then, its own included, stay within 6S, the seven cycles it may wait
  // less one slot_hold:
  //   groups left at HX
  //   + per qf at BR and LD, its groups but at least S (S+1 if it ends in
  //     an open prefix run)
  //   + S if the qf at HX waits for the qf behind and BR will be empty
  //   + 6 for the new qf and 5 for each qf not yet decoded.
  // Every qf leaves HX in a cycle of its own and its last group is never
  // assigned early, so the slots its leave cycle cannot give to the qf
  // behind are lost; the floor charges them to that qf. A qf that follows
  // one of six groups holds at most five.
  localparam int SLOT_BUDGET = 6 * S;
  localparam int QF_FLOOR = S;
  localparam int OPEN_FLOOR = S + 1;

  logic [2:0] br_groups_next;
  logic       br_open_next;
  logic       br_held_next;
  logic       ld_held_next;
  logic       hx_held_next;
  logic       hx_waits_next;
  logic [3:0] br_charge;
  logic [3:0] ld_charge;
  logic [1:0] unknown_next;
  logic [6:0] slots_ahead;

  function automatic logic [3:0] qf_charge(input logic [2:0] groups, input logic open);
    logic [3:0] floor;
    floor = open ? 4'(OPEN_FLOOR) : 4'(QF_FLOOR);
    qf_charge = ({1'b0, groups} > floor) ? {1'b0, groups} : floor;
  endfunction

  always_comb begin
    if (br_load) begin
      br_groups_next = incoming_groups;
      br_open_next = incoming_open;
    end else begin
      br_groups_next = br_group_count;
      br_open_next = |br_group_tail;
    end
    br_held_next = br_load | (br_valid & ~take_br);
    ld_held_next = ld_valid & ~br_load;
    if (take_br) begin
      hx_held_next = br_valid;
      hx_waits_next = br_last_needs_next;
    end else begin
      hx_held_next = hx_busy;
      hx_waits_next = hx_needs_next;
    end
  end

  assign br_charge = br_held_next ? qf_charge(br_groups_next, br_open_next) : 4'd0;
  assign ld_charge = ld_held_next ? qf_charge(incoming_groups, incoming_open) : 4'd0;
  assign unknown_next = {1'b0, ld_load} + ir_count_next;
  assign slots_ahead = 7'(hx_groups_left) + 7'(br_charge) + 7'(ld_charge)
                     + ((hx_held_next & hx_waits_next & ~br_held_next) ? 7'(S) : 7'd0)
                     + 7'd5 * 7'(unknown_next) + 7'd6;
  // No qf is accepted in a cycle in which HX to ER stop, so the budget
  // never has to cover a stall. stall_next comes from egress_ready late in
  // the cycle and is applied last.
  assign ready_next = front_enable & (ir_count_next <= 2'd1) & (slots_ahead <= 7'(SLOT_BUDGET)) & ~stall_next;

endmodule
