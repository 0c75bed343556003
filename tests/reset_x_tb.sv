// ============================================================================
// reset_x_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

// Block under test, qot unless the simulation names another
`ifndef QOT_TOP
  `define QOT_TOP qot
`endif

module reset_x_tb;

  // ==========================================================================
  // Settings and clock
  // ==========================================================================
  real  period_ns;
  int   rst_n_fall;
  int   rst_n_hold;
  int   aresetn_fall;
  int   aresetn_hold;
  int   settle;
  int   run_cycles;
  logic clk;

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
  // Outputs under watch
  // ==========================================================================
  localparam int OUTPUTS = 16;

  string output_name [OUTPUTS] = '{
    "enq_ready", "deq_ready", "tlm_valid", "tlm_last", "irq", "axi_phase",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "scan_out", "tlm_data", "s_axi_rdata", "s_axi_bresp", "s_axi_rresp"
  };

  function automatic logic [63:0] output_value(int index);
    case (index)
      0:       return 64'(enq_ready);
      1:       return 64'(deq_ready);
      2:       return 64'(tlm_valid);
      3:       return 64'(tlm_last);
      4:       return 64'(irq);
      5:       return 64'(axi_phase);
      6:       return 64'(s_axi_awready);
      7:       return 64'(s_axi_wready);
      8:       return 64'(s_axi_bvalid);
      9:       return 64'(s_axi_arready);
      10:      return 64'(s_axi_rvalid);
      11:      return 64'(scan_out);
      12:      return 64'(tlm_data);
      13:      return 64'(s_axi_rdata);
      14:      return 64'(s_axi_bresp);
      default: return 64'(s_axi_rresp);
    endcase
  endfunction

  // ==========================================================================
  // Reset sequence and sampling
  // ==========================================================================
  // Pins change and outputs are sampled at falling edges. Cycle n ends at the
  // nth falling edge. A pin with a hold of 0 stays high throughout; otherwise
  // it is low from the end of its fall cycle (from time zero for 0) for hold
  // cycles. Samples count as judged from settle cycles after the last pin
  // rises. The trace is a hash of the judged samples, so that runs from
  // different start states can be compared.
  int cycle;
  int release_cycle;
  int judged_from;
  int unknown_judged [OUTPUTS];
  int unknown_total  [OUTPUTS];
  int last_unknown   [OUTPUTS];
  int trace          [OUTPUTS];

  function automatic logic pin_level(int fall, int hold);
    return !(hold > 0 && cycle >= fall && cycle < fall + hold);
  endfunction

  task automatic sample();
    logic [63:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = output_value(index);
      if ($isunknown(value)) begin
        unknown_total[index]++;
        last_unknown[index] = cycle;
      end
      if (cycle >= judged_from) begin
        unknown_judged[index] += $isunknown(value);
        trace[index] = trace[index] * 33
                     + ($isunknown(value) ? -1 : int'(value[31:0] ^ value[63:32]));
      end
    end
  endtask

  initial begin
    foreach (unknown_judged[index]) begin
      unknown_judged[index] = 0;
      unknown_total[index]  = 0;
      last_unknown[index]   = -1;
      trace[index]          = 0;
    end
    cycle = 0;

    // Settings
    period_ns    = 1.1765;
    rst_n_fall   = 0;
    rst_n_hold   = 4;
    aresetn_fall = 0;
    aresetn_hold = 4;
    settle       = 4;
    run_cycles   = 300;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rst_n_fall=%d", rst_n_fall));
    void'($value$plusargs("rst_n_hold=%d", rst_n_hold));
    void'($value$plusargs("aresetn_fall=%d", aresetn_fall));
    void'($value$plusargs("aresetn_hold=%d", aresetn_hold));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    if (rst_n_hold <= 0 && aresetn_hold <= 0)
      $fatal(1, "reset_x_tb: no reset pin is asserted");

    release_cycle = 0;
    if (rst_n_hold > 0 && rst_n_fall + rst_n_hold > release_cycle)
      release_cycle = rst_n_fall + rst_n_hold;
    if (aresetn_hold > 0 && aresetn_fall + aresetn_hold > release_cycle)
      release_cycle = aresetn_fall + aresetn_hold;
    judged_from = release_cycle + settle;

    // Clock
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // Pins from time zero, then once a cycle
    rst_n         = pin_level(rst_n_fall, rst_n_hold);
    s_axi_aresetn = pin_level(aresetn_fall, aresetn_hold);
    repeat (release_cycle + run_cycles) begin
      @(negedge clk);
      cycle++;
      sample();
      rst_n         = pin_level(rst_n_fall, rst_n_hold);
      s_axi_aresetn = pin_level(aresetn_fall, aresetn_hold);
    end

    // Report
    for (int index = 0; index < OUTPUTS; index++)
      $display("RESET OUTPUT name=%s unknown_judged=%0d unknown_total=%0d last_unknown_cycle=%0d trace=%08h",
               output_name[index], unknown_judged[index], unknown_total[index], last_unknown[index],
               trace[index]);
    $display("RESET SUMMARY rst_n_fall=%0d rst_n_hold=%0d aresetn_fall=%0d aresetn_hold=%0d release_cycle=%0d judged_from=%0d cycles=%0d outputs=%0d",
             rst_n_fall, rst_n_hold, aresetn_fall, aresetn_hold, release_cycle, judged_from,
             cycle, OUTPUTS);
    $finish;
  end

endmodule
