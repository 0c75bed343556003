// ============================================================================
// ICGx1_ASAP7_75t_L.v : clock gate cell model for RTL simulation
// ============================================================================

// Behaviour of the kit's integrated clock gate, for the project's own RTL
// runs only; sign-off supplies its own model of the cell.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
