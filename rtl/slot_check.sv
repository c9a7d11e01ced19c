// ============================================================================
// slot_check.sv
// Header slot table lookup and policy checks
// ============================================================================

module slot_check (
  input  logic         clk,
  input  logic         clk_ta,
  input  logic         clk_td,
  input  logic         clk_ck,
  input  logic         clk_km,
  input  logic         rst_core_n,
  input  logic         scan_enable,
  input  logic         stage_advance,
  input  logic         insert_write,
  input  logic [6:0]   insert_index,
  input  logic [63:0]  write_data,
  input  logic         hx_valid,
  input  logic [1:0]   hx_seq,
  input  logic [3:0]   hx_pos,
  input  logic [15:0]  hx_lookup_id,
  input  logic [127:0] hx_header,
  input  logic [31:0]  hx_ohca,
  input  logic         hx_has_ohca,
  input  logic [31:0]  hx_prefix,
  input  logic         hx_has_prefix,
  input  logic [7:0]   hx_prefix_types,
  input  logic         hx_malformed,
  input  logic         ck_qf_valid,
  input  logic [1:0]   ck_qf_seq,
  output logic [1:0]   verdict_seq,
  output logic         verdict_current,
  output logic         verdict_drop,
  output logic [15:0]  verdict_pos_mask,
  output logic [3:0]   verdict_reason,
  output logic [127:0] verdict_header,
  output logic [31:0]  verdict_ohca,
  output logic [31:0]  verdict_prefix,
  output logic         verdict_has_ohca,
  output logic         verdict_has_prefix,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // TA: index at the replica pins
  // --------------------------------------------------------------------------

  // The slot results arrive late in the cycle, so TA only registers them.
  // A write is placed only when every slot is empty, so each slot can pick
  // its address by its own valid bit.
  logic         ta_valid;
  logic         ta_we;
  logic [6:0]   ta_addr;
  logic [1:0]   ta_seq;
  logic [3:0]   ta_pos;
  logic [8:0]   ta_id_high;
  logic [127:0] ta_header;
  logic [31:0]  ta_ohca;
  logic         ta_has_ohca;
  logic [31:0]  ta_prefix;
  logic         ta_has_prefix;
  logic [7:0]   ta_prefix_types;
  logic         ta_malformed;

  always_ff @(posedge clk_ta) begin
    if (!rst_core_n) begin
      ta_valid <= 1'b0;
      ta_we    <= 1'b0;
    end else begin
      ta_valid <= hx_valid;
      ta_we    <= insert_write;
    end
  end

  always_ff @(posedge clk_ta) begin
    ta_addr         <= hx_valid ? hx_lookup_id[6:0] : insert_index;
    ta_seq          <= hx_seq;
    ta_pos          <= hx_pos;
    ta_id_high      <= hx_lookup_id[15:7];
    ta_header       <= hx_header;
    ta_ohca         <= hx_ohca;
    ta_has_ohca     <= hx_has_ohca;
    ta_prefix       <= hx_prefix;
    ta_has_prefix   <= hx_has_prefix;
    ta_prefix_types <= hx_prefix_types;
    ta_malformed    <= hx_malformed;
  end

  // --------------------------------------------------------------------------
  // Replica
  // --------------------------------------------------------------------------

  // The replica is enabled only in advancing cycles, so a stalled TD keeps
  // the read data of the header it holds.
  logic        replica_ce;
  logic [63:0] replica_rdata;

  assign replica_ce = stage_advance & (ta_valid | ta_we);

  sram_128x64 u_replica (
    .clk         (clk),
    .scan_enable (scan_enable),
    .ce          (replica_ce),
    .we          (ta_we),
    .addr        (ta_addr),
    .wdata       (write_data),
    .rdata       (replica_rdata)
  );

  // --------------------------------------------------------------------------
  // Type decode
  // --------------------------------------------------------------------------

  // Memory requests are looked up by Type[4:0], with one bit for each value
  // of Type[6:5], as the defined Types are in header extraction.
  logic [7:0] ta_type;
  logic [3:0] memory_forms;
  logic       type_memory;
  logic       type_base4;
  logic [1:0] ta_at;

  assign ta_type = ta_header[31:24];

  always_comb begin
    case (ta_type[4:0])
      5'b00000: memory_forms = 4'b1110;
      5'b00001: memory_forms = 4'b0011;
      5'b00011: memory_forms = 4'b0001;
      5'b01100: memory_forms = 4'b1100;
      5'b01101: memory_forms = 4'b1100;
      5'b01110: memory_forms = 4'b1100;
      5'b11011: memory_forms = 4'b1100;
      default:  memory_forms = 4'b0000;
    endcase
  end

  assign type_memory = ~ta_type[7] & memory_forms[ta_type[6:5]];
  assign type_base4  = ~ta_type[7] & ta_type[5];
  assign ta_at       = type_base4 ? ta_header[97:96] : ta_header[65:64];

  // --------------------------------------------------------------------------
  // TD: header fields decoded while the replica is read
  // --------------------------------------------------------------------------

  logic         td_valid;
  logic [1:0]   td_seq;
  logic [3:0]   td_pos;
  logic [8:0]   td_id_high;
  logic [127:0] td_header;
  logic [31:0]  td_ohca;
  logic         td_has_ohca;
  logic [31:0]  td_prefix;
  logic         td_has_prefix;
  logic [7:0]   td_prefix_types;
  logic         td_malformed;
  logic         td_memory;
  logic         td_at_set;
  logic         td_pasid_valid;

  always_ff @(posedge clk_td) begin
    if (!rst_core_n) begin
      td_valid <= 1'b0;
    end else begin
      td_valid <= ta_valid;
    end
  end

  always_ff @(posedge clk_td) begin
    td_seq          <= ta_seq;
    td_pos          <= ta_pos;
    td_id_high      <= ta_id_high;
    td_header       <= ta_header;
    td_ohca         <= ta_has_ohca ? ta_ohca : 32'd0;
    td_has_ohca     <= ta_has_ohca;
    td_prefix       <= ta_has_prefix ? ta_prefix : 32'd0;
    td_has_prefix   <= ta_has_prefix;
    td_prefix_types <= ta_prefix_types;
    td_malformed    <= ta_malformed;
    td_memory       <= type_memory;
    td_at_set       <= ta_at != 2'd0;
    td_pasid_valid  <= ta_has_ohca & ta_ohca[20];
  end

  // --------------------------------------------------------------------------
  // CK: read data register and checks
  // --------------------------------------------------------------------------

  logic         ck_valid;
  logic [1:0]   ck_seq;
  logic [3:0]   ck_pos;
  logic [8:0]   ck_id_high;
  logic [127:0] ck_header;
  logic [31:0]  ck_ohca;
  logic         ck_has_ohca;
  logic [31:0]  ck_prefix;
  logic         ck_has_prefix;
  logic [7:0]   ck_prefix_types;
  logic         ck_malformed;
  logic         ck_memory;
  logic         ck_at_set;
  logic         ck_pasid_valid;

  always_ff @(posedge clk_ck) begin
    if (!rst_core_n) begin
      ck_valid <= 1'b0;
    end else begin
      ck_valid <= td_valid;
    end
  end

  always_ff @(posedge clk_ck) begin
    ck_seq          <= td_seq;
    ck_pos          <= td_pos;
    ck_id_high      <= td_id_high;
    ck_header       <= td_header;
    ck_ohca         <= td_ohca;
    ck_has_ohca     <= td_has_ohca;
    ck_prefix       <= td_prefix;
    ck_has_prefix   <= td_has_prefix;
    ck_prefix_types <= td_prefix_types;
    ck_malformed    <= td_malformed;
    ck_memory       <= td_memory;
    ck_at_set       <= td_at_set;
    ck_pasid_valid  <= td_pasid_valid;
  end

  // Read data register, holding only the fields that the checks use
  logic        entry_valid;
  logic        entry_source_check;
  logic        entry_translation_block;
  logic [7:0]  entry_segment;
  logic [7:0]  entry_mask;
  logic [19:0] entry_pasid_base;
  logic [4:0]  entry_pasid_size;
  logic        entry_pasid_required;
  logic        entry_priv_allowed;
  logic        entry_exec_allowed;
  logic [7:0]  entry_prefix_allowed;
  logic        entry_rid7_tag;

  always_ff @(posedge clk_ck) begin
    entry_valid             <= replica_rdata[0];
    entry_source_check      <= replica_rdata[1];
    entry_translation_block <= replica_rdata[2];
    entry_segment           <= replica_rdata[15:8];
    entry_mask              <= replica_rdata[23:16];
    entry_pasid_base        <= replica_rdata[43:24];
    entry_pasid_size        <= replica_rdata[48:44];
    entry_pasid_required    <= replica_rdata[49];
    entry_priv_allowed      <= replica_rdata[50];
    entry_exec_allowed      <= replica_rdata[51];
    entry_prefix_allowed    <= replica_rdata[59:52];
    entry_rid7_tag          <= replica_rdata[60];
  end

  // PASID window mask, set from bit pasid_size upward
  logic [19:0] window_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      window_mask[bit_index] = 5'(bit_index) >= entry_pasid_size;
    end
  end

  // Checks in priority order
  logic       fail_malformed;
  logic       fail_entry;
  logic       fail_segment;
  logic       fail_translation;
  logic       fail_pasid_missing;
  logic       fail_pasid_window;
  logic       fail_privilege;
  logic       fail_execute;
  logic       fail_prefix;
  logic [3:0] reason;

  assign fail_malformed     = ck_malformed;
  assign fail_entry         = ~entry_valid | (entry_rid7_tag != ck_id_high[0]);
  assign fail_segment       = entry_source_check & (|((ck_id_high[8:1] ^ entry_segment) & entry_mask));
  assign fail_translation   = ck_memory & entry_translation_block & ck_at_set;
  assign fail_pasid_missing = ck_memory & entry_pasid_required & ~ck_pasid_valid;
  assign fail_pasid_window  = ck_memory & ck_pasid_valid & (|((ck_ohca[19:0] ^ entry_pasid_base) & window_mask));
  assign fail_privilege     = ck_memory & ck_pasid_valid & ck_ohca[21] & ~entry_priv_allowed;
  assign fail_execute       = ck_memory & ck_pasid_valid & ck_ohca[22] & ~entry_exec_allowed;
  assign fail_prefix        = |(ck_prefix_types & ~entry_prefix_allowed);

  always_comb begin
    if (fail_malformed) begin
      reason = 4'd1;
    end else if (fail_entry) begin
      reason = 4'd2;
    end else if (fail_segment) begin
      reason = 4'd3;
    end else if (fail_translation) begin
      reason = 4'd4;
    end else if (fail_pasid_missing) begin
      reason = 4'd5;
    end else if (fail_pasid_window) begin
      reason = 4'd6;
    end else if (fail_privilege) begin
      reason = 4'd7;
    end else if (fail_execute) begin
      reason = 4'd8;
    end else if (fail_prefix) begin
      reason = 4'd9;
    end else begin
      reason = 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict register
  // --------------------------------------------------------------------------

  // The match against the quarter-flit entering KM and the position decode
  // are done here, one cycle ahead, to keep the keep mask cycle short.
  logic verdict_valid;

  always_ff @(posedge clk_km) begin
    if (!rst_core_n) begin
      verdict_valid   <= 1'b0;
      verdict_current <= 1'b0;
      verdict_drop    <= 1'b0;
    end else begin
      verdict_valid   <= ck_valid;
      verdict_current <= ck_valid & ck_qf_valid & (ck_seq == ck_qf_seq);
      verdict_drop    <= ck_valid & (reason != 4'd0);
    end
  end

  always_ff @(posedge clk_km) begin
    verdict_seq        <= ck_seq;
    verdict_pos_mask   <= 16'd1 << ck_pos;
    verdict_reason     <= reason;
    verdict_header     <= ck_header;
    verdict_ohca       <= ck_ohca;
    verdict_prefix     <= ck_prefix;
    verdict_has_ohca   <= ck_has_ohca;
    verdict_has_prefix <= ck_has_prefix;
  end

  assign busy = ta_valid | ta_we | td_valid | ck_valid | verdict_valid;

endmodule
