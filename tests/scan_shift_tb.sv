// ============================================================================
// scan_shift_tb.sv : scan chain shift test of a stitched netlist
// ============================================================================

`timescale 1ns/1ps

// Block under test, qot unless the simulation names another
`ifndef QOT_TOP
  `define QOT_TOP qot
`endif

module scan_shift_tb;

  import scan_layout_pkg::*;

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [FLOPS-1:0]  flop_qn;

  `QOT_TOP dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_aresetn (1'b1),
    .enq_valid     (1'b0),
    .enq_ready     (),
    .enq_flow      (32'd0),
    .enq_queue     (5'd0),
    .enq_len       (14'd0),
    .deq_valid     (1'b0),
    .deq_ready     (),
    .deq_flow      (32'd0),
    .deq_queue     (5'd0),
    .deq_len       (14'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .axi_phase     (),
    .tlm_valid     (),
    .tlm_ready     (1'b0),
    .tlm_last      (),
    .tlm_data      (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flop_outputs flops (
    .qn (flop_qn)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [CHAINS-1:0]       stimulus      [CYCLES];
  logic [CHAINS-1:0]       expected      [CYCLES];
  logic [CHAINS-1:0]       checked       [CYCLES];
  logic [PROBE_CYCLES-1:0] flop_expected [FLOPS];

  int port_bits;
  int port_errors;
  int port_unknown;
  int chain_errors [CHAINS];
  int flop_bits;
  int flop_errors;
  int flop_unknown;
  int reported;

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each cycle drives the next scan input bit ahead of the rising edge and
  // reads the scan outputs at the falling edge after it.
  initial begin
    $readmemh(STIMULUS_FILE, stimulus);
    $readmemh(EXPECTED_FILE, expected);
    $readmemh(CHECKED_FILE, checked);
    $readmemh(FLOPS_FILE, flop_expected);

    port_bits    = 0;
    port_errors  = 0;
    port_unknown = 0;
    flop_bits    = 0;
    flop_errors  = 0;
    flop_unknown = 0;
    reported     = 0;
    foreach (chain_errors[chain])
      chain_errors[chain] = 0;

    scan_in = stimulus[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);

      // Scan outputs
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[cycle][chain]) begin
          port_bits++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            port_errors++;
            chain_errors[chain]++;
            if ($isunknown(scan_out[chain]))
              port_unknown++;
            if (reported < REPORT_LIMIT) begin
              reported++;
              $display("SCAN PORT MISMATCH chain=%0d cycle=%0d expected=%b got=%b",
                       chain, cycle, expected[cycle][chain], scan_out[chain]);
            end
          end
        end
      end

      // Every flop in the last cycles
      if (cycle >= CYCLES - PROBE_CYCLES) begin
        for (int index = 0; index < FLOPS; index++) begin
          flop_bits++;
          if (flop_qn[index] !== flop_expected[index][cycle - (CYCLES - PROBE_CYCLES)]) begin
            flop_errors++;
            if ($isunknown(flop_qn[index]))
              flop_unknown++;
            if (reported < REPORT_LIMIT) begin
              reported++;
              $display("SCAN FLOP MISMATCH index=%0d cycle=%0d expected=%b got=%b",
                       index, cycle, flop_expected[index][cycle - (CYCLES - PROBE_CYCLES)],
                       flop_qn[index]);
            end
          end
        end
      end

      if (cycle + 1 < CYCLES)
        scan_in = stimulus[cycle + 1];
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN PORT ERRORS chain=%0d count=%0d", chain, chain_errors[chain]);
    $display("SCAN SUMMARY port_bits=%0d port_errors=%0d port_unknown=%0d flop_bits=%0d flop_errors=%0d flop_unknown=%0d",
             port_bits, port_errors, port_unknown, flop_bits, flop_errors, flop_unknown);
    if (port_errors != 0 || flop_errors != 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
