// ============================================================================
// fakeram_256x128.v : behavioural model of the two-word ring memory
// ============================================================================

module fakeram_256x128 (
  rd_out,
  wd_in,
  addr_in,
  we_in,
  ce_in,
  clk
);

  output reg [127:0] rd_out;
  input      [127:0] wd_in;
  input      [7:0]   addr_in;
  input              we_in;
  input              ce_in;
  input              clk;

  reg [127:0] memory [0:255];

  // A write also reads out the row's old content, as the kit's model does, so
  // read data is not held across a write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
