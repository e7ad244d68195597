module dir_ecc_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic corrected,
  output logic uncorrectable
);

  // syndrome and overall parity
  logic [5:0] syndrome;
  logic parity;

  assign syndrome[0] = ^(code & 64'hAAAA_AAAA_AAAA_AAAA);
  assign syndrome[1] = ^(code & 64'hCCCC_CCCC_CCCC_CCCC);
  assign syndrome[2] = ^(code & 64'hF0F0_F0F0_F0F0_F0F0);
  assign syndrome[3] = ^(code & 64'hFF00_FF00_FF00_FF00);
  assign syndrome[4] = ^(code & 64'hFFFF_0000_FFFF_0000);
  assign syndrome[5] = ^(code & 64'hFFFF_FFFF_0000_0000);
  assign parity = ^code;

  // odd parity is a single error at the syndrome's position (0 for the parity bit)
  assign corrected = parity;
  assign uncorrectable = !parity && syndrome != 6'd0;

  // correction of data positions
  for (genvar position = 3; position < 64; position++) begin : g_position
    localparam int LOG2 = position >= 32 ? 5 : position >= 16 ? 4 : position >= 8 ? 3 : position >= 4 ? 2 : 1;
    if ((position & (position - 1)) != 0) begin : g_data
      assign data[position - 2 - LOG2] = code[position] ^ (parity && syndrome == 6'(position));
    end
  end

endmodule
