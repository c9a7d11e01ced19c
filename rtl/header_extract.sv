// ============================================================================
// header_extract.sv
// Slot assignment and header extraction
// ============================================================================

module header_extract #(
  parameter int HEADER_SLOTS = 4
) (
  input  logic                           clk,
  input  logic                           scan_enable,
  input  logic                           rst_n,
  input  logic                           stage_advance,
  input  logic                           slot_hold,

  input  logic                           ld_valid,
  input  logic                           br_valid,
  input  logic [511:0]                   br_data,
  input  logic [1:0]                     br_seq,
  input  logic [15:0]                    br_group_mask,
  input  logic [15:0]                    br_group_tail,
  input  logic [15:0]                    br_group_last,
  input  logic [15:0][2:0]               br_group_order,
  input  logic [2:0]                     br_group_count,
  input  logic                           br_last_needs_next,
  input  logic [15:0]                    br_orphan,
  input  logic [15:0]                    br_nop_unit,
  input  logic [15:0]                    br_tail_run,
  input  logic                           br_from_prev,
  input  logic                           br_continues,
  input  logic [15:0][4:0]               br_base_shift,
  input  logic [15:0]                    br_long_run,
  input  logic                           br_prev_group,
  input  logic                           br_prev_orphan,
  input  logic [2:0]                     br_prev_count,

  output logic                           take_br,
  output logic                           hx_busy,
  output logic [2:0]                     hx_groups_left,
  output logic                           hx_needs_next,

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
  // HX register
  // --------------------------------------------------------------------------

  logic             hx_valid;
  logic [2:0]       done;
  logic [511:0]     data;
  logic [1:0]       seq;
  logic [15:0]      group_mask;
  logic [15:0]      group_tail;
  logic [15:0]      group_last;
  logic [15:0][2:0] group_order;
  logic [2:0]       group_count;
  logic             last_needs_next;
  logic [15:0]      orphan;
  logic [15:0]      nop_unit;
  logic [15:0]      tail_run;
  logic             from_prev;
  logic             continues;
  logic [15:0][4:0] base_shift;
  logic [15:0]      long_run;

  // --------------------------------------------------------------------------
  // Progress of the qf at HX
  // --------------------------------------------------------------------------

  // The open prefix run at the end of this qf is settled by the qf at BR,
  // which also supplies the header of a straddling group. No group of a qf
  // is assigned while its last group waits for the qf behind, so that the
  // slots of one qf stay within three advancing cycles.
  logic       tail_open;
  logic       tail_dropped;
  logic [2:0] total;
  logic       last_blocked;
  logic [2:0] remaining;
  logic       leave_open;
  logic       leave;
  logic [2:0] used_here;
  logic       preassign;
  logic [2:0] br_spare;
  logic [2:0] used_ahead;
  logic [2:0] free_slots;

  assign tail_open = |group_tail;
  assign tail_dropped = tail_open & br_valid & br_prev_orphan;
  assign total = group_count - {2'b00, tail_dropped};
  assign last_blocked = last_needs_next & ~br_valid;
  assign remaining = total - done;
  assign leave_open = hx_valid & ~last_blocked & (remaining <= 3'(S));

  always_comb begin
    if (!hx_valid || last_blocked) begin
      leave = 1'b0;
    end else if (slot_hold) begin
      leave = remaining == 3'd0;
    end else begin
      leave = remaining <= 3'(S);
    end

    if (!hx_valid || slot_hold || last_blocked) begin
      used_here = 3'd0;
    end else if (remaining > 3'(S)) begin
      used_here = 3'(S);
    end else begin
      used_here = remaining;
    end
  end

  // Leftover slots take the first groups of the qf at BR but never its last
  // one, nor the one before an open prefix run that may turn out to be
  // orphans, so that a qf with groups always has a slot in the cycle in which
  // it leaves HX. Selection ignores slot_hold, which only clears the slot
  // valids.
  assign take_br = stage_advance & (~hx_valid | leave);
  assign preassign = br_valid & (~hx_valid | leave_open) & ~(br_last_needs_next & ~ld_valid);
  assign used_ahead = hx_valid ? remaining : 3'd0;
  assign free_slots = 3'(S) - used_ahead;

  always_comb begin
    if (br_group_count == 3'd0) begin
      br_spare = 3'd0;
    end else if ((|br_group_tail) && br_group_count != 3'd1) begin
      br_spare = br_group_count - 3'd2;
    end else begin
      br_spare = br_group_count - 3'd1;
    end
  end

  logic [2:0] preassigned;

  always_comb begin
    if (!preassign || slot_hold || !stage_advance) begin
      preassigned = 3'd0;
    end else if (br_spare > free_slots) begin
      preassigned = free_slots;
    end else begin
      preassigned = br_spare;
    end
  end

  // --------------------------------------------------------------------------
  // Slot selection
  // --------------------------------------------------------------------------

  logic [15:0]      assignable;
  logic [15:0][4:0] shift_here;
  logic [15:0]      long_here;
  logic [4:0]       tail_shift;

  assign tail_shift = (br_prev_count >= 3'd5) ? 5'b10000 : 5'(1 << br_prev_count);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      assignable[i] = group_mask[i] & ~last_blocked & ~(group_tail[i] & tail_dropped);
      shift_here[i] = group_tail[i] ? tail_shift : base_shift[i];
      long_here[i] = group_tail[i] ? (br_prev_count >= 3'd5) : long_run[i];
    end
  end

  // Order matches are made against one-hot targets per slot, so that the
  // arithmetic on the progress counters stays out of the 16 position paths.
  logic [15:0][7:0]   order_here;
  logic [15:0][7:0]   order_ahead;
  logic [S-1:0][7:0]  target_here;
  logic [S-1:0][7:0]  target_ahead;
  logic [S-1:0][15:0] here_select;
  logic [S-1:0][15:0] ahead_select;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      order_here[i] = 8'd1 << group_order[i];
      order_ahead[i] = (br_group_order[i] < br_spare) ? 8'd1 << br_group_order[i] : 8'd0;
    end
    for (int s = 0; s < S; s++) begin
      target_here[s] = 8'd1 << ({1'b0, done} + 4'(s));
      target_ahead[s] = (4'(s) >= {1'b0, used_ahead}) ? 8'd1 << (4'(s) - {1'b0, used_ahead}) : 8'd0;
    end
  end

  always_comb begin
    for (int s = 0; s < S; s++) begin
      for (int i = 0; i < 16; i++) begin
        here_select[s][i] = 1'b0;
        ahead_select[s][i] = 1'b0;
        if (i >= 3 * s) begin
          here_select[s][i] = hx_valid & assignable[i] & ((order_here[i] & target_here[s]) != 8'd0);
        end
        if (i <= 12) begin
          ahead_select[s][i] = preassign & br_group_mask[i] & ((order_ahead[i] & target_ahead[s]) != 8'd0);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot extractors
  // --------------------------------------------------------------------------

  logic [31:0][31:0] window;
  logic [31:0][2:0]  window_base;
  logic [31:0]       window_known;
  logic [31:0]       window_completion;

  assign window = {br_data, data};

  for (genvar q = 0; q < 32; q++) begin : g_window_type
    type_size u_size (
      .kind (window[q][31:24]),
      .base (window_base[q]),
      .data ()
    );
  end

  // The defined Types are looked up by Type[4:0], with one bit for each
  // value of Type[6:5] (3-DW base, 4-DW base, 3-DW with data, 4-DW with
  // data). A Type with bit 7 set is never a defined header.
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [7:0] t;
      logic [3:0] defined;

      t = window[q][31:24];
      case (t[4:0])
        5'b00000: defined = 4'b1110;
        5'b00001: defined = 4'b0011;
        5'b00010: defined = 4'b0101;
        5'b00011: defined = 4'b0001;
        5'b00100: defined = 4'b0101;
        5'b00101: defined = 4'b0101;
        5'b01010: defined = 4'b0101;
        5'b01011: defined = 4'b0101;
        5'b01100: defined = 4'b1100;
        5'b01101: defined = 4'b1100;
        5'b01110: defined = 4'b1100;
        5'b11011: defined = 4'b1100;
        5'b10000: defined = 4'b1010;
        5'b10001: defined = 4'b1010;
        5'b10010: defined = 4'b1010;
        5'b10011: defined = 4'b1010;
        5'b10100: defined = 4'b1010;
        5'b10101: defined = 4'b1010;
        5'b10110: defined = 4'b1010;
        5'b10111: defined = 4'b1010;
        default:  defined = 4'b0000;
      endcase
      window_completion[q] = !t[7] && !t[5] && (t[4:1] == 4'b0101);
      window_known[q] = !t[7] && defined[t[6:5]];
    end
  end

  for (genvar s = 0; s < S; s++) begin : g_slot
    logic [28:0] base_select;
    logic [28:0] prefix_select;
    logic [4:0]  shift;
    logic        long_sel;
    logic [3:0]  position;

    always_comb begin
      base_select = '0;
      prefix_select = '0;
      shift = '0;
      long_sel = 1'b0;
      position = '0;
      for (int i = 0; i < 16; i++) begin
        if (here_select[s][i]) begin
          prefix_select[i] = 1'b1;
          shift = shift | shift_here[i];
          long_sel = long_sel | long_here[i];
          position = position | 4'(i);
        end
        if (ahead_select[s][i]) begin
          prefix_select[16 + i] = 1'b1;
          shift = shift | br_base_shift[i];
          long_sel = long_sel | br_long_run[i];
          position = position | 4'(i);
        end
      end
      for (int q = 0; q < 29; q++) begin
        for (int d = 0; d < 5; d++) begin
          if (q - d >= 0 && q - d < 16) begin
            base_select[q] = base_select[q] | (here_select[s][(q - d) % 16] & shift_here[(q - d) % 16][d]);
          end
          if (q - 16 - d >= 0 && q - 16 - d < 16) begin
            base_select[q] = base_select[q] | (ahead_select[s][(q - 16 - d) % 16] & br_base_shift[(q - 16 - d) % 16][d]);
          end
        end
      end
    end

    slot_extract #(
      .LOW (3 * s)
    ) u_extract (
      .window        (window),
      .window_base   (window_base),
      .window_known  (window_known),
      .window_completion (window_completion),
      .base_select   (base_select),
      .prefix_select (prefix_select),
      .shift         (shift),
      .long_run      (long_sel),
      .header        (hx_slot_header[s]),
      .ohca          (hx_slot_ohca[s]),
      .has_ohca      (hx_slot_has_ohca[s]),
      .prefix        (hx_slot_prefix[s]),
      .has_prefix    (hx_slot_has_prefix[s]),
      .prefix_types  (hx_slot_prefix_types[s]),
      .malformed     (hx_slot_malformed[s]),
      .lookup_id     (hx_slot_lookup_id[s])
    );

    assign hx_slot_valid[s] = ((|here_select[s]) | (|ahead_select[s])) & ~slot_hold;
    assign hx_slot_seq[s] = (|here_select[s]) ? seq : br_seq;
    assign hx_slot_pos[s] = position;
  end

  // --------------------------------------------------------------------------
  // qf results
  // --------------------------------------------------------------------------

  logic [3:0] tail_position;
  logic [3:0] last_position;

  always_comb begin
    tail_position = '0;
    last_position = '0;
    for (int i = 0; i < 16; i++) begin
      if (group_tail[i]) begin
        tail_position = 4'(i);
      end
      if (group_last[i]) begin
        last_position = 4'(i);
      end
    end
  end

  assign hx_qf_valid = leave;
  assign hx_qf_data = data;
  assign hx_qf_seq = seq;
  assign hx_group_start = (group_mask & ~group_tail) | (group_tail & {16{br_prev_group}});
  assign hx_orphan = orphan | (tail_run & {16{br_prev_orphan}});
  assign hx_nop = nop_unit;
  assign hx_tail_from_prev = from_prev;

  always_comb begin
    if (tail_open) begin
      hx_tail_start = br_prev_orphan ? 5'd16 : {1'b0, tail_position};
    end else if (continues) begin
      hx_tail_start = (group_mask == 16'd0) ? 5'd0 : {1'b0, last_position};
    end else begin
      hx_tail_start = 5'd16;
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  assign hx_busy = hx_valid;
  assign hx_needs_next = last_needs_next;

  always_comb begin
    if (take_br) begin
      hx_groups_left = br_valid ? br_group_count - preassigned : 3'd0;
    end else if (stage_advance) begin
      hx_groups_left = remaining - used_here;
    end else begin
      hx_groups_left = hx_valid ? remaining : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hx_valid <= 1'b0;
      done <= '0;
    end else if (take_br) begin
      hx_valid <= br_valid;
      done <= preassigned;
    end else if (stage_advance) begin
      done <= done + used_here;
    end
  end

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (take_br | !rst_n),
    .test_enable (scan_enable),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data <= br_data;
    seq <= br_seq;
    group_mask <= br_group_mask;
    group_tail <= br_group_tail;
    group_last <= br_group_last;
    group_order <= br_group_order;
    group_count <= br_group_count;
    last_needs_next <= br_last_needs_next;
    orphan <= br_orphan;
    nop_unit <= br_nop_unit;
    tail_run <= br_tail_run;
    from_prev <= br_from_prev;
    continues <= br_continues;
    base_shift <= br_base_shift;
    long_run <= br_long_run;
  end

endmodule
