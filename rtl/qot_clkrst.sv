// ============================================================================
// qot_clkrst.sv : reset synchronizers, register clock divider, time stamp
// ============================================================================

module qot_clkrst
  import qot_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s_axi_aresetn,
  input  logic               test_mode,
  input  logic               stamp_enable,
  output logic               core_reset,
  output logic               axi_reset,
  output logic               axi_clk,
  output logic               axi_phase,
  output logic [STAMP_W-1:0] stamp
);

  logic       axi_reset_sync;
  logic       axi_reset_held;
  logic       core_reset_held;
  logic       phase_load;
  logic       axi_toggle;
  logic [1:0] axi_reset_edges;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  qot_reset_sync u_core_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  qot_reset_sync u_axi_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_n_in (s_axi_aresetn),
    .reset_out  (axi_reset_sync)
  );

  // --------------------------------------------------------------------------
  // Register clock divider
  // --------------------------------------------------------------------------

  // Each synchronized reset one cycle late, to find the first cycle after it
  // falls
  always_ff @(posedge clk) begin
    core_reset_held <= core_reset;
    axi_reset_held  <= axi_reset_sync;
  end

  // The toggle has no reset and runs through both resets. It loads 0 at the
  // end of the first cycle after either synchronized reset falls, which can
  // only delay the next register clock edge, never advance one. Held from
  // power-up, either reset then gives the toggle a known phase.
  assign phase_load = (core_reset_held && !core_reset) ||
                      (axi_reset_held && !axi_reset_sync);

  always_ff @(posedge clk) begin
    if (phase_load) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= ~axi_toggle;
    end
  end

  qot_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_toggle),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = axi_toggle;

  // Register reset stretch, over two register clock edges after the phase
  // load. A shift register rather than a count, so that any start state
  // empties in two register clock edges.
  always_ff @(posedge clk) begin
    if (axi_reset_sync || axi_reset_held) begin
      axi_reset_edges <= 2'b11;
    end else if (axi_toggle) begin
      axi_reset_edges <= {axi_reset_edges[0], 1'b0};
    end
  end

  assign axi_reset = axi_reset_sync | axi_reset_edges[1];

  // --------------------------------------------------------------------------
  // Time stamp
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stamp <= '0;
    end else if (stamp_enable) begin
      stamp <= stamp + 1'b1;
    end
  end

endmodule
