// ============================================================================
// fakeram_256x64.v : behavioural model of the single-port ring memory
// ============================================================================

module fakeram_256x64 (
  rd_out,
  wd_in,
  addr_in,
  we_in,
  ce_in,
  clk
);

  output reg [63:0] rd_out;
  input      [63:0] wd_in;
  input      [7:0]  addr_in;
  input             we_in;
  input             ce_in;
  input             clk;

  reg [63:0] memory [0:255];

  // Write first, else read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
