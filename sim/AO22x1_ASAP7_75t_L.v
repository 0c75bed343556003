// ============================================================================
// AO22x1_ASAP7_75t_L.v : and-or cell model for RTL simulation
// ============================================================================

// For the project's own RTL runs only; sign-off supplies its own model.
module AO22x1_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
