// codeword layout: bit 0 overall parity, bits 1, 2, 4, 8, 16 and 32 hamming
// checks, data bits 0 to 56 in ascending order at the other positions (3, 5,
// 6, 7, 9 and on), so a single error's syndrome is its bit position
module dir_ecc_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // data positions
  logic [63:0] placed;

  for (genvar position = 0; position < 64; position++) begin : g_position
    localparam int LOG2 = position >= 32 ? 5 : position >= 16 ? 4 : position >= 8 ? 3 : position >= 4 ? 2 : 1;
    if (position >= 3 && (position & (position - 1)) != 0) begin : g_data
      assign placed[position] = data[position - 2 - LOG2];
    end else begin : g_check
      assign placed[position] = 1'b0;
    end
  end

  // check bits
  // the overall parity is taken from the data alone: a data bit enters it when
  // its position has an even number of ones, which keeps the tree one level deep
  always_comb begin
    code = placed;
    code[1] = ^(placed & 64'hAAAA_AAAA_AAAA_AAAA);
    code[2] = ^(placed & 64'hCCCC_CCCC_CCCC_CCCC);
    code[4] = ^(placed & 64'hF0F0_F0F0_F0F0_F0F0);
    code[8] = ^(placed & 64'hFF00_FF00_FF00_FF00);
    code[16] = ^(placed & 64'hFFFF_0000_FFFF_0000);
    code[32] = ^(placed & 64'hFFFF_FFFF_0000_0000);
    code[0] = ^(placed & 64'h9669_6996_6996_9668);
  end

endmodule
