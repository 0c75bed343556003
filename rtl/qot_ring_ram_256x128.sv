// ============================================================================
// qot_ring_ram_256x128.sv : two-word snapshot ring memory with gated clock
// ============================================================================

module qot_ring_ram #(
  parameter int ROW_WORDS = 2
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro holds two words a row. Any other geometry gives a count of 0,
  // and a replication of count 0 outside a concatenation stops elaboration.
  localparam int   GEOMETRY_CHECK_COUNT = (ROW_WORDS == 2) ? 1 : 0;
  localparam logic GEOMETRY_CHECK       = {GEOMETRY_CHECK_COUNT{1'b1}};

  logic ram_clk;

  // Port clock
  qot_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  // Macro
  fakeram_256x128 sram (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write_enable),
    .ce_in   (enable),
    .clk     (ram_clk)
  );

endmodule
