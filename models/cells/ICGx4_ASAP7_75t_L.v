// Simulation model of the kit cell ICGx4_ASAP7_75t_L, for our own simulations only. The tree stage
// puts it in place of the RTL's ICGx1_ASAP7_75t_R (flow/cts.tcl); the function is the same.

module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
