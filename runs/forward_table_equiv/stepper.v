module stepper (input clk, input [400:0] inputs, output reg past_clk, output reg [400:0] past_inputs, output reg [3:0] steps);
  initial begin past_clk = 0; past_inputs = 0; steps = 0; end
  always @($global_clock) begin
    past_clk <= clk;
    past_inputs <= inputs;
    if (steps != 4'hf) steps <= steps + 1;
  end
endmodule
