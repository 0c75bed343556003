// ============================================================================
// qot_table_ram.sv : table bank register file with gated clocks
// ============================================================================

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

  logic read_clk;
  logic write_clk;

  // ------------------------------------------------------------------------
  // Port clocks
  // ------------------------------------------------------------------------
  qot_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  qot_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  // ------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------
  fakeregfile_128x64 sram (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
