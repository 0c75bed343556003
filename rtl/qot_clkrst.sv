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

  // Register reset start
  always_ff @(posedge clk) begin
    axi_reset_held <= axi_reset_sync;
  end

  // The toggle has no reset. It is forced low in the first cycle of a
  // register reset, which can only delay the next register clock edge. The
  // toggle sits on the true arm so that an unknown start in simulation takes
  // the forced value.
  always_ff @(posedge clk) begin
    if (!axi_reset_sync || axi_reset_held) begin
      axi_toggle <= ~axi_toggle;
    end else begin
      axi_toggle <= 1'b0;
    end
  end

  qot_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_toggle),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = axi_toggle;

  // Register reset stretch, over two register clock edges after release
  always_ff @(posedge clk) begin
    if (axi_reset_sync) begin
      axi_reset_edges <= 2'd2;
    end else if (axi_toggle && axi_reset_edges != 2'd0) begin
      axi_reset_edges <= axi_reset_edges - 2'd1;
    end
  end

  assign axi_reset = axi_reset_sync | (axi_reset_edges != 2'd0);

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
