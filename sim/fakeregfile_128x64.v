// ============================================================================
// fakeregfile_128x64.v : behavioural model of the table register file
// ============================================================================

module fakeregfile_128x64 (
  rdata_out,
  wdata_in,
  raddr_in,
  waddr_in,
  wmask_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);

  output [63:0] rdata_out;
  input  [63:0] wdata_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wmask_in;
  input         wen_in;
  input         ren_in;
  input         wclk;
  input         rclk;

  // Edge times and rows are written with blocking assignments, so that the
  // other port sees them within the same time step.
  reg [63:0] memory [0:127];
  reg [63:0] read_value;
  reg        read_clash;
  reg [6:0]  read_row;
  reg [6:0]  write_row;
  realtime   read_time;
  realtime   write_time;
  realtime   clash_time;

  initial begin
    read_clash = 1'b0;
    read_time  = -1.0;
    write_time = -2.0;
    clash_time = -3.0;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // A read of a row that is written on the same edge returns x. This block
  // sees the write when the write block ran first in the time step.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time  = $realtime;
      read_row   = raddr_in;
      read_clash <= (write_time == read_time) && (write_row == raddr_in);
      read_value <= memory[raddr_in];
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  // When the read block ran first in the time step, its data is marked as x
  // here until the next read.
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_row  = waddr_in;
      if ((read_time == write_time) && (read_row == waddr_in))
        clash_time = read_time;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data
  assign rdata_out = (read_clash || (clash_time == read_time)) ? {64{1'bx}} : read_value;

endmodule
