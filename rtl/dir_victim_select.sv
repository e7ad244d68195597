module dir_victim_select (
  input  logic [7:0] valid,
  input  logic [7:0][6:0] sharer_count,
  input  logic [2:0] pointer,
  output logic [7:0] way_one,
  output logic evict
);

  // lowest invalid way
  logic [7:0] free_one;

  assign free_one = ~valid & (valid + 8'd1);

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
        logic high_first;
        logic first;
        if (HIGH == 7) begin : g_top
          assign high_first = pointer > 3'(LOW);
        end else begin : g_inner
          assign high_first = pointer > 3'(LOW) && pointer <= 3'(HIGH);
        end
        assign first = (i > j) == high_first;
        assign beats[j] = sharer_count[i] < sharer_count[j] || (sharer_count[i] == sharer_count[j] && first);
      end
    end
    assign wins[i] = &beats;
  end

  assign evict = &valid;
  assign way_one = evict ? wins : free_one;

endmodule
