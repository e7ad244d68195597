module dir_victim_select (
  input  logic [7:0] valid,
  input  logic [7:0][6:0] sharer_count,
  input  logic [2:0] pointer,
  output logic [2:0] way,
  output logic evict
);

  // lowest invalid way
  logic [2:0] free_way;

  always_comb begin
    free_way = 3'd0;
    for (int candidate = 7; candidate >= 0; candidate--) begin
      if (!valid[candidate]) begin
        free_way = 3'(candidate);
      end
    end
  end

  // pairwise compare matrix
  // way i beats way j on a smaller count, or on an equal count when i comes
  // first counting upward from the pointer, so exactly one way beats all others
  logic [7:0] wins;

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [7:0] beats;
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (i == j) begin : g_self
        assign beats[j] = 1'b1;
      end else begin : g_other
        // pointer values after the lower way and up to the higher one put the higher way first
        localparam int LOW = i < j ? i : j;
        localparam int HIGH = i < j ? j : i;
        localparam logic [7:0] HIGH_FIRST = 8'((16'd1 << (HIGH + 1)) - (16'd1 << (LOW + 1)));
        logic first;
        assign first = (i > j) == HIGH_FIRST[pointer];
        assign beats[j] = sharer_count[i] < sharer_count[j] || (sharer_count[i] == sharer_count[j] && first);
      end
    end
    assign wins[i] = &beats;
  end

  // winner encode
  logic [2:0] victim_way;

  always_comb begin
    victim_way = 3'd0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (wins[candidate]) begin
        victim_way |= 3'(candidate);
      end
    end
  end

  assign evict = &valid;
  assign way = evict ? victim_way : free_way;

endmodule
