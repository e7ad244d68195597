module dir_round_robin (
  input  logic clk,
  input  logic reset_n,
  input  logic [7:0] request,
  input  logic advance,
  output logic any,
  output logic [7:0] grant,
  output logic [2:0] grant_index
);

  // requesters after the last winner come first
  logic [7:0] after_winner_q;
  logic [7:0] upper;
  logic [7:0] upper_first;
  logic [7:0] lower_first;
  logic [7:0] following;

  assign upper = request & after_winner_q;
  assign upper_first = upper & (~upper + 8'd1);
  assign lower_first = request & (~request + 8'd1);
  assign grant = (upper != 8'd0) ? upper_first : lower_first;
  assign any = request != 8'd0;

  always_comb begin
    grant_index = 3'd0;
    for (int index = 0; index < 8; index++) begin
      if (grant[index]) begin
        grant_index = grant_index | 3'(index);
      end
    end
  end

  always_comb begin
    following = 8'd0;
    for (int index = 1; index < 8; index++) begin
      following[index] = following[index-1] | grant[index-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_winner_q <= 8'hff;
    end else if (advance && any) begin
      after_winner_q <= following;
    end
  end

endmodule
