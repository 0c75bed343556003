// ============================================================================
// qot_reset_sync.sv : two-flop reset synchronizer with test bypass
// ============================================================================

module qot_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_out
);

  logic reset_first;
  logic reset_second;
  logic reset_pin;
  logic test_mode_n;

  // Synchronizer
  always_ff @(posedge clk) begin
    reset_first  <= ~reset_n_in;
    reset_second <= reset_first;
  end

  // Test bypass
  // The pin drives the reset directly in test mode, so that every flop shifts
  // and capture sees the tester's reset. The select is built from kit cells so
  // that synthesis cannot merge the pin into the reset logic of every flop,
  // where a constant test_mode would no longer cut it off.
  INVx1_ASAP7_75t_L u_pin_inverter (
    .A (reset_n_in),
    .Y (reset_pin)
  );

  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_pin),
    .B1 (test_mode_n),
    .B2 (reset_second),
    .Y  (reset_out)
  );

endmodule
