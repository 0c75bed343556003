// ============================================================================
// INVx1_ASAP7_75t_L.v : inverter cell model for RTL simulation
// ============================================================================

// For the project's own RTL runs only; sign-off supplies its own model.
module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
