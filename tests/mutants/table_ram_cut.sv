// ============================================================================
// table_ram_cut.sv : table macro cut out for the bank proofs
// ============================================================================

// Same ports as rtl/qot_table_ram.sv. The read data is a free input of the
// proof's top, shared by the design's and the mutant's bank, and may change
// in any cycle.

module qot_table_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  assign read_data = bank_equiv.table_read_data;

endmodule
