// ============================================================================
// idle_tb.sv : idle window of the netlist with an activity dump
// ============================================================================

`timescale 1ns/1ps

// Block under test, qot unless the simulation names another
`ifndef QOT_TOP
  `define QOT_TOP qot
`endif

module idle_tb;

  // ==========================================================================
  // Settings and clock
  // ==========================================================================
  real   period_ns;
  int    reset_cycles;
  int    clear_limit;
  int    window_cycles;
  string vcd_file;
  logic  clk;

  // ==========================================================================
  // Design with idle ports
  // ==========================================================================
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        enq_ready;
  logic        deq_ready;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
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
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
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
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reset, clearing and the dumped window
  // ==========================================================================
  // Both pins are low from time zero and rise together at the falling edge
  // that ends cycle reset_cycles. The default of 8 cycles covers three core
  // edges and two axi_clk rising edges. The window opens at the falling edge
  // in the middle of operational cycle 0, the first cycle with enq_ready high
  // after the clearing, and spans window_cycles core cycles.
  int    cycle;
  int    release_cycle;
  int    ready_cycle;
  int    ready_low;
  int    tlm_words;
  int    irq_cycles;
  int    axi_busy;
  int    unknown;
  realtime window_start;
  realtime window_end;

  initial begin
    period_ns     = 1.1765;
    reset_cycles  = 8;
    clear_limit   = 400;
    window_cycles = 2000;
    vcd_file      = "idle.vcd";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("clear_limit=%d", clear_limit));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (reset_cycles < 4)
      $fatal(1, "idle_tb: reset_cycles %0d is shorter than two axi_clk edges", reset_cycles);

    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // Reset
    cycle         = 0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (reset_cycles) begin
      @(negedge clk);
      cycle++;
    end
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    release_cycle = cycle;

    // Clearing
    ready_cycle = -1;
    while (ready_cycle < 0 && cycle < release_cycle + clear_limit) begin
      @(negedge clk);
      cycle++;
      if (enq_ready === 1'b1)
        ready_cycle = cycle;
    end
    if (ready_cycle < 0)
      $fatal(1, "idle_tb: enq_ready not high within %0d cycles of the release", clear_limit);

    // Window
    ready_low  = 0;
    tlm_words  = 0;
    irq_cycles = 0;
    axi_busy   = 0;
    unknown    = 0;
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    repeat (window_cycles) begin
      @(negedge clk);
      cycle++;
      ready_low  += (enq_ready !== 1'b1 || deq_ready !== 1'b1);
      tlm_words  += (tlm_valid === 1'b1);
      irq_cycles += (irq === 1'b1);
      axi_busy   += (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0);
      unknown    += $isunknown({enq_ready, tlm_valid, irq, axi_phase, s_axi_bvalid, s_axi_rvalid});
    end
    window_end = $realtime;
    $dumpflush;

    $display("IDLE WINDOW release_cycle=%0d ready_cycle=%0d start_ns=%0.4f end_ns=%0.4f cycles=%0d period_ns=%0.4f",
             release_cycle, ready_cycle, window_start, window_end, window_cycles, period_ns);
    $display("IDLE OUTPUTS ready_low=%0d tlm_words=%0d irq_cycles=%0d axi_busy=%0d unknown=%0d",
             ready_low, tlm_words, irq_cycles, axi_busy, unknown);
    if (ready_low != 0 || tlm_words != 0 || axi_busy != 0 || unknown != 0)
      $error("idle_tb: the window was not idle");
    $finish;
  end

endmodule
