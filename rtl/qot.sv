// ============================================================================
// qot.sv : per-flow queue occupancy tracker, top level
// ============================================================================

module qot
  import qot_pkg::*;
#(
  parameter int          LIST_DEPTH = 24,
  parameter int          ROW_WORDS  = 1,
  parameter logic [31:0] ID         = 32'h514F_5402
)
`include "qot_top.svh"
endmodule
