// ============================================================================
// type_size.sv
// Header base size and data of a Type
// ============================================================================

module type_size (
  input  logic [7:0] kind,
  output logic [2:0] base,
  output logic       data
);

  // Defined Types and most reserved ones with bit 7 clear follow Type[5] and
  // Type[6]. The reserved values below, and every value with bit 7 set, take
  // the sizes of the base specification's Type encodings instead.
  always_comb begin
    base = kind[5] ? 3'd4 : 3'd3;
    data = kind[6];
    casez (kind)
      8'b0000_011?:                            {base, data} = {3'd4, 1'b1};
      8'b0001_00??, 8'b0001_010?:              {base, data} = {3'd5, 1'b1};
      8'b0001_011?, 8'b0001_101?:              {base, data} = {3'd7, 1'b1};
      8'b0001_100?:                            {base, data} = {3'd7, 1'b0};
      8'b0001_111?:                            {base, data} = {3'd6, 1'b0};
      8'b001?_111?:                            {base, data} = {3'd5, 1'b0};
      8'b0100_00?1, 8'b0101_00??, 8'b0101_010?: {base, data} = {3'd6, 1'b1};
      8'b0100_1111:                            {base, data} = {3'd4, 1'b0};
      8'b0101_011?:                            {base, data} = {3'd7, 1'b1};
      8'b0101_1010, 8'b0101_110?:              {base, data} = {3'd4, 1'b1};
      8'b0101_111?:                            {base, data} = {3'd5, 1'b1};
      8'b1001_10??, 8'b1010_100?, 8'b1010_111?: {base, data} = {3'd6, 1'b0};
      8'b1001_11??, 8'b1010_101?:              {base, data} = {3'd7, 1'b0};
      8'b1010_0???, 8'b1010_110?:              {base, data} = {3'd5, 1'b0};
      8'b1011_????, 8'b1100_101?, 8'b1111_001?: {base, data} = {3'd5, 1'b1};
      8'b1100_0???, 8'b1110_001?:              {base, data} = {3'd6, 1'b0};
      8'b1100_100?, 8'b1110_1???:              {base, data} = {3'd7, 1'b0};
      8'b1100_110?, 8'b1101_????, 8'b1110_011?, 8'b1111_010?: {base, data} = {3'd6, 1'b1};
      8'b1100_111?, 8'b1111_011?, 8'b1111_1???: {base, data} = {3'd7, 1'b1};
      8'b1110_000?:                            {base, data} = {3'd4, 1'b0};
      8'b1110_010?, 8'b1111_000?:              {base, data} = {3'd4, 1'b1};
      default: ;
    endcase
  end

endmodule
