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

  // Synchronizer
  always_ff @(posedge clk) begin
    reset_first  <= ~reset_n_in;
    reset_second <= reset_first;
  end

  // The pin drives the reset directly in test mode, so that every flop
  // shifts and capture sees the tester's reset.
  assign reset_out = test_mode ? ~reset_n_in : reset_second;

endmodule
