// ============================================================================
// qot.sv : per-flow queue occupancy tracker, top level
// ============================================================================

module qot
  import qot_pkg::*;
#(
  parameter int LIST_DEPTH = 24
)
`include "qot_top.svh"
endmodule
