// ============================================================================
// length_decode.sv
// Per-DW unit length, exit offsets and start chains
// ============================================================================

module length_decode (
  input  logic                clk,
  input  logic                scan_enable,
  input  logic                rst_n,
  input  logic                load,
  input  logic [511:0]        data_in,
  input  logic [1:0]          seq_in,
  output logic [511:0]        data,
  output logic [1:0]          seq,
  output logic [7:0][7:0]     chain_low,
  output logic [7:0][10:0]    next_low,
  output logic [7:0][7:0]     chain_high,
  output logic [7:0][10:0]    exit_high,
  output logic [15:0]         prefix,
  output logic [15:0]         nop,
  output logic [15:0]         run_to_nop,
  output logic [15:0]         run_to_header,
  output logic [15:0]         header_crosses
);

  // --------------------------------------------------------------------------
  // Per-position decode
  // --------------------------------------------------------------------------

  logic [15:0]       is_nop;
  logic [15:0]       is_prefix;
  logic [15:0]       is_unsized;
  logic [15:0][2:0]  base_words;
  logic [15:0]       has_payload;
  logic [15:0][2:0]  ohc_count;
  logic [15:0][3:0]  header_span;
  logic [15:0][4:0]  header_end;
  logic [15:0][5:0]  short_length;
  logic [15:0]       long_unit;
  logic [15:0][5:0]  short_end;
  logic [15:0]       leaves_half;
  logic [15:0][2:0]  successor;
  logic [15:0][10:0] unit_length;
  logic [15:0][10:0] unit_end;
  logic [15:0][10:0] unit_exit;

  for (genvar i = 0; i < 16; i++) begin : g_type
    type_size u_size (
      .kind (data_in[32*i+24 +: 8]),
      .base (base_words[i]),
      .data (has_payload[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0]  t;
      logic [4:0]  ohc;
      logic [2:0]  trailer_size;
      logic [2:0]  trailer;
      logic [2:0]  ohc_words_high;
      logic [9:0]  length_field;
      logic [10:0] payload;

      t = data_in[32*i+24 +: 8];
      ohc = data_in[32*i+16 +: 5];
      trailer_size = data_in[32*i+13 +: 3];
      length_field = data_in[32*i +: 10];

      // Local prefixes never reach the engine, and are taken as 3-DW units
      // whose other fields are ignored.
      is_nop[i] = (t == 8'h00);
      is_prefix[i] = (t[7:3] == 5'b10010);
      is_unsized[i] = (t[7:4] == 4'b1000);

      // Trailer words
      case (trailer_size)
        3'b000:  trailer = 3'd0;
        3'b001:  trailer = 3'd1;
        3'b010:  trailer = 3'd1;
        3'b011:  trailer = 3'd2;
        3'b100:  trailer = 3'd2;
        3'b101:  trailer = 3'd3;
        3'b110:  trailer = 3'd4;
        default: trailer = 3'd5;
      endcase

      // OHC words
      case (ohc[4:3])
        2'd0:    ohc_words_high = 3'd0;
        2'd1:    ohc_words_high = 3'd1;
        2'd2:    ohc_words_high = 3'd2;
        default: ohc_words_high = 3'd4;
      endcase
      ohc_count[i] = ohc_words_high + {2'b00, ohc[0]} + {2'b00, ohc[1]} + {2'b00, ohc[2]};

      // Header span and end, as if a header started here
      if (is_unsized[i]) begin
        header_span[i] = 4'd3;
      end else begin
        header_span[i] = {1'b0, base_words[i]} + {1'b0, ohc_count[i]};
      end
      header_end[i] = 5'(i) + {1'b0, header_span[i]};

      // Short length for the successor chain
      if (is_nop[i] || is_prefix[i]) begin
        short_length[i] = 6'd1;
        long_unit[i] = 1'b0;
      end else if (is_unsized[i]) begin
        short_length[i] = 6'd3;
        long_unit[i] = 1'b0;
      end else begin
        short_length[i] = 6'(base_words[i]) + 6'(ohc[0]) + 6'(ohc[1]) + 6'(ohc[2]) + 6'(ohc_words_high)
                        + 6'(trailer) + (has_payload[i] ? 6'(length_field[3:0]) : 6'd0);
        long_unit[i] = has_payload[i] && ((length_field[9:4] != 6'd0) || (length_field[3:0] == 4'd0));
      end
      short_end[i] = 6'(i) + short_length[i];
      leaves_half[i] = long_unit[i] || (short_end[i] >= 6'((i / 8) * 8 + 8));
      successor[i] = leaves_half[i] ? 3'(i % 8) : short_end[i][2:0];

      // Full unit length
      payload = (length_field == 10'd0) ? 11'd1024 : {1'b0, length_field};
      if (is_nop[i] || is_prefix[i]) begin
        unit_length[i] = 11'd1;
      end else if (is_unsized[i]) begin
        unit_length[i] = 11'd3;
      end else begin
        unit_length[i] = {7'd0, header_span[i]} + {8'd0, trailer};
        if (has_payload[i]) begin
          unit_length[i] = unit_length[i] + payload;
        end
      end
      unit_end[i] = 11'(i) + unit_length[i];
      unit_exit[i] = unit_end[i] - 11'd16;
    end
  end

  // --------------------------------------------------------------------------
  // Unit chains within each half
  // --------------------------------------------------------------------------

  // Each half of the qf is resolved on its own for every entry DW, which
  // needs three doubling rounds of eight entries instead of four of sixteen.
  // BR joins the halves. A unit that leaves its half points to itself, so
  // every round is a plain lookup and the chain stops at the last unit. The
  // low half gives the DW where its last unit ends, the high half the count
  // carried out of the qf.
  logic [1:0][7:0][7:0]  chain_half;
  logic [1:0][7:0][10:0] end_half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [7:0][2:0] jump1;
      logic [7:0][2:0] jump2;
      logic [7:0][7:0] chain1;
      logic [7:0][7:0] chain2;
      logic [7:0][7:0] chain3;

      for (int i = 0; i < 8; i++) begin
        chain1[i] = (8'd1 << i) | (8'd1 << successor[8*h+i]);
        jump1[i] = 3'(i);
        for (int j = i; j < 8; j++) begin
          if (successor[8*h+i] == 3'(j)) begin
            jump1[i] = successor[8*h+j];
          end
        end
      end

      for (int i = 0; i < 8; i++) begin
        chain2[i] = chain1[i];
        jump2[i] = 3'(i);
        for (int j = i; j < 8; j++) begin
          if (jump1[i] == 3'(j)) begin
            chain2[i] = chain2[i] | chain1[j];
            jump2[i] = jump1[j];
          end
        end
      end

      for (int i = 0; i < 8; i++) begin
        chain3[i] = chain2[i];
        for (int j = i; j < 8; j++) begin
          if (jump2[i] == 3'(j)) begin
            chain3[i] = chain3[i] | chain2[j];
          end
        end
      end

      for (int i = 0; i < 8; i++) begin
        chain_half[h][i] = chain3[i];
        end_half[h][i] = '0;
        for (int j = i; j < 8; j++) begin
          if (chain3[i][j] && leaves_half[8*h+j]) begin
            end_half[h][i] = end_half[h][i] | ((h == 0) ? unit_end[8*h+j] : unit_exit[8*h+j]);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prefix runs
  // --------------------------------------------------------------------------

  logic [15:0] ends_nop;
  logic [15:0] ends_header;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic found;

      found = 1'b0;
      ends_nop[i] = 1'b0;
      ends_header[i] = 1'b0;
      for (int j = i; j < 16; j++) begin
        if (!found && !is_prefix[j]) begin
          ends_nop[i] = is_nop[j];
          ends_header[i] = !is_nop[j];
          found = 1'b1;
        end
      end
    end
  end

  logic [15:0] crosses_here;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crosses_here[i] = header_end[i] > 5'd16;
    end
  end

  // --------------------------------------------------------------------------
  // LD register
  // --------------------------------------------------------------------------

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_enable),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data <= data_in;
    seq <= seq_in;
    chain_low <= chain_half[0];
    next_low <= end_half[0];
    chain_high <= chain_half[1];
    exit_high <= end_half[1];
    prefix <= is_prefix;
    nop <= is_nop;
    run_to_nop <= ends_nop;
    run_to_header <= ends_header;
    header_crosses <= crosses_here;
  end

endmodule
