// ============================================================================
// reset_x_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Settings and clock
  // ==========================================================================
  real  period_ns;
  int   reset_lead;
  int   reset_hold;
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

  qot dut (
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
  localparam int CONTROLS = 12;
  localparam int DATA     = 4;

  string control_name [CONTROLS] = '{
    "enq_ready", "deq_ready", "tlm_valid", "tlm_last", "irq", "axi_phase",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "scan_out"
  };
  string data_name [DATA] = '{"tlm_data", "s_axi_rdata", "s_axi_bresp", "s_axi_rresp"};

  function automatic logic control_unknown(int index);
    case (index)
      0:       return $isunknown(enq_ready);
      1:       return $isunknown(deq_ready);
      2:       return $isunknown(tlm_valid);
      3:       return $isunknown(tlm_last);
      4:       return $isunknown(irq);
      5:       return $isunknown(axi_phase);
      6:       return $isunknown(s_axi_awready);
      7:       return $isunknown(s_axi_wready);
      8:       return $isunknown(s_axi_bvalid);
      9:       return $isunknown(s_axi_arready);
      10:      return $isunknown(s_axi_rvalid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic logic data_unknown(int index);
    case (index)
      0:       return $isunknown(tlm_data);
      1:       return $isunknown(s_axi_rdata);
      2:       return $isunknown(s_axi_bresp);
      default: return $isunknown(s_axi_rresp);
    endcase
  endfunction

  // ==========================================================================
  // Reset sequence and sampling
  // ==========================================================================
  // Pins change at falling edges. Outputs are sampled at every falling edge;
  // only samples after both pins are released are judged.
  int cycle;
  int release_cycle;
  int control_unknown_after [CONTROLS];
  int control_last_unknown  [CONTROLS];
  int data_unknown_after    [DATA];
  int data_last_unknown     [DATA];
  int unknown_controls;

  task automatic sample(bit released);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_unknown(index)) begin
        control_last_unknown[index] = cycle;
        if (released)
          control_unknown_after[index]++;
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_unknown(index)) begin
        data_last_unknown[index] = cycle;
        if (released)
          data_unknown_after[index]++;
      end
    end
  endtask

  initial begin
    foreach (control_unknown_after[index]) begin
      control_unknown_after[index] = 0;
      control_last_unknown[index]  = -1;
    end
    foreach (data_unknown_after[index]) begin
      data_unknown_after[index] = 0;
      data_last_unknown[index]  = -1;
    end
    cycle = 0;

    // Settings. reset_lead is the number of cycles both reset pins stay high
    // from time zero before they fall; 0 asserts them from power-up.
    period_ns  = 1.1765;
    reset_lead = 0;
    reset_hold = 4;
    run_cycles = 300;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_lead=%d", reset_lead));
    void'($value$plusargs("reset_hold=%d", reset_hold));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    // Clock
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // Power-up, optional lead with the pins high
    rst_n         = reset_lead > 0;
    s_axi_aresetn = reset_lead > 0;
    repeat (reset_lead) begin
      @(negedge clk);
      cycle++;
      sample(1'b0);
    end

    // Both resets asserted
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (reset_hold) begin
      @(negedge clk);
      cycle++;
      sample(1'b0);
    end

    // Release and run
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    release_cycle = cycle;
    repeat (run_cycles) begin
      @(negedge clk);
      cycle++;
      sample(1'b1);
    end

    // Report
    unknown_controls = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_controls += control_unknown_after[index] != 0;
      $display("RESET CONTROL name=%s unknown_after_release=%0d last_unknown_cycle=%0d",
               control_name[index], control_unknown_after[index], control_last_unknown[index]);
    end
    for (int index = 0; index < DATA; index++)
      $display("RESET DATA name=%s unknown_after_release=%0d last_unknown_cycle=%0d",
               data_name[index], data_unknown_after[index], data_last_unknown[index]);
    $display("RESET SUMMARY lead=%0d hold=%0d release_cycle=%0d cycles=%0d controls=%0d unknown_controls=%0d",
             reset_lead, reset_hold, release_cycle, cycle, CONTROLS, unknown_controls);
    if (unknown_controls != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
