module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
