// ============================================================================
// slot_extract.sv
// Header fields of one slot from a two-qf window
// ============================================================================

module slot_extract #(
  parameter int LOW = 0
) (
  input  logic [31:0][31:0] window,
  input  logic [31:0][2:0]  window_base,
  input  logic [31:0]       window_known,
  input  logic [31:0]       window_completion,
  input  logic [28:0]       base_select,
  input  logic [28:0]       prefix_select,
  input  logic [4:0]        shift,
  input  logic              long_run,
  output logic [127:0]      header,
  output logic [31:0]       ohca,
  output logic              has_ohca,
  output logic [31:0]       prefix,
  output logic              has_prefix,
  output logic [7:0]        prefix_types,
  output logic              malformed,
  output logic [15:0]       lookup_id
);

  // --------------------------------------------------------------------------
  // Window selection
  // --------------------------------------------------------------------------

  // OHC-A follows the header base, so its select is the base select moved by
  // the base size of three to seven DWs.
  logic [31:0]      ohca_select;
  logic [3:0][31:0] pick;
  logic [31:0]      pick_ohca;
  logic [31:0]      first;
  logic [3:1][2:0]  later_type;
  logic             base_dw3;
  logic             known;
  logic             completion;

  always_comb begin
    ohca_select = '0;
    for (int q = LOW; q < 29; q++) begin
      for (int size = 3; size <= 7; size++) begin
        if (q + size < 32) begin
          ohca_select[q + size] = ohca_select[q + size] | (base_select[q] & (window_base[q] == 3'(size)));
        end
      end
    end
  end

  always_comb begin
    pick = '0;
    pick_ohca = '0;
    first = '0;
    later_type = '0;
    base_dw3 = 1'b0;
    known = 1'b0;
    completion = 1'b0;
    for (int q = LOW; q < 29; q++) begin
      for (int t = 0; t < 4; t++) begin
        if (q + t < 32) begin
          pick[t] = pick[t] | (window[q + t] & {32{base_select[q]}});
        end
      end
      base_dw3 = base_dw3 | ((window_base[q] != 3'd3) & base_select[q]);
      known = known | (window_known[q] & base_select[q]);
      completion = completion | (window_completion[q] & base_select[q]);
      first = first | (window[q] & {32{prefix_select[q]}});
      for (int t = 1; t < 4; t++) begin
        if (q + t < 32) begin
          later_type[t] = later_type[t] | (window[q + t][26:24] & {3{prefix_select[q]}});
        end
      end
    end
    for (int q = LOW + 3; q < 32; q++) begin
      pick_ohca = pick_ohca | (window[q] & {32{ohca_select[q]}});
    end
  end

  // --------------------------------------------------------------------------
  // Slot fields
  // --------------------------------------------------------------------------

  // A run of more than four prefixes takes DWs p+4..p+7 as its base, all four
  // of them, with no OHC-A.
  assign malformed = long_run || !known;
  assign has_ohca = !malformed && pick[0][16];
  assign header = {(base_dw3 || long_run) ? pick[3] : 32'd0, pick[2], pick[1], pick[0]};
  assign ohca = has_ohca ? pick_ohca : 32'd0;
  assign lookup_id = completion ? pick[2][31:16] : pick[1][31:16];
  assign has_prefix = !shift[0];
  assign prefix = has_prefix ? first : 32'd0;

  always_comb begin
    prefix_types = '0;
    if (has_prefix) begin
      prefix_types[first[26:24]] = 1'b1;
    end
    for (int t = 1; t < 4; t++) begin
      if ((shift >> (t + 1)) != 5'd0) begin
        prefix_types[later_type[t]] = 1'b1;
      end
    end
  end

endmodule
