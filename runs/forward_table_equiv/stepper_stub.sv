(* blackbox *)
module stepper (input logic clk, input logic [400:0] inputs, output logic past_clk, output logic [400:0] past_inputs, output logic [3:0] steps);
endmodule
