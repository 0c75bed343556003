// ============================================================================
// qot32.sv : 32-entry derivative of the tracker, top level
// ============================================================================

module qot32
  import qot_pkg::*;
#(
  parameter int          LIST_DEPTH = 32,
  parameter int          ROW_WORDS  = 2,
  parameter logic [31:0] ID         = 32'h5133_3201
)
`include "qot_top.svh"
endmodule
