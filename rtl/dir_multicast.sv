module dir_multicast (
  input  logic format,
  input  logic [4:0] count,
  input  logic [23:0] sharers,
  output logic [63:0] mask,
  output logic [6:0] agents
);

  // pointer format
  logic [3:0][63:0] selected;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign selected[slot] = count > 5'(slot) ? 64'd1 << sharers[6*slot +: 6] : 64'd0;
  end

  // coarse format
  logic [63:0] expanded;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign expanded[4*group +: 4] = {4{sharers[group]}};
  end

  assign mask = format ? expanded : selected[0] | selected[1] | selected[2] | selected[3];
  assign agents = format ? {count, 2'b00} : {2'b00, count};

endmodule
