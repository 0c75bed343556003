// ============================================================================
// qot_ring_ram.sv : snapshot ring memory with gated clock
// ============================================================================

module qot_ring_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // Port clock
  qot_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  // Macro
  fakeram_256x64 sram (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write_enable),
    .ce_in   (enable),
    .clk     (ram_clk)
  );

endmodule
