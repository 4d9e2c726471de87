// Behavioural model of the kit's integrated clock gate, for RTL simulation.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  /* verilator lint_on LATCH */

  // GCLK is a continuous assignment of CLK, so flops on it sample at the same
  // time step as flops on CLK and read the same values.
  assign GCLK = CLK & enable_latched;

endmodule
