// ============================================================================
// axi_reset_pin_tb.sv : register reset from its pin in test mode
// ============================================================================

`timescale 1ns/1ps

// Block under test, qot unless the simulation names another
`ifndef QOT_TOP
  `define QOT_TOP qot
`endif

module axi_reset_pin_tb;

  // ==========================================================================
  // Settings and clock
  // ==========================================================================
  localparam real PERIOD_NS   = 1.1765;
  localparam int  PIN_CYCLES  = 6;
  localparam int  AXI_LIMIT   = 32;
  localparam int  CYCLE_LIMIT = 2000;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] THRESHOLD  = 12'h100;

  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Design, in capture: test_mode high, scan_en low
  // ==========================================================================
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        enq_ready;
  logic        deq_ready;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_phase;
  logic        tlm_valid;
  logic        tlm_last;
  logic [63:0] tlm_data;
  logic        irq;
  logic [15:0] scan_out;

  `QOT_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .enq_valid     (1'b0),
    .enq_ready     (enq_ready),
    .enq_flow      (32'd0),
    .enq_queue     (5'd0),
    .enq_len       (14'd0),
    .deq_valid     (1'b0),
    .deq_ready     (deq_ready),
    .deq_flow      (32'd0),
    .deq_queue     (5'd0),
    .deq_len       (14'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .tlm_valid     (tlm_valid),
    .tlm_ready     (1'b1),
    .tlm_last      (tlm_last),
    .tlm_data      (tlm_data),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b1),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failures and watchdog
  // ==========================================================================
  int    errors;
  int    cycle;
  string step;

  function automatic void fail(string message);
    errors++;
    $error("axi-reset-pin: %s: %s", step, message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT)
      $fatal(1, "axi-reset-pin: no end within %0d cycles, at %s", CYCLE_LIMIT, step);
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  // test_mode opens the axi_clk gate, so the register domain takes every
  // core edge. Inputs change a quarter period after a rising edge and
  // outputs are sampled at the falling edge before the next one.
  task automatic edge_wait();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int edges;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    edges = 0;
    do begin
      @(negedge clk);
      if (++edges > AXI_LIMIT)
        $fatal(1, "axi-reset-pin: %s: write of 0x%03h not taken", step, address);
    end while (s_axi_awready !== 1'b1);
    edge_wait();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      @(negedge clk);
      if (++edges > AXI_LIMIT)
        $fatal(1, "axi-reset-pin: %s: no response to the write of 0x%03h", step, address);
    end while (s_axi_bvalid !== 1'b1);
    edge_wait();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int edges;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    edges = 0;
    do begin
      @(negedge clk);
      if (++edges > AXI_LIMIT)
        $fatal(1, "axi-reset-pin: %s: read of 0x%03h not taken", step, address);
    end while (s_axi_arready !== 1'b1);
    edge_wait();
    s_axi_arvalid = 1'b0;
    do begin
      @(negedge clk);
      if (++edges > AXI_LIMIT)
        $fatal(1, "axi-reset-pin: %s: no data for the read of 0x%03h", step, address);
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    edge_wait();
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  // The handshake outputs must be low from the second edge of the pin's
  // assertion until its release.
  task automatic pin_reset(int cycles);
    s_axi_aresetn = 1'b0;
    edge_wait();
    repeat (cycles) begin
      edge_wait();
      if ({s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 4'b0000)
        fail($sformatf("awready, arready, bvalid, rvalid are %b%b%b%b with the pin low",
                       s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    s_axi_aresetn = 1'b1;
    repeat (4) edge_wait();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;

    errors        = 0;
    cycle         = 0;
    step          = "power-up";
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    repeat (2) edge_wait();

    // Both pins drive their resets directly in test mode
    step = "first pin reset";
    pin_reset(PIN_CYCLES);
    rst_n = 1'b1;
    expect_register("ID", ID, dut.ID);
    expect_register("CTRL", CTRL, 32'h0000_0001);
    expect_register("IRQ_ENABLE", IRQ_ENABLE, 32'h0000_0000);
    expect_register("THRESHOLD[3]", THRESHOLD + 12'h00C, 32'h00FF_FFFF);

    // Written values, then the pin's reset values again
    step = "writes";
    reg_write(CTRL, 32'h0000_0000);
    reg_write(IRQ_ENABLE, 32'h0000_0005);
    reg_write(THRESHOLD + 12'h00C, 32'h0012_3456);
    expect_register("CTRL", CTRL, 32'h0000_0000);
    expect_register("IRQ_ENABLE", IRQ_ENABLE, 32'h0000_0005);
    expect_register("THRESHOLD[3]", THRESHOLD + 12'h00C, 32'h0012_3456);

    step = "second pin reset";
    pin_reset(PIN_CYCLES);
    expect_register("CTRL", CTRL, 32'h0000_0001);
    expect_register("IRQ_ENABLE", IRQ_ENABLE, 32'h0000_0000);
    expect_register("THRESHOLD[3]", THRESHOLD + 12'h00C, 32'h00FF_FFFF);
    expect_register("ID", ID, dut.ID);

    if (errors != 0)
      $fatal(1, "axi-reset-pin: %0d errors", errors);
    $display("axi-reset-pin: %0d cycles, register reset taken from the pin in test mode", cycle);
    $display("AXI-RESET-PIN PASS");
    $finish;
  end

endmodule
