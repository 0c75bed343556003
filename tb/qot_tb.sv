// ============================================================================
// qot_tb.sv : self-checking top-level testbench of the tracker
// ============================================================================

`timescale 1ns/1ps

module qot_tb;

  import qot_pkg::*;
  import qot_tb_pkg::*;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.1765;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        enq_valid;
  logic        enq_ready;
  logic [31:0] enq_flow;
  logic [4:0]  enq_queue;
  logic [13:0] enq_len;
  logic        deq_valid;
  logic        deq_ready;
  logic [31:0] deq_flow;
  logic [4:0]  deq_queue;
  logic [13:0] deq_len;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_phase;
  logic        tlm_valid;
  logic        tlm_ready;
  logic        tlm_last;
  logic [63:0] tlm_data;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  qot dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_flow      (enq_flow),
    .enq_queue     (enq_queue),
    .enq_len       (enq_len),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_flow      (deq_flow),
    .deq_queue     (deq_queue),
    .deq_len       (deq_len),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .tlm_valid     (tlm_valid),
    .tlm_ready     (tlm_ready),
    .tlm_last      (tlm_last),
    .tlm_data      (tlm_data),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  qot_event_order_check order_check (
    .clk       (clk),
    .enq_valid (enq_valid),
    .enq_ready (enq_ready),
    .enq_flow  (enq_flow),
    .enq_queue (enq_queue),
    .enq_len   (enq_len),
    .deq_valid (deq_valid),
    .deq_ready (deq_ready),
    .deq_flow  (deq_flow),
    .deq_queue (deq_queue),
    .deq_len   (deq_len)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  typedef enum int {
    CORE_RESET,
    CORE_RUN,
    CORE_FALLING
  } core_state_e;

  qot_model    model;
  int          depth;
  int          cycle;
  core_state_e core_state;
  int          op0;
  int          core_fall;
  int          core_rise;
  int          axi_fall;
  int          axi_rise;
  bit          axi_reset_pending;
  int          first_accept;
  bit          engine_on;
  string       waiting_for;
  bit          quiet_drain;
  int          quiet_count;

  // Register domain as written
  logic        reg_ctrl;
  logic [2:0]  reg_irq_enable;
  logic [23:0] reg_threshold [QUEUES];

  // Previous cycle
  logic        last_phase;
  logic        last_tlm_valid;
  logic        last_tlm_ready;
  logic        last_tlm_last;
  logic [63:0] last_tlm_data;

  // Register clock phase after a reset
  // The pins change well clear of a core edge, so each synchronized reset
  // falls exactly two edges after its pin rises, in cycle F = rise + 2, and
  // axi_phase must be low in cycle F + 1.
  int          phase_load_cycles [$];
  int          axi_release_edges;

  // Interrupt check
  int          irq_settle;
  int          irq_expect;

  // Interrupt against the status and enable of the cycle before, checked
  // two cycles late once every set of that cycle is known
  localparam int IRQ_TRACE = 64;
  logic        irq_trace [IRQ_TRACE];
  int          enable_steady_from;
  int          irq_exact_checks;
  int          irq_exact_high;

  // Throughput window
  bit          measuring;
  int          measure_cycles;
  int          measure_groups;
  int          measure_events;

  // Configuration written at start-up
  logic [23:0] start_threshold [QUEUES];
  logic [2:0]  start_irq_enable;

  // Packets seen on the port, for the directed tests
  logic [63:0] captured [$];
  int          packets_cut;

  // Ring slots that a quiet point leaves in use
  int          status_slots;

  always @(posedge clk)
    cycle = cycle + 1;

  // ==========================================================================
  // Event stimulus
  // ==========================================================================
  typedef enum int {
    GEN_OFF,
    GEN_RANDOM,
    GEN_SCRIPT
  } gen_mode_e;

  typedef struct packed {
    int     gap;
    logic   enq_valid;
    event_t enq;
    logic   deq_valid;
    event_t deq;
  } script_item_t;

  localparam int KEYS = 1024;

  gen_mode_e    gen_mode;
  int           enq_percent;
  int           deq_percent;
  logic [31:0]  enq_queue_mask;
  int           heavy_percent;
  int           swing_period;
  int           swing_count;
  int           key_count;
  logic [31:0]  key_flow  [KEYS];
  logic [4:0]   key_queue [KEYS];
  int           len_min;
  int           len_max;
  event_t       pool [$];
  script_item_t script [$];
  int           script_count;
  bit           gen_enq_on;
  bit           gen_deq_on;
  event_t       gen_enq;
  event_t       gen_deq;

  typedef enum int {
    TLM_ON,
    TLM_OFF,
    TLM_RANDOM,
    TLM_BURST
  } tlm_mode_e;

  tlm_mode_e    tlm_mode;
  int           tlm_percent;
  int           tlm_hold;
  logic         next_tlm_ready;

  // ==========================================================================
  // Register master
  // ==========================================================================
  typedef enum int {
    AXI_WRITE,
    AXI_READ,
    AXI_BOTH,
    AXI_RESOLVE
  } axi_kind_e;

  typedef struct packed {
    axi_kind_e   kind;
    logic        check;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [11:0] raddr;
  } axi_op_t;

  axi_op_t     axi_ops [$];
  bit          axi_busy;
  bit          axi_check;
  bit          axi_active;
  bit          axi_want_write;
  bit          axi_want_read;
  logic [11:0] axi_waddr;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic [11:0] axi_raddr;
  bit          axi_aw_done;
  bit          axi_w_done;
  bit          axi_write_done;
  bit          axi_ar_done;
  bit          axi_b_done;
  bit          axi_r_done;
  bit          axi_aborted;
  logic [31:0] axi_result;
  int          axi_write_cycle;
  int          axi_read_cycle;
  int          axi_data_cycle;
  int          axi_started_cycle;
  int          axi_response_percent;
  int          axi_skew;
  int          axi_skew_left;
  bit          axi_hold_responses;
  logic [11:0] axi_compare_raddr;

  // Next transaction presented while the current one waits for its response
  bit          axi_eager;
  bit          ahead_active;
  axi_op_t     ahead_op;
  bit          ahead_aw_done;
  bit          ahead_w_done;
  bit          ahead_write_done;
  bit          ahead_ar_done;
  int          ahead_started_cycle;

  // Transactions taken at the port and not yet answered
  int          axi_owed;

  // Write waiting for its bvalid, which places it in the core's cycles
  bit          write_unanswered;
  int          write_request;
  int          last_axi_edge;

  logic        last_bvalid;
  logic        last_rvalid;
  logic [1:0]  last_bresp;
  logic [31:0] last_rdata;
  int          rvalid_rise;
  int          axi_sample_cycle;

  // IRQ_STATUS read waiting for the model to reach its cycle
  bit          status_read_waiting;
  logic [2:0]  status_read_value;
  int          status_read_sample;

  logic        next_awvalid;
  logic        next_wvalid;
  logic        next_arvalid;
  logic        next_bready;
  logic        next_rready;

  // ==========================================================================
  // Case file
  // ==========================================================================
  bit          case_mode;
  logic [63:0] case_words [$];
  int          case_words_seen;

  // ==========================================================================
  // Initial values, set before anything else runs
  // ==========================================================================
  function automatic void initial_values();
    engine_on            = 1'b0;
    cycle                = 0;
    depth                = MAX_DEPTH;
    core_state           = CORE_RESET;
    op0                  = NEVER;
    core_fall            = 0;
    core_rise            = NEVER;
    axi_fall             = 0;
    axi_rise             = NEVER;
    axi_reset_pending    = 1'b0;
    first_accept         = NEVER;
    reg_ctrl             = 1'b1;
    reg_irq_enable       = 3'b000;
    for (int q = 0; q < QUEUES; q++)
      reg_threshold[q] = 24'hFF_FFFF;
    last_phase           = 1'b0;
    last_axi_outputs     = '0;
    phase_load_cycles.delete();
    axi_release_edges    = 0;
    last_tlm_valid       = 1'b0;
    last_tlm_ready       = 1'b0;
    last_tlm_last        = 1'b0;
    last_tlm_data        = '0;
    irq_settle           = 16;
    irq_expect           = 0;
    enable_steady_from   = NEVER;
    irq_exact_checks     = 0;
    irq_exact_high       = 0;
    rvalid_rise          = NEVER;
    axi_sample_cycle     = NEVER;
    status_read_waiting  = 1'b0;
    status_read_value    = '0;
    status_read_sample   = NEVER;
    measuring            = 1'b0;
    measure_cycles       = 0;
    measure_groups       = 0;
    measure_events       = 0;
    gen_mode             = GEN_OFF;
    enq_percent          = 0;
    deq_percent          = 0;
    enq_queue_mask       = '1;
    heavy_percent        = 0;
    swing_period         = 0;
    swing_count          = 0;
    key_count            = 0;
    len_min              = 64;
    len_max              = 9000;
    gen_enq_on           = 1'b0;
    gen_deq_on           = 1'b0;
    gen_enq              = '0;
    gen_deq              = '0;
    tlm_mode             = TLM_ON;
    tlm_percent          = 100;
    tlm_hold             = 0;
    next_tlm_ready       = 1'b1;
    axi_busy             = 1'b0;
    axi_check            = 1'b0;
    axi_active           = 1'b0;
    axi_want_write       = 1'b0;
    axi_want_read        = 1'b0;
    axi_waddr            = '0;
    axi_wdata            = '0;
    axi_wstrb            = '0;
    axi_raddr            = '0;
    axi_aw_done          = 1'b0;
    axi_w_done           = 1'b0;
    axi_write_done       = 1'b0;
    axi_ar_done          = 1'b0;
    axi_b_done           = 1'b0;
    axi_r_done           = 1'b0;
    axi_aborted          = 1'b0;
    axi_result           = '0;
    axi_write_cycle      = NEVER;
    axi_read_cycle       = NEVER;
    axi_data_cycle       = NEVER;
    axi_started_cycle    = NEVER;
    axi_response_percent = 100;
    axi_skew             = 0;
    axi_skew_left        = 0;
    axi_hold_responses   = 1'b0;
    axi_compare_raddr    = '0;
    axi_eager            = 1'b0;
    ahead_active         = 1'b0;
    ahead_op             = '0;
    ahead_aw_done        = 1'b0;
    ahead_w_done         = 1'b0;
    ahead_write_done     = 1'b0;
    ahead_ar_done        = 1'b0;
    ahead_started_cycle  = NEVER;
    axi_owed             = 0;
    write_unanswered     = 1'b0;
    write_request        = NEVER;
    last_axi_edge        = NEVER;
    last_bvalid          = 1'b0;
    last_rvalid          = 1'b0;
    last_bresp           = '0;
    last_rdata           = '0;
    next_awvalid         = 1'b0;
    next_wvalid          = 1'b0;
    next_arvalid         = 1'b0;
    next_bready          = 1'b1;
    next_rready          = 1'b1;
    case_mode            = 1'b0;
    waiting_for          = "";
    quiet_drain          = 1'b1;
    quiet_count          = 0;
    script_count         = 0;
    case_words_seen      = 0;
    packets_cut          = 0;
    status_slots         = 0;

    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    enq_valid     = 1'b0;
    enq_flow      = '0;
    enq_queue     = '0;
    enq_len       = '0;
    deq_valid     = 1'b0;
    deq_flow      = '0;
    deq_queue     = '0;
    deq_len       = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    tlm_ready     = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    for (int q = 0; q < QUEUES; q++)
      start_threshold[q] = 24'hFF_FFFF;
    start_irq_enable = 3'b000;
  endfunction

  // ==========================================================================
  // Inputs change a quarter period after the rising edge
  // ==========================================================================
  always @(posedge clk) begin
    #(period_ns / 4.0);
    enq_valid     = gen_enq_on;
    enq_flow      = gen_enq.flow;
    enq_queue     = gen_enq.queue;
    enq_len       = gen_enq.len;
    deq_valid     = gen_deq_on;
    deq_flow      = gen_deq.flow;
    deq_queue     = gen_deq.queue;
    deq_len       = gen_deq.len;
    tlm_ready     = next_tlm_ready;
    s_axi_awvalid = next_awvalid;
    s_axi_wvalid  = next_wvalid;
    s_axi_arvalid = next_arvalid;
    s_axi_bready  = next_bready;
    s_axi_rready  = next_rready;
    s_axi_awaddr  = axi_waddr;
    s_axi_wdata   = axi_wdata;
    s_axi_wstrb   = axi_wstrb;
    s_axi_araddr  = axi_raddr;
  end

  // ==========================================================================
  // Cycle engine: outputs are sampled in the middle of each cycle
  // ==========================================================================
  always @(negedge clk)
    if (engine_on)
      engine_cycle();

  function automatic void engine_cycle();
    now_cycle = cycle;
    check_axi_outputs(last_phase);
    check_clock_phase();
    core_reset_tracking();
    check_reset_outputs();
    if (axi_phase === 1'b1)
      axi_edge();
    check_idle_ready();
    accept_events();
    if (model != null && core_state != CORE_RESET && cycle - op0 >= 4) begin
      model.run_step(cycle - op0 - 4);
      model.status_clear_settle(cycle - op0);
    end
    status_read_settle(1'b0);
    telemetry_port();
    check_irq();
    check_irq_exact();
    count_quiet();
    next_events();
    next_telemetry_ready();
  endfunction

  // --------------------------------------------------------------------------
  // axi_phase: high every other cycle, low in cycle F + 1 after either reset
  // --------------------------------------------------------------------------
  // Cycle F + 1 is the only one in which axi_phase may be low after a low
  // cycle. Two high cycles in a row would put two axi_clk edges one core cycle
  // apart.
  function automatic void check_clock_phase();
    bit load;
    load = 1'b0;
    while (phase_load_cycles.size() > 0 && phase_load_cycles[0] <= cycle)
      if (phase_load_cycles.pop_front() == cycle)
        load = 1'b1;
    if (cycle < 12) begin
      last_phase = axi_phase;
      return;
    end
    if ($isunknown(axi_phase))
      bench_error("axi_phase unknown");
    if (axi_phase && last_phase)
      bench_error($sformatf("axi_phase high in cycles %0d and %0d: axi_clk edges one core cycle apart",
                            cycle - 1, cycle));
    if (load && axi_phase !== 1'b0)
      bench_error("axi_phase high in cycle F + 1 after a synchronized reset fell in cycle F");
    if (!axi_phase && !last_phase && !load)
      bench_error("axi_phase low in two cycles in a row other than in cycle F + 1 after a reset");
    last_phase = axi_phase;
  endfunction

  // --------------------------------------------------------------------------
  // AXI outputs come from axi_clk flops: they change only after an axi edge
  // --------------------------------------------------------------------------
  logic [40:0] last_axi_outputs;

  function automatic void check_axi_outputs(logic edge_before);
    logic [40:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
               s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    if (cycle >= 12 && !edge_before && outputs !== last_axi_outputs)
      bench_error($sformatf("AXI outputs changed without an axi_clk edge: 0x%011h to 0x%011h",
                            last_axi_outputs, outputs));
    last_axi_outputs = outputs;
  endfunction

  // --------------------------------------------------------------------------
  // Ready is high once the pipeline has been empty for two cycles
  // --------------------------------------------------------------------------
  function automatic void check_idle_ready();
    if (core_state == CORE_RUN && model != null && model.next_issue <= cycle - op0 - 2 &&
        cycle - op0 >= 2 && enq_ready !== 1'b1)
      bench_error("enq_ready low with no group waiting to issue");
  endfunction

  // --------------------------------------------------------------------------
  // Core reset: the model is cleared once the design is surely in reset
  // --------------------------------------------------------------------------
  function automatic void core_reset_tracking();
    if (core_state == CORE_FALLING && cycle >= core_fall + 3) begin
      status_read_settle(1'b1);
      core_state = CORE_RESET;
      if (model != null) begin
        if (model.in_packet)
          packets_cut++;
        model.wipe();
        for (int q = 0; q < QUEUES; q++) begin
          model.threshold[q]     = reg_threshold[q];
          model.threshold_old[q] = reg_threshold[q];
        end
      end
      if (measuring)
        bench_error("bench: core reset inside the measured window");
    end
    if (core_state == CORE_RESET && rst_n === 1'b1 && enq_ready === 1'b1) begin
      op0        = cycle;
      core_state = CORE_RUN;
      $display("qot_tb: ready rose in cycle %0d, %0d cycles after the core reset pin", cycle,
               cycle - core_rise);
      if (cycle - core_rise < 130 || cycle - core_rise > 138)
        bench_error($sformatf("ready rose %0d cycles after the core reset pin, expected 130..138 (2 or 3 for the synchronizer, 128 clearing)",
                              cycle - core_rise));
      if (model != null) begin
        model.refresh_enable = reg_ctrl;
        for (int q = 0; q < QUEUES; q++) begin
          model.threshold[q]     = reg_threshold[q];
          model.threshold_old[q] = reg_threshold[q];
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Ports while a domain is in reset
  // --------------------------------------------------------------------------
  function automatic void check_reset_outputs();
    if (cycle >= 12) begin
      if ($isunknown({enq_ready, deq_ready, tlm_valid, irq}))
        bench_error($sformatf("control output unknown: enq_ready %b deq_ready %b tlm_valid %b irq %b",
                              enq_ready, deq_ready, tlm_valid, irq));
      if (enq_ready !== deq_ready)
        bench_error($sformatf("enq_ready %b differs from deq_ready %b", enq_ready, deq_ready));
    end
    if (cycle >= 4 && core_state == CORE_RESET && (enq_ready !== 1'b0 || tlm_valid !== 1'b0)) begin
      if (rst_n === 1'b0 || core_rise == NEVER || cycle - core_rise < 130)
        bench_error($sformatf("core in reset (pin fell in cycle %0d): enq_ready %b tlm_valid %b",
                              core_fall, enq_ready, tlm_valid));
    end
    if (cycle >= 12 && axi_fall != NEVER && cycle >= axi_fall + 6 &&
        (axi_rise == NEVER || axi_rise < axi_fall || axi_release_edges <= 2)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000)
        bench_error($sformatf("register domain in reset (pin fell in cycle %0d): awready %b wready %b arready %b bvalid %b rvalid %b",
                              axi_fall, s_axi_awready, s_axi_wready, s_axi_arready,
                              s_axi_bvalid, s_axi_rvalid));
    end

    // axi_reset holds over the first two axi_clk edges after cycle F, so the
    // handshake outputs stay low until a third one
    if (axi_rise != NEVER && axi_rise >= axi_fall && cycle > axi_rise + 2 && axi_phase === 1'b1)
      axi_release_edges++;
  endfunction

  // --------------------------------------------------------------------------
  // Register master, at the core edges that are axi_clk edges
  // --------------------------------------------------------------------------
  function automatic void axi_edge();
    bit aw;
    bit w;
    bit ar;
    bit b;
    bit r;

    if (cycle < 12)
      return;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      bench_error("AXI handshake output unknown");

    aw = s_axi_awvalid && s_axi_awready;
    w  = s_axi_wvalid && s_axi_wready;
    ar = s_axi_arvalid && s_axi_arready;
    b  = s_axi_bvalid && s_axi_bready;
    r  = s_axi_rvalid && s_axi_rready;

    // Response stability
    if (last_bvalid && !s_axi_bvalid && !axi_in_reset_window())
      bench_error("bvalid fell before bready");
    if (last_bvalid && s_axi_bvalid && s_axi_bresp !== last_bresp && !axi_in_reset_window())
      bench_error("bresp changed while bvalid waited");
    if (last_rvalid && !s_axi_rvalid && !axi_in_reset_window())
      bench_error("rvalid fell before rready");
    if (last_rvalid && s_axi_rvalid && s_axi_rdata !== last_rdata && !axi_in_reset_window())
      bench_error("rdata changed while rvalid waited");
    // Read data are from the cycle that ended at the edge where rvalid rose
    if (s_axi_rvalid === 1'b1 && !last_rvalid)
      rvalid_rise = last_axi_edge;
    last_bvalid = s_axi_bvalid && !s_axi_bready;
    last_rvalid = s_axi_rvalid && !s_axi_rready;
    last_bresp  = s_axi_bresp;
    last_rdata  = s_axi_rdata;

    check_one_transaction(aw, w, ar, b, r);

    // A write is performed at the edge at which its bvalid rises, the one
    // that ended the last sampled cycle
    if (write_unanswered && s_axi_bvalid === 1'b1) begin
      write_unanswered = 1'b0;
      if (core_state == CORE_RUN && model != null)
        model.write_performed(write_request, last_axi_edge + 1 - op0);
    end
    last_axi_edge = cycle;

    // A write may present one channel some edges after the other
    if (axi_active && axi_skew_left > 0) begin
      axi_skew_left--;
      if (axi_skew_left == 0) begin
        next_awvalid = axi_want_write && !axi_aw_done;
        next_wvalid  = axi_want_write && !axi_w_done;
      end
    end

    // Address and data; once the current transaction has sent its own, they belong to the
    // one presented ahead
    if (ahead_active) begin
      ahead_aw_done = ahead_aw_done || aw;
      ahead_w_done  = ahead_w_done || w;
      ahead_ar_done = ahead_ar_done || ar;
      if (ar)
        axi_read_cycle = cycle;
      if (aw)
        next_awvalid = 1'b0;
      if (w)
        next_wvalid = 1'b0;
      if (ar)
        next_arvalid = 1'b0;
      if (ahead_op.kind != AXI_READ && ahead_aw_done && ahead_w_done && !ahead_write_done) begin
        ahead_write_done = 1'b1;
        axi_write_cycle  = cycle;
        register_written(axi_waddr, axi_wdata, axi_wstrb, cycle);
      end
    end else begin
      if (aw) begin
        axi_aw_done  = 1'b1;
        next_awvalid = 1'b0;
      end
      if (w) begin
        axi_w_done  = 1'b1;
        next_wvalid = 1'b0;
      end
      if (axi_active && axi_want_write && axi_aw_done && axi_w_done && !axi_write_done) begin
        axi_write_done  = 1'b1;
        axi_write_cycle = cycle;
        register_written(axi_waddr, axi_wdata, axi_wstrb, cycle);
      end
      if (ar) begin
        axi_ar_done    = 1'b1;
        axi_read_cycle = cycle;
        next_arvalid   = 1'b0;
      end
    end

    // Responses
    if (b) begin
      if (!(axi_active && axi_want_write && axi_write_done && !axi_b_done))
        bench_error("write response without a write waiting for one");
      else if (s_axi_bresp !== 2'b00)
        bench_error($sformatf("bresp %b", s_axi_bresp));
      axi_b_done = 1'b1;
    end
    if (r) begin
      if (!(axi_active && axi_want_read && axi_ar_done && !axi_r_done))
        bench_error("read data without a read waiting for it");
      else if (s_axi_rresp !== 2'b00)
        bench_error($sformatf("rresp %b", s_axi_rresp));
      axi_r_done       = 1'b1;
      axi_result       = s_axi_rdata;
      axi_data_cycle   = cycle;
      axi_sample_cycle = rvalid_rise;
    end

    // A register reset abandons the transaction once the slave is surely in reset
    if (axi_reset_pending && cycle >= axi_fall + 6) begin
      axi_reset_pending = 1'b0;
      write_unanswered  = 1'b0;
      if (axi_active) begin
        axi_aborted = 1'b1;
        axi_active  = 1'b0;
      end
      ahead_active = 1'b0;
      next_awvalid = 1'b0;
      next_wvalid  = 1'b0;
      next_arvalid = 1'b0;
      register_reset_defaults();
    end

    // Completion; the read is compared here, once
    if (axi_active && (!axi_want_write || axi_b_done) && (!axi_want_read || axi_r_done)) begin
      axi_active = 1'b0;
      if (axi_want_read && axi_check)
        compare_read(axi_compare_raddr, axi_result);
      if (ahead_active)
        ahead_promote();
    end
    if (axi_active && cycle - axi_started_cycle > 400) begin
      bench_error($sformatf("register access 0x%03h/0x%03h had no response in 400 cycles",
                            axi_waddr, axi_raddr));
      axi_active   = 1'b0;
      ahead_active = 1'b0;
      next_awvalid = 1'b0;
      next_wvalid  = 1'b0;
      next_arvalid = 1'b0;
    end

    // Next transaction
    while (!axi_active && axi_ops.size() > 0 && s_axi_aresetn === 1'b1 && !axi_reset_pending) begin
      axi_op_t op;
      op = axi_ops.pop_front();
      if (op.kind == AXI_RESOLVE) begin
        if (model != null && core_state == CORE_RUN)
          model.counter_clear_resolve();
        continue;
      end
      axi_want_write    = op.kind != AXI_READ;
      axi_want_read     = op.kind != AXI_WRITE;
      axi_check         = op.check;
      axi_waddr         = op.waddr;
      axi_wdata         = op.wdata;
      axi_wstrb         = op.wstrb;
      axi_raddr         = op.raddr;
      axi_compare_raddr = op.raddr;
      axi_active        = 1'b1;
      axi_aborted       = 1'b0;
      axi_aw_done       = 1'b0;
      axi_w_done        = 1'b0;
      axi_write_done    = 1'b0;
      axi_ar_done       = 1'b0;
      axi_b_done        = 1'b0;
      axi_r_done        = 1'b0;
      axi_started_cycle = cycle;
      axi_skew_left     = axi_want_write ? (axi_skew < 0 ? -axi_skew : axi_skew) : 0;
      next_awvalid      = axi_want_write && axi_skew >= 0;
      next_wvalid       = axi_want_write && axi_skew <= 0;
      next_arvalid      = axi_want_read;
    end
    if (axi_eager)
      ahead_start();
    axi_busy = axi_active || ahead_active || axi_ops.size() > 0;

    next_bready = !axi_hold_responses && random_percent(axi_response_percent);
    next_rready = !axi_hold_responses && random_percent(axi_response_percent);
  endfunction

  // --------------------------------------------------------------------------
  // One transaction at a time: no request is taken while a response is owed
  // --------------------------------------------------------------------------
  function automatic void check_one_transaction(bit aw, bit w, bit ar, bit b, bit r);
    if (axi_in_reset_window()) begin
      axi_owed = 0;
      return;
    end
    if (s_axi_awready !== s_axi_wready)
      bench_error($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    if ((aw || ar) && axi_owed > 0)
      bench_error($sformatf("request taken while %0d earlier transaction(s) had no response",
                            axi_owed));
    if (aw && ar)
      bench_error("write and read taken on one edge");
    axi_owed = axi_owed + int'(aw) + int'(ar) - int'(b) - int'(r);
    if (axi_owed < 0)
      axi_owed = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Transaction presented ahead, and its promotion once the current one ends
  // --------------------------------------------------------------------------
  function automatic void ahead_start();
    bit sent;
    sent = (!axi_want_write || (axi_aw_done && axi_w_done)) && (!axi_want_read || axi_ar_done);
    if (!axi_active || ahead_active || !sent || axi_ops.size() == 0 || axi_ops[0].kind == AXI_RESOLVE ||
        s_axi_aresetn !== 1'b1 || axi_reset_pending)
      return;
    ahead_op            = axi_ops.pop_front();
    ahead_active        = 1'b1;
    ahead_aw_done       = 1'b0;
    ahead_w_done        = 1'b0;
    ahead_write_done    = 1'b0;
    ahead_ar_done       = 1'b0;
    ahead_started_cycle = cycle;
    axi_waddr           = ahead_op.waddr;
    axi_wdata           = ahead_op.wdata;
    axi_wstrb           = ahead_op.wstrb;
    axi_raddr           = ahead_op.raddr;
    next_awvalid        = ahead_op.kind != AXI_READ;
    next_wvalid         = ahead_op.kind != AXI_READ;
    next_arvalid        = ahead_op.kind != AXI_WRITE;
  endfunction

  function automatic void ahead_promote();
    axi_want_write    = ahead_op.kind != AXI_READ;
    axi_want_read     = ahead_op.kind != AXI_WRITE;
    axi_check         = ahead_op.check;
    axi_compare_raddr = ahead_op.raddr;
    axi_active        = 1'b1;
    axi_aborted       = 1'b0;
    axi_aw_done       = ahead_aw_done;
    axi_w_done        = ahead_w_done;
    axi_write_done    = ahead_write_done;
    axi_ar_done       = ahead_ar_done;
    axi_b_done        = 1'b0;
    axi_r_done        = 1'b0;
    axi_started_cycle = ahead_started_cycle;
    axi_skew_left     = 0;
    ahead_active      = 1'b0;
  endfunction

  function automatic bit axi_in_reset_window();
    return axi_fall != NEVER && cycle >= axi_fall && (axi_rise < axi_fall || cycle <= axi_rise + 12);
  endfunction

  // --------------------------------------------------------------------------
  // Register write taken at the end of this cycle
  // --------------------------------------------------------------------------
  function automatic void register_written(logic [11:0] address, logic [31:0] data,
                                           logic [3:0] strobe, int at);
    bit running;
    int request;
    running          = core_state == CORE_RUN && model != null;
    request          = at - op0;
    write_unanswered = 1'b1;
    write_request    = request;
    if (address == REG_CTRL && strobe[0]) begin
      if (running && data[0] != reg_ctrl)
        bench_error("bench: CTRL changed while the core runs");
      reg_ctrl = data[0];
    end else if (address == REG_IRQ_ENABLE && strobe[0]) begin
      reg_irq_enable     = data[2:0];
      enable_steady_from = at + WRITE_SPAN;
    end else if (address == REG_IRQ_STATUS && strobe[0]) begin
      if (running)
        model.status_clear(request, data[2:0], at - op0);
    end else if (address == REG_COUNTER_CLEAR && strobe[0] && data[0]) begin
      if (running)
        model.counter_clear(request);
    end else if (address >= REG_THRESHOLD && address < REG_THRESHOLD + 4 * QUEUES) begin
      int          q;
      logic [23:0] value;
      q     = (address - REG_THRESHOLD) / 4;
      value = reg_threshold[q];
      for (int b = 0; b < 3; b++)
        if (strobe[b])
          value[8 * b +: 8] = data[8 * b +: 8];
      reg_threshold[q] = value;
      if (model != null) begin
        if (running)
          model.threshold_write(q, value, request);
        else begin
          model.threshold[q]     = value;
          model.threshold_old[q] = value;
        end
      end
    end
  endfunction

  function automatic void register_reset_defaults();
    bit running;
    running = core_state == CORE_RUN && model != null;
    if (running && !reg_ctrl)
      bench_error("bench: register reset with CTRL.REFRESH_EN = 0 while the core runs");
    reg_ctrl           = 1'b1;
    reg_irq_enable     = 3'b000;
    enable_steady_from = cycle + WRITE_SPAN;
    for (int q = 0; q < QUEUES; q++) begin
      if (model != null && reg_threshold[q] != 24'hFF_FFFF) begin
        if (running)
          model.threshold_write(q, 24'hFF_FFFF, axi_fall - op0);
        else begin
          model.threshold[q]     = 24'hFF_FFFF;
          model.threshold_old[q] = 24'hFF_FFFF;
        end
      end
      reg_threshold[q] = 24'hFF_FFFF;
    end
    irq_settle = 16;
  endfunction

  // --------------------------------------------------------------------------
  // Event handshakes
  // --------------------------------------------------------------------------
  function automatic void accept_events();
    bit enq_taken;
    bit deq_taken;
    if (measuring)
      measure_cycles++;
    enq_taken = enq_valid === 1'b1 && enq_ready === 1'b1;
    deq_taken = deq_valid === 1'b1 && deq_ready === 1'b1;
    if (enq_taken) begin
      pool.push_back(gen_enq);
      gen_enq_on = 1'b0;
    end
    if (deq_taken)
      gen_deq_on = 1'b0;
    if (!(enq_taken || deq_taken))
      return;
    if (core_state == CORE_RESET)
      bench_error("event accepted while the core is in reset");
    if (core_state == CORE_RUN && model != null) begin
      void'(model.accept(cycle - op0, enq_taken, gen_enq, deq_taken, gen_deq));
      if (first_accept == NEVER)
        first_accept = cycle - op0;
    end
    if (measuring) begin
      measure_groups++;
      measure_events += int'(enq_taken) + int'(deq_taken);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Telemetry port
  // --------------------------------------------------------------------------
  function automatic void telemetry_port();
    bit taken;
    bit held;
    held = last_tlm_valid && !last_tlm_ready;
    if (held && cycle >= 4 && !(core_state != CORE_RUN && cycle >= core_fall + 2)) begin
      if (tlm_valid !== 1'b1)
        bench_error("tlm_valid fell before the word was taken");
      else if (tlm_data !== last_tlm_data || tlm_last !== last_tlm_last)
        bench_error($sformatf("telemetry word changed while waiting: 0x%016h to 0x%016h",
                              last_tlm_data, tlm_data));
    end
    taken = tlm_valid === 1'b1 && tlm_ready === 1'b1;

    // From a random start the outputs mean nothing until the reset has acted
    if (core_state == CORE_RESET && cycle < 4)
      taken = 1'b0;

    if (taken) begin
      if ($isunknown({tlm_data, tlm_last}))
        bench_error("telemetry word unknown");
      if (core_state == CORE_RESET)
        bench_error("telemetry word taken while the core is in reset");
      else if (model != null)
        model.telemetry_word(tlm_data, tlm_last);
      captured.push_back(tlm_data);
      if (case_mode) begin
        if (case_words.size() == 0)
          bench_error($sformatf("telemetry word 0x%016h beyond the case file's expected words", tlm_data));
        else begin
          logic [63:0] expected;
          expected = case_words.pop_front();
          if (tlm_data !== expected)
            bench_error($sformatf("telemetry word %0d is 0x%016h, the case file expects 0x%016h",
                                  case_words_seen, tlm_data, expected));
        end
        case_words_seen++;
      end
    end
    last_tlm_valid = tlm_valid === 1'b1;
    last_tlm_ready = tlm_ready === 1'b1;
    last_tlm_data  = tlm_data;
    last_tlm_last  = tlm_last;
  endfunction

  // --------------------------------------------------------------------------
  // Interrupt: checked once it has been steady for a few cycles
  // --------------------------------------------------------------------------
  // A total saturation reaches the model three cycles after it is counted,
  // one cycle after irq can follow it, so irq is compared two cycles late.
  function automatic void check_irq();
    int   expected;
    logic late_irq;
    irq_trace[cycle % IRQ_TRACE] = irq;
    late_irq = irq_trace[(cycle + IRQ_TRACE - 2) % IRQ_TRACE];
    if (model == null || cycle < 12)
      return;
    if (core_state == CORE_RESET) begin
      expected = 0;
    end else begin
      expected = 0;
      for (int b = 0; b < STATUS_BITS; b++)
        if (reg_irq_enable[b]) begin
          int value;
          value = model.status_bit(b, cycle - op0);
          if (value == 2 || (value == 1 && expected == 0))
            expected = value;
        end
    end
    if (expected != irq_expect || expected == 2 || axi_in_reset_window())
      irq_settle = 8;
    irq_expect = expected;
    if (irq_settle > 0)
      irq_settle--;
    else if (late_irq !== 1'(expected))
      bench_error($sformatf("irq is %b in cycle %0d, expected %0d (IRQ_ENABLE %b)", late_irq, cycle - 2,
                            expected, reg_irq_enable));
  endfunction

  // irq of cycle at is the OR of IRQ_STATUS & IRQ_ENABLE of cycle at - 1. A
  // cycle is skipped while an enabled bit is open, the enable may be changing,
  // or the core is not running throughout.
  function automatic bit axi_reset_window_at(int at);
    return axi_fall != NEVER && at >= axi_fall && (axi_rise < axi_fall || at <= axi_rise + 12);
  endfunction

  function automatic void check_irq_exact();
    int at;
    int expected;
    at = cycle - 2;
    if (model == null || cycle < 12 || core_state != CORE_RUN || at - op0 < 2)
      return;
    if (at - 1 < enable_steady_from || axi_reset_window_at(at - 1) || axi_reset_window_at(at))
      return;
    expected = 0;
    for (int b = 0; b < STATUS_BITS; b++)
      if (reg_irq_enable[b]) begin
        int value;
        value = model.status_at(b, at - op0 - 1);
        if (value == 1)
          expected = 1;
        else if (value == 2 && expected == 0)
          expected = 2;
      end
    if (expected == 2)
      return;
    irq_exact_checks++;
    irq_exact_high += expected;
    if (irq_trace[at % IRQ_TRACE] !== 1'(expected))
      bench_error($sformatf("irq is %b in cycle %0d, expected %0d from IRQ_STATUS and IRQ_ENABLE %b of the cycle before",
                            irq_trace[at % IRQ_TRACE], at - op0, expected, reg_irq_enable));
  endfunction

  // IRQ_STATUS read compared once the model has run two cycles past it
  function automatic void status_read_settle(bit now);
    if (!status_read_waiting || model == null)
      return;
    if (!now && !(core_state != CORE_RESET && cycle - op0 >= status_read_sample + 2))
      return;
    status_read_waiting = 1'b0;
    model.status_observed(status_read_value, status_read_sample);
  endfunction

  // --------------------------------------------------------------------------
  // Quiet: pipeline empty and, when asked, the stream drained
  // --------------------------------------------------------------------------
  function automatic void count_quiet();
    if (core_state == CORE_RUN && model != null && model.idle(cycle - op0) &&
        (!quiet_drain || (!model.snapshots_owed() && tlm_valid !== 1'b1)))
      quiet_count++;
    else
      quiet_count = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Next events on the ports
  // --------------------------------------------------------------------------
  function automatic event_t random_enqueue();
    event_t e;
    int     k;
    for (int tries = 0; tries < 64; tries++) begin
      if (heavy_percent > 0 && random_percent(heavy_percent))
        k = random_below(16);
      else
        k = random_below(key_count);
      if (enq_queue_mask[key_queue[k]])
        break;
    end
    e.flow  = key_flow[k];
    e.queue = key_queue[k];
    e.len   = 14'(len_min + random_below(len_max - len_min + 1));
    return e;
  endfunction

  function automatic bit pool_take(event_t e);
    for (int i = 0; i < pool.size(); i++)
      if (pool[i] == e) begin
        pool[i] = pool[pool.size() - 1];
        pool.pop_back();
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void next_events();
    case (gen_mode)
      GEN_RANDOM: begin

        // Rates swap now and then so that totals swing through their thresholds
        if (swing_period > 0)
          swing_count++;
        if (swing_period > 0 && swing_count >= swing_period) begin
          int rate;
          rate        = enq_percent;
          enq_percent = deq_percent;
          deq_percent = rate;
          swing_count = 0;
        end

        if (!gen_enq_on && enq_queue_mask != 0 && key_count > 0 && pool.size() < 2500 &&
            random_percent(enq_percent)) begin
          gen_enq    = random_enqueue();
          gen_enq_on = enq_queue_mask[gen_enq.queue];
        end
        if (!gen_deq_on && pool.size() > 0 && random_percent(deq_percent)) begin
          int i;
          i          = random_below(pool.size());
          gen_deq    = pool[i];
          pool[i]    = pool[pool.size() - 1];
          pool.pop_back();
          gen_deq_on = 1'b1;
        end
      end
      GEN_SCRIPT: begin
        if (!gen_enq_on && !gen_deq_on && script.size() > 0) begin
          // Gaps count operational cycles only
          if (script[0].gap > 0) begin
            if (core_state == CORE_RUN)
              script[0].gap = script[0].gap - 1;
          end else begin
            script_item_t item;
            item = script.pop_front();
            script_count--;
            if (item.enq_valid) begin
              gen_enq    = item.enq;
              gen_enq_on = 1'b1;
            end
            if (item.deq_valid) begin
              gen_deq    = item.deq;
              gen_deq_on = 1'b1;
              void'(pool_take(item.deq));
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void next_telemetry_ready();
    case (tlm_mode)
      TLM_ON:     next_tlm_ready = 1'b1;
      TLM_OFF:    next_tlm_ready = 1'b0;
      TLM_RANDOM: next_tlm_ready = random_percent(tlm_percent);
      TLM_BURST: begin
        if (tlm_hold > 0) begin
          tlm_hold--;
          next_tlm_ready = 1'b0;
        end else if (random_percent(2)) begin
          tlm_hold       = 20 + random_below(400);
          next_tlm_ready = 1'b0;
        end else begin
          next_tlm_ready = random_percent(tlm_percent);
        end
      end
      default:    next_tlm_ready = 1'b1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Register contents
  // --------------------------------------------------------------------------
  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID:                return "ID";
      REG_PARAMS:            return "PARAMS";
      REG_CTRL:              return "CTRL";
      REG_IRQ_ENABLE:        return "IRQ_ENABLE";
      REG_IRQ_STATUS:        return "IRQ_STATUS";
      REG_STATUS:            return "STATUS";
      REG_COUNTER_CLEAR:     return "COUNTER_CLEAR";
      REG_ENQ_EVENTS:        return "ENQ_EVENTS";
      REG_DEQ_EVENTS:        return "DEQ_EVENTS";
      REG_COLLISIONS:        return "COLLISIONS";
      REG_COUNT_SATURATIONS: return "COUNT_SATURATIONS";
      REG_TOTAL_SATURATIONS: return "TOTAL_SATURATIONS";
      REG_SNAPSHOTS_TAKEN:   return "SNAPSHOTS_TAKEN";
      REG_SNAPSHOTS_DROPPED: return "SNAPSHOTS_DROPPED";
      REG_STAMP_LOW:         return "STAMP_LOW";
      default: begin
        if (address >= REG_THRESHOLD && address < REG_THRESHOLD + 4 * QUEUES)
          return $sformatf("THRESHOLD[%0d]", (address - REG_THRESHOLD) / 4);
        if (address >= REG_TOTAL && address < REG_TOTAL + 4 * QUEUES)
          return $sformatf("TOTAL[%0d]", (address - REG_TOTAL) / 4);
        if (address >= REG_QUEUE_COLLISIONS && address < REG_QUEUE_COLLISIONS + 4 * QUEUES)
          return $sformatf("QUEUE_COLLISIONS[%0d]", (address - REG_QUEUE_COLLISIONS) / 4);
        return $sformatf("0x%03h", address);
      end
    endcase
  endfunction

  // Expected contents; core registers are compared at quiet points only
  function automatic void compare_read(logic [11:0] address, logic [31:0] data);
    bit          running;
    bit          exact;
    logic [31:0] expected;
    int          counter;
    running  = core_state == CORE_RUN;
    exact    = 1'b1;
    expected = '0;
    counter  = -1;
    case (address)
      REG_ID:                expected = ID_VALUE;
      REG_PARAMS:            expected = {8'd0, 8'(BANKS), 8'(RING_SLOTS), 8'(depth)};
      REG_CTRL:              expected = {31'd0, reg_ctrl};
      REG_IRQ_ENABLE:        expected = {29'd0, reg_irq_enable};
      REG_COUNTER_CLEAR:     exact    = 1'b0;
      REG_ENQ_EVENTS:        counter  = CNT_ENQ;
      REG_DEQ_EVENTS:        counter  = CNT_DEQ;
      REG_COLLISIONS:        counter  = CNT_COLLISION;
      REG_COUNT_SATURATIONS: counter  = CNT_COUNT_SAT;
      REG_TOTAL_SATURATIONS: counter  = CNT_TOTAL_SAT;
      REG_SNAPSHOTS_TAKEN:   counter  = CNT_TAKEN;
      REG_SNAPSHOTS_DROPPED: counter  = CNT_DROPPED;
      REG_IRQ_STATUS: begin
        if (running) begin
          if (data[31:3] != 0)
            bench_error($sformatf("IRQ_STATUS read 0x%08h, reserved bits set", data));
          status_read_settle(1'b1);
          status_read_waiting = 1'b1;
          status_read_value   = data[2:0];
          status_read_sample  = axi_sample_cycle - op0;
          exact               = 1'b0;
        end
      end
      REG_STATUS: begin
        if (running && quiet_count >= 60) begin
          expected = {24'd0, 4'(status_slots), 2'b00, 1'b0, 1'b1};
        end else if (running) begin
          int busy;
          exact = 1'b0;
          busy  = model.shadow_busy_over(axi_started_cycle - op0 - 2, axi_data_cycle - op0);
          if (!data[0] || (busy < 2 && data[1] != busy[0]))
            bench_error($sformatf("STATUS read 0x%08h between cycles %0d and %0d, OPERATIONAL 1 and SHADOW_BUSY %0d expected",
                                  data, axi_started_cycle - op0, axi_data_cycle - op0, busy));
        end
      end
      REG_STAMP_LOW: begin
        if (running) begin
          exact = 1'b0;
          if (data < 32'(axi_started_cycle - op0) || data > 32'(axi_data_cycle - op0))
            bench_error($sformatf("STAMP_LOW read %0d outside the access window %0d..%0d",
                                  data, axi_started_cycle - op0, axi_data_cycle - op0));
        end
      end
      default: begin
        if (address >= REG_THRESHOLD && address < REG_THRESHOLD + 4 * QUEUES)
          expected = {8'd0, reg_threshold[(address - REG_THRESHOLD) / 4]};
        else if (address >= REG_TOTAL && address < REG_TOTAL + 4 * QUEUES)
          expected = running ? {8'd0, model.total[(address - REG_TOTAL) / 4]} : '0;
        else if (address >= REG_QUEUE_COLLISIONS && address < REG_QUEUE_COLLISIONS + 4 * QUEUES)
          counter = CNT_QUEUE + (address - REG_QUEUE_COLLISIONS) / 4;
      end
    endcase
    if (counter >= 0) begin
      exact = !running;
      if (running)
        model.counter_observed(counter, longint'(data), register_name(address));
    end
    if (exact && data !== expected)
      bench_error($sformatf("%s read 0x%08h, expected 0x%08h", register_name(address), data, expected));
  endfunction

  // ==========================================================================
  // Test sequences
  // ==========================================================================
  // Sequences sit in a class so that each helper is compiled once rather
  // than copied into every caller.
  class qot_tests;

    // ========================================================================
    // Test helpers
    // ========================================================================
    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Register access through the engine's queue
    // ------------------------------------------------------------------------
    function automatic void axi_push(axi_kind_e kind, logic [11:0] waddr, logic [31:0] wdata,
                                     logic [3:0] wstrb, logic [11:0] raddr, bit check);
      axi_op_t op;
      op.kind  = kind;
      op.check = check;
      op.waddr = waddr;
      op.wdata = wdata;
      op.wstrb = wstrb;
      op.raddr = raddr;
      axi_ops.push_back(op);
      axi_busy = 1'b1;
    endfunction

    // Returns in the cycle that begins at an axi_clk edge
    task automatic align_to_axi_edge();
      do
        @(negedge clk);
      while (axi_phase !== 1'b1);
      @(posedge clk);
    endtask

    task automatic axi_wait();
      waiting_for = "register access";
      wait (!axi_busy);
      waiting_for = "";
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_push(AXI_WRITE, address, data, strobe, '0, 1'b0);
      axi_wait();
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      axi_push(AXI_READ, '0, '0, '0, address, 1'b0);
      axi_wait();
      data = axi_result;
    endtask

    task automatic reg_check(logic [11:0] address);
      axi_push(AXI_READ, '0, '0, '0, address, 1'b1);
      axi_wait();
    endtask

    // Write and read presented on the same edge; the read is compared
    task automatic reg_write_read(logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr);
      axi_push(AXI_BOTH, waddr, wdata, 4'hF, raddr, 1'b1);
      axi_wait();
    endtask

    // Every core register against the model; resolves a pending counter clear
    task automatic check_registers(bit all_queues = 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_ENQ_EVENTS, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_DEQ_EVENTS, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_COLLISIONS, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_COUNT_SATURATIONS, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_TOTAL_SATURATIONS, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_SNAPSHOTS_TAKEN, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_SNAPSHOTS_DROPPED, 1'b1);
      for (int q = 0; q < QUEUES; q++)
        if (all_queues || model.total[q] != 0 || model.counter[CNT_QUEUE + q] != 0) begin
          axi_push(AXI_READ, '0, '0, '0, REG_TOTAL + 12'(4 * q), 1'b1);
          axi_push(AXI_READ, '0, '0, '0, REG_QUEUE_COLLISIONS + 12'(4 * q), 1'b1);
        end
      axi_push(AXI_RESOLVE, '0, '0, '0, '0, 1'b0);
      axi_push(AXI_READ, '0, '0, '0, REG_IRQ_STATUS, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_STATUS, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_STAMP_LOW, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_CTRL, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_IRQ_ENABLE, 1'b1);
      axi_wait();
    endtask

    // ------------------------------------------------------------------------
    // Resets, driven in the middle of a cycle as an asynchronous source would
    // ------------------------------------------------------------------------
    task automatic core_reset_assert();
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n        = 1'b0;
      first_accept = NEVER;
      if (core_state == CORE_RUN) begin
        core_fall  = cycle;
        core_state = CORE_FALLING;
      end
    endtask

    task automatic core_reset_release();
      @(posedge clk);
      #(period_ns * 0.3);
      if (rst_n === 1'b0)
        phase_load_cycles.push_back(cycle + 3);
      rst_n     = 1'b1;
      core_rise = cycle;
    endtask

    task automatic core_reset(int low_cycles);
      core_reset_assert();
      wait_cycles(low_cycles - 1);
      core_reset_release();
    endtask

    task automatic wait_operational();
      waiting_for = "ready after a core reset";
      wait (core_state == CORE_RUN);
      waiting_for = "";
    endtask

    task automatic axi_reset_assert();
      @(posedge clk);
      #(period_ns * 0.3);
      s_axi_aresetn     = 1'b0;
      axi_fall          = cycle;
      axi_reset_pending = 1'b1;
    endtask

    task automatic axi_reset_release();
      @(posedge clk);
      #(period_ns * 0.3);
      if (s_axi_aresetn === 1'b0)
        phase_load_cycles.push_back(cycle + 3);
      s_axi_aresetn     = 1'b1;
      axi_rise          = cycle;
      axi_release_edges = 0;
    endtask

    // ------------------------------------------------------------------------
    // Start-up with both resets, configuration written while the core is held
    // ------------------------------------------------------------------------
    task automatic start_up(bit refresh);
      logic [31:0] data;
      wait_cycles(8);
      axi_reset_release();
      wait_cycles(6);
      reg_read(REG_PARAMS, data);
      depth = data[7:0];
      if (depth < 16 || depth > MAX_DEPTH) begin
        bench_error($sformatf("PARAMS gives LIST_DEPTH %0d, outside 16..24", depth));
        depth = MAX_DEPTH;
      end
      model = new(depth);
      reg_check(REG_PARAMS);
      reg_check(REG_ID);
      reg_check(REG_CTRL);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_CTRL, {31'd0, refresh});
      for (int q = 0; q < QUEUES; q++)
        if (start_threshold[q] != 24'hFF_FFFF)
          reg_write(REG_THRESHOLD + 12'(4 * q), {8'd0, start_threshold[q]});
      reg_write(REG_IRQ_ENABLE, {30'd0, start_irq_enable});
      core_reset_release();
      wait_operational();
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    task automatic make_keys(int count, int queue_low, int queue_high);
      key_count = count;
      for (int k = 0; k < count; k++) begin
        key_flow[k]  = random_word();
        key_queue[k] = 5'(queue_low + random_below(queue_high - queue_low + 1));
      end
    endtask

    task automatic traffic(int enq, int deq);
      enq_percent = enq;
      deq_percent = deq;
      gen_mode    = GEN_RANDOM;
    endtask

    // Presents what is left of the script and waits until all of it is taken
    task automatic run_script();
      gen_mode    = GEN_SCRIPT;
      waiting_for = "events to be taken";
      wait (script_count == 0 && !gen_enq_on && !gen_deq_on);
      waiting_for = "";
      gen_mode    = GEN_OFF;
    endtask

    // Stops new events; those presented stay until taken
    task automatic traffic_stop();
      run_script();
    endtask

    function automatic event_t make_event(logic [31:0] flow, logic [4:0] queue, int len);
      event_t e;
      e.flow  = flow;
      e.queue = queue;
      e.len   = 14'(len);
      return e;
    endfunction

    function automatic void script_group(int gap, bit enq_on, event_t enq, bit deq_on, event_t deq);
      script_item_t item;
      item.gap       = gap;
      item.enq_valid = enq_on;
      item.enq       = enq;
      item.deq_valid = deq_on;
      item.deq       = deq;
      script.push_back(item);
      script_count++;
    endfunction

    function automatic void script_enqueue(int gap, event_t e);
      script_group(gap, 1'b1, e, 1'b0, '0);
    endfunction

    function automatic void script_dequeue(int gap, event_t e);
      script_group(gap, 1'b0, '0, 1'b1, e);
    endfunction

    // Every waiting packet is dequeued
    task automatic drain_pool();
      traffic_stop();
      foreach (pool[i])
        script_dequeue(0, pool[i]);
      run_script();
    endtask

    // Stops traffic, lets the pipeline and the stream empty
    task automatic wait_quiet(bit drain_telemetry = 1'b1);
      traffic_stop();
      if (drain_telemetry)
        tlm_mode = TLM_ON;
      quiet_drain = drain_telemetry;
      quiet_count = 0;
      waiting_for = "a quiet point";
      wait (quiet_count >= 60);
      waiting_for = "";
      quiet_reached(drain_telemetry);
      wait_cycles(4);
    endtask

    function automatic void quiet_reached(bit drain_telemetry);
      if (drain_telemetry && core_state == CORE_RUN) begin
        model.telemetry_drained();
        if (tlm_valid === 1'b1)
          bench_error("telemetry still valid at a quiet point");
      end
    endfunction

    // Threshold written while no enqueue of its queue is in flight
    task automatic set_threshold(int q, logic [23:0] value);
      logic [31:0] saved_mask;
      saved_mask        = enq_queue_mask;
      enq_queue_mask[q] = 1'b0;
      while (gen_enq_on && gen_enq.queue == 5'(q))
        @(posedge clk);
      wait_cycles(40);
      reg_write(REG_THRESHOLD + 12'(4 * q), {8'd0, value});
      wait_cycles(WRITE_SPAN + 2);
      enq_queue_mask[q] = saved_mask[q];
    endtask

    // ------------------------------------------------------------------------
    // Captured packets
    // ------------------------------------------------------------------------
    function automatic int captured_packets();
      int n;
      n = 0;
      foreach (captured[i])
        if (captured[i][63])
          n++;
      return n;
    endfunction

    // Word position of packet p in the capture
    function automatic int captured_start(int p);
      int n;
      n = 0;
      foreach (captured[i])
        if (captured[i][63]) begin
          if (n == p)
            return i;
          n++;
        end
      return -1;
    endfunction

    function automatic bit packet_holds_flow(int p, logic [31:0] flow, logic [4:0] queue);
      int start;
      start = captured_start(p);
      if (start < 0)
        return 1'b0;
      for (int i = 1; i <= depth && start + i < captured.size(); i++)
        if (captured[start + i][58:27] == flow && captured[start + i][26:22] == queue)
          return 1'b1;
      return 1'b0;
    endfunction

    // Count sent for a flow in packet p, -1 when absent
    function automatic int packet_count(int p, logic [31:0] flow, logic [4:0] queue);
      int start;
      start = captured_start(p);
      if (start < 0)
        return -1;
      for (int i = 1; i <= depth && start + i < captured.size(); i++)
        if (captured[start + i][58:27] == flow && captured[start + i][26:22] == queue)
          return int'(captured[start + i][21:0]);
      return -1;
    endfunction

    function automatic int packet_entries(int p);
      int start;
      start = captured_start(p);
      return (start < 0) ? -1 : int'(captured[start][52:48]);
    endfunction

    function automatic void expect_true(bit condition, string message);
      if (!condition)
        bench_error(message);
    endfunction

    // ------------------------------------------------------------------------
    // Saturation events on demand
    // ------------------------------------------------------------------------
    // Free entry that no key of the random traffic can reach
    function automatic int free_entry(int from);
      for (int i = 0; i < 1024; i++) begin
        int index;
        bit used;
        index = (from + i) % 1024;
        used  = model.table_word[index].valid;
        for (int k = 0; k < key_count && !used; k++)
          if (table_index(key_flow[k], key_queue[k]) == 10'(index))
            used = 1'b1;
        if (!used)
          return index;
      end
      bench_error("bench: no free table entry left for a saturation");
      return from;
    endfunction

    // The enqueue of lost collides with a blocker that then leaves, and a
    // smaller claim of the same key takes the entry. The dequeue of lost,
    // left to the caller, then holds the count at zero. No total of these
    // events is held at either end, so that is the only saturation.
    function automatic event_t saturation_setup(int index, int tag, output event_t claim);
      event_t blocker;
      event_t lost;
      blocker = entry_event(index, 12, 3000 + tag, 64);
      lost    = entry_event(index, 13, 4000 + tag, 1500);
      claim   = entry_event(index, 13, 4000 + tag, 100);
      script_enqueue(0, blocker);
      script_enqueue(0, lost);
      script_dequeue(0, blocker);
      script_enqueue(0, claim);
      return lost;
    endfunction

    // One count saturation in a pause of the random traffic, whose claim is
    // left for the traffic to dequeue
    task automatic saturate_in_traffic(int tag);
      event_t lost;
      event_t claim;
      int     enq_rate;
      int     deq_rate;
      enq_rate = enq_percent;
      deq_rate = deq_percent;
      traffic_stop();
      lost = saturation_setup(free_entry(37 * tag), tag, claim);
      script_dequeue(0, lost);
      run_script();
      traffic(enq_rate, deq_rate);
    endtask

    // Reads of IRQ_STATUS, IRQ_ENABLE and ID and a status clear, queued
    // together so that the first goes out at the first edge the master can use
    function automatic void queue_first_accesses(bit clear_first, logic [31:0] clear_bits);
      if (clear_first)
        axi_push(AXI_WRITE, REG_IRQ_STATUS, clear_bits, 4'hF, '0, 1'b0);
      axi_push(AXI_READ, '0, '0, '0, REG_IRQ_STATUS, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_IRQ_ENABLE, 1'b1);
      axi_push(AXI_READ, '0, '0, '0, REG_ID, 1'b1);
      if (!clear_first)
        axi_push(AXI_WRITE, REG_IRQ_STATUS, clear_bits, 4'hF, '0, 1'b0);
    endfunction

    task automatic first_accesses(bit clear_first, logic [31:0] clear_bits);
      queue_first_accesses(clear_first, clear_bits);
      axi_wait();
    endtask

    // ========================================================================
    // Tests
    // ========================================================================
    // ------------------------------------------------------------------------
    // Sustained workload on both ports
    // ------------------------------------------------------------------------
    task automatic test_workload();
      real rate;
      for (int q = 0; q < 4; q++)
        start_threshold[q] = 24'd45000;
      start_irq_enable   = 3'b111;
      start_up(1'b1);
      make_keys(KEYS, 0, 31);
      len_min     = 64;
      len_max     = 9000;
      tlm_mode    = TLM_RANDOM;
      tlm_percent = 95;

      // Packets waiting in the buffer before both ports run
      traffic(100, 0);
      wait_cycles(300);
      traffic(100, 100);
      wait_cycles(20);

      measuring = 1'b1;
      while (measure_groups < 4000)
        @(posedge clk);
      measuring = 1'b0;
      rate = real'(measure_events) / real'(measure_cycles);
      $display("qot_tb: %0d groups, %0d events in %0d cycles", measure_groups, measure_events,
               measure_cycles);
      $display("FIGURE updates_per_cycle %0.3f", rate);
      if (rate < 1.75)
        bench_error($sformatf("throughput %0.3f updates per cycle, below 1.75", rate));

      wait_quiet();
      check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone in mid-traffic, totals while old packets drain
    // ------------------------------------------------------------------------
    task automatic test_core_reset();
      logic [31:0] data;
      logic [31:0] saturations;
      logic [31:0] totals;
      event_t      old_packet;
      start_threshold[3] = 24'd60000;
      start_threshold[4] = 24'd90000;
      start_irq_enable   = 3'b111;
      start_up(1'b1);
      make_keys(300, 0, 7);
      heavy_percent = 20;
      tlm_mode      = TLM_RANDOM;
      tlm_percent   = 80;

      // Occupied queues, and SATURATED set for the reset to clear
      traffic(100, 30);
      wait_cycles(700);
      saturate_in_traffic(1);
      traffic(100, 100);
      wait_cycles(100);

      // Reset with both ports presenting events
      core_reset_assert();
      wait_cycles(10);
      reg_check(REG_ENQ_EVENTS);
      reg_check(REG_TOTAL + 12'(4 * 3));
      reg_check(REG_STATUS);
      reg_check(REG_IRQ_STATUS);
      reg_check(REG_STAMP_LOW);
      reg_check(REG_SNAPSHOTS_TAKEN);
      reg_check(REG_THRESHOLD + 12'(4 * 3));
      reg_check(REG_CTRL);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_COUNTER_CLEAR, 32'd1);
      reg_write(REG_IRQ_STATUS, 32'd7);
      core_reset_release();

      // From the release of the pin, still clearing
      first_accesses(1'b0, 32'd7);
      wait_cycles(40);
      reg_check(REG_STATUS);
      reg_check(REG_ENQ_EVENTS);
      reg_check(REG_QUEUE_COLLISIONS + 12'(4 * 3));
      wait_operational();
      queue_first_accesses(1'b0, 32'd7);
      wait_cycles(2);
      expect_true(first_accept == 0,
                  $sformatf("first events after the core reset taken in operational cycle %0d, not 0",
                            first_accept));

      // Old packets drain into empty totals
      traffic(20, 100);
      wait_cycles(1500);
      drain_pool();
      wait_quiet();
      check_registers();
      for (int q = 0; q < 8; q++) begin
        reg_read(REG_TOTAL + 12'(4 * q), data);
        expect_true(data == 0, $sformatf("TOTAL[%0d] is %0d with every packet drained", q, data));
      end
      reg_read(REG_TOTAL_SATURATIONS, data);
      expect_true(data != 0, "no total saturated while packets from before the reset drained");

      // One-cycle reset pulse in mid-traffic
      traffic(100, 60);
      wait_cycles(400);
      core_reset(1);
      wait_operational();
      queue_first_accesses(1'b1, 32'd7);
      wait_cycles(600);
      wait_quiet();
      check_registers();

      // Reset while idle, then traffic again
      core_reset(20);
      wait_operational();
      first_accesses(1'b0, 32'd3);
      traffic(100, 60);
      wait_cycles(600);
      wait_quiet();
      check_registers();

      // Count and total saturate at the top: one flow in every bank past 2^22-1,
      // their queue past 2^24-1 (which also crosses the reset threshold), in a
      // table that a core reset has emptied
      drain_pool();
      wait_quiet();
      core_reset(4);
      wait_operational();
      first_accesses(1'b1, 32'd7);
      reg_read(REG_COUNT_SATURATIONS, saturations);
      for (int i = 0; i < 260; i++)
        for (int b = 0; b < BANKS; b++)
          script_enqueue(0, make_event(flow_for_index(10'(328 + b), 5'd10, 22'(7 + b)), 5'd10, 16383));
      run_script();
      wait_quiet();
      check_registers(1'b0);
      reg_read(REG_TOTAL + 12'(4 * 10), data);
      expect_true(data == 32'h00FF_FFFF, $sformatf("TOTAL[10] is 0x%06h, expected saturated", data));

      // The 257th to 260th enqueue of each flow saturate
      reg_read(REG_COUNT_SATURATIONS, data);
      expect_true(data - saturations == 4 * BANKS,
                  $sformatf("%0d count saturations from 260 enqueues of 16383 bytes in each bank, expected %0d",
                            data - saturations, 4 * BANKS));
      drain_pool();
      wait_quiet();
      check_registers();

      // SATURATED from a total alone: a packet enqueued before a core reset
      // is dequeued after it, from an empty total and a free entry
      old_packet = make_event(flow_for_index(10'd517, 5'd11, 22'd99), 5'd11, 3000);
      script_enqueue(0, old_packet);
      run_script();
      wait_quiet();
      core_reset(4);
      wait_operational();
      first_accesses(1'b0, 32'd7);
      reg_read(REG_COUNT_SATURATIONS, saturations);
      reg_read(REG_TOTAL_SATURATIONS, totals);
      script_dequeue(0, old_packet);
      run_script();
      wait_quiet();
      check_registers(1'b0);
      reg_read(REG_IRQ_STATUS, data);
      expect_true(data == 32'd4, $sformatf("total held at zero alone: IRQ_STATUS 0x%0h, expected 0x4", data));
      reg_read(REG_COUNT_SATURATIONS, data);
      expect_true(data == saturations,
                  $sformatf("total held at zero alone: COUNT_SATURATIONS went from %0d to %0d", saturations, data));
      reg_read(REG_TOTAL_SATURATIONS, data);
      expect_true(data == totals + 1,
                  $sformatf("total held at zero alone: TOTAL_SATURATIONS went from %0d to %0d", totals, data));
    endtask

    // ------------------------------------------------------------------------
    // Register reset alone in mid-traffic, with accesses outstanding
    // ------------------------------------------------------------------------
    task automatic register_reset_trial(bit do_write, logic [11:0] waddr, logic [31:0] wdata,
                                        logic [11:0] raddr, bit hold, int offset, int low_cycles,
                                        bit clear_first, logic [31:0] clear_bits);
      axi_hold_responses = hold;
      axi_push(do_write ? AXI_BOTH : AXI_READ, waddr, wdata, 4'hF, raddr, 1'b1);
      wait_cycles(offset);
      axi_reset_assert();
      wait_cycles(low_cycles - 1);
      axi_reset_release();
      axi_hold_responses = 1'b0;
      wait (!axi_reset_pending);
      $display("qot_tb: register reset in cycle %0d: write %s, read %s, transaction %s", axi_fall,
               !do_write ? "none" : axi_write_done ? $sformatf("performed in cycle %0d", axi_write_cycle) : "not taken",
               axi_ar_done ? $sformatf("taken in cycle %0d", axi_read_cycle) : "not taken",
               axi_aborted ? "abandoned" : "completed");

      // First accesses after the reset
      first_accesses(clear_first, clear_bits);
      reg_check(REG_CTRL);
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_THRESHOLD + 12'(4 * 6));
      reg_check(REG_ID);
    endtask

    task automatic test_axi_reset();
      start_threshold[6] = 24'd40000;
      start_irq_enable   = 3'b111;
      start_up(1'b1);
      make_keys(400, 0, 15);
      tlm_mode    = TLM_RANDOM;
      tlm_percent = 90;
      traffic(100, 60);
      wait_cycles(800);

      // Queue 6 stays without enqueues while its threshold returns to reset
      enq_queue_mask[6] = 1'b0;
      wait_cycles(40);

      // SATURATED stays set through the resets and clears below
      saturate_in_traffic(1);
      wait_cycles(40);

      register_reset_trial(1'b1, REG_COUNTER_CLEAR, 32'd1, REG_ID, 1'b1, 2, 12, 1'b0, 32'd3);
      wait_quiet();
      check_registers();
      reg_write(REG_IRQ_ENABLE, 32'd7);

      traffic(100, 60);
      wait_cycles(200);
      register_reset_trial(1'b1, REG_COUNTER_CLEAR, 32'd1, REG_ID, 1'b1, 5, 12, 1'b0, 32'd3);
      wait_quiet();
      check_registers();
      reg_write(REG_IRQ_ENABLE, 32'd7);

      traffic(100, 60);
      wait_cycles(200);
      register_reset_trial(1'b1, REG_IRQ_STATUS, 32'd6, REG_CTRL, 1'b1, 1, 1, 1'b0, 32'd3);
      wait_quiet();
      check_registers();
      reg_write(REG_IRQ_ENABLE, 32'd7);

      traffic(100, 60);
      saturate_in_traffic(2);
      wait_cycles(200);
      register_reset_trial(1'b1, REG_THRESHOLD + 12'(4 * 9), 32'h00FF_FFFF, REG_CTRL, 1'b0, 3, 40,
                           1'b1, 32'd3);
      wait_cycles(300);
      register_reset_trial(1'b0, '0, '0, REG_ID, 1'b0, 0, 1, 1'b1, 32'd3);
      wait_cycles(300);
      register_reset_trial(1'b1, REG_IRQ_ENABLE, 32'd7, REG_CTRL, 1'b0, 4, 3, 1'b0, 32'd7);
      wait_quiet();
      check_registers();

      // Tracking goes on with a new threshold
      reg_write(REG_IRQ_ENABLE, 32'd7);
      traffic(100, 60);
      set_threshold(6, 24'd40000);
      enq_queue_mask[6] = 1'b1;
      wait_cycles(1200);
      wait_quiet();
      check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Core reset in the middle of a telemetry packet
    // ------------------------------------------------------------------------
    // Traffic can leave every total above its threshold, so a probe crosses
    // the cut queue's threshold of 1 whenever no snapshot is owed
    localparam int CUT_QUEUE = 8;

    task automatic provoke_snapshot(int tag);
      event_t    probe;
      gen_mode_e mode;
      probe = probe_event(CUT_QUEUE, tag);
      mode  = gen_mode;
      script_enqueue(0, probe);
      script_dequeue(0, probe);
      run_script();
      gen_mode = mode;
    endtask

    task automatic wait_mid_packet(int low, int high);
      int waited;
      int probes;
      waited = 0;
      probes = 0;
      while (!(model.in_packet && model.packet_word >= low && model.packet_word <= high)) begin
        if (waited > 0 && waited % 400 == 0 && !model.snapshots_owed()) begin
          provoke_snapshot(probes);
          probes++;
        end
        @(posedge clk);
        waited++;
        if (waited > 4000) begin
          bench_error($sformatf("bench: no packet on the port to cut after %0d probes", probes));
          return;
        end
      end
      $display("qot_tb: word %0d of a packet on the port after %0d cycles and %0d probes",
               model.packet_word, waited, probes);
    endtask

    task automatic test_tlm_cut();
      start_threshold[1]         = 24'd30000;
      start_threshold[2]         = 24'd30000;
      start_threshold[CUT_QUEUE] = 24'd1;
      start_up(1'b1);
      make_keys(200, 0, 3);
      tlm_mode     = TLM_RANDOM;
      tlm_percent  = 30;
      swing_period = 150;
      traffic(100, 40);

      // Cut under back-pressure
      wait_mid_packet(3, depth - 3);
      core_reset(6);
      wait_operational();
      wait_cycles(1500);

      // Long back-pressure, then bursts
      tlm_mode = TLM_OFF;
      wait_cycles(2500);
      tlm_mode    = TLM_BURST;
      tlm_percent = 70;
      wait_cycles(2500);

      // Full speed until the stream has settled the open crossings
      tlm_mode = TLM_ON;
      wait_cycles(2000);

      // Cut with the port taking words
      wait_mid_packet(2, depth - 2);
      core_reset(3);
      wait_operational();
      wait_cycles(1000);
      wait_quiet();
      check_registers();
      expect_true(packets_cut >= 2, $sformatf("only %0d packets were cut by a reset", packets_cut));
    endtask

    // ------------------------------------------------------------------------
    // List update of split and unsplit groups
    // ------------------------------------------------------------------------
    task automatic test_list_order();
      event_t listed [$];
      event_t a_event;
      event_t b_event;
      event_t c_event;
      event_t probe;
      bit     split;
      bit     crossing;

      start_up(1'b0);
      for (int variant = 0; variant < 4; variant++) begin
        split    = variant[0];
        crossing = variant[1];

        // Fresh core, thresholds written while it is held
        core_reset_assert();
        wait_cycles(4);
        reg_write(REG_THRESHOLD + 12'(4 * 9), crossing ? 32'd1000 : 32'h00FF_FFFF);
        reg_write(REG_THRESHOLD + 12'(4 * 12), 32'd1);
        core_reset_release();
        wait_operational();
        captured.delete();

        // Full list: B holds 1500, C is the lowest at 600
        listed.delete();
        b_event = make_event(flow_for_index(10'(8 * 20 + 3), 5'd0, 22'(1000 + variant)), 5'd0, 1500);
        c_event = make_event(flow_for_index(10'(8 * 30 + 6), 5'd0, 22'(1100 + variant)), 5'd0, 600);
        listed.push_back(b_event);
        listed.push_back(c_event);
        for (int i = 0; i < depth - 2; i++)
          listed.push_back(make_event(flow_for_index(10'(8 * (40 + i) + (i % 8)), 5'd0,
                                                     22'(2000 + 100 * variant + i)),
                                      5'd0, 700 + 40 * i));
        foreach (listed[i])
          script_enqueue(0, listed[i]);

        // A new flow A and the whole of B in one group
        a_event = make_event(flow_for_index(split ? 10'(8 * 70 + 3) : 10'(8 * 70 + 5), 5'd9,
                                            22'(3000 + variant)), 5'd9, 1000);
        script_group(10, 1'b1, a_event, 1'b1, b_event);

        // Probe crossing afterwards
        probe = make_event(flow_for_index(10'(8 * 90 + 1), 5'd12, 22'(4000 + variant)), 5'd12, 1);
        script_enqueue(40, probe);
        run_script();
        wait_quiet();
        check_registers(1'b0);

        // Outcome worked out by hand from the list rule
        if (crossing) begin
          expect_true(captured_packets() == 2,
                      $sformatf("variant %0d: %0d packets, expected 2", variant, captured_packets()));
          expect_true(packet_entries(0) == depth, $sformatf("variant %0d: crossing snapshot n %0d",
                                                            variant, packet_entries(0)));
          expect_true(packet_holds_flow(0, a_event.flow, a_event.queue),
                      $sformatf("variant %0d: A missing from the crossing snapshot", variant));
          expect_true(packet_holds_flow(0, b_event.flow, b_event.queue) == split,
                      $sformatf("variant %0d: B %s the crossing snapshot", variant,
                                split ? "missing from" : "still in"));
          expect_true(packet_holds_flow(0, c_event.flow, c_event.queue) == !split,
                      $sformatf("variant %0d: C %s the crossing snapshot", variant,
                                split ? "still in" : "missing from"));
        end else begin
          expect_true(captured_packets() == 1,
                      $sformatf("variant %0d: %0d packets, expected 1", variant, captured_packets()));
        end
        begin
          int p;
          p = captured_packets() - 1;
          expect_true(packet_entries(p) == depth, $sformatf("variant %0d: probe snapshot n %0d",
                                                            variant, packet_entries(p)));
          expect_true(packet_holds_flow(p, a_event.flow, a_event.queue),
                      $sformatf("variant %0d: A missing from the probe snapshot", variant));
          expect_true(!packet_holds_flow(p, b_event.flow, b_event.queue),
                      $sformatf("variant %0d: B still in the probe snapshot", variant));
          expect_true(packet_holds_flow(p, c_event.flow, c_event.queue) == !split,
                      $sformatf("variant %0d: C %s the probe snapshot", variant,
                                split ? "still in" : "missing from"));
          expect_true(packet_holds_flow(p, probe.flow, probe.queue) == split,
                      $sformatf("variant %0d: probe entry %s the probe snapshot", variant,
                                split ? "missing from" : "in"));
        end
      end

      test_merges();
    endtask

    // ------------------------------------------------------------------------
    // Same-entry groups, one merged bank operation each
    // ------------------------------------------------------------------------
    function automatic event_t entry_event(int index, int queue, int tag, int len);
      return make_event(flow_for_index(10'(index), 5'(queue), 22'(6000 + tag)), 5'(queue), len);
    endfunction

    task automatic test_merges();
      event_t old_h;
      event_t old_k;
      event_t old_g;
      event_t old_m;
      event_t probe;

      // Packets left in the buffer across a core reset
      old_h = entry_event(700, 2, 1, 5000);
      old_k = entry_event(720, 3, 2, 700);
      old_g = entry_event(730, 2, 3, 300);
      old_m = entry_event(740, 4, 4, 800);
      script_enqueue(0, old_h);
      script_enqueue(0, old_k);
      script_enqueue(0, old_g);
      script_enqueue(0, old_m);
      run_script();
      wait_quiet();
      core_reset_assert();
      wait_cycles(4);
      reg_write(REG_THRESHOLD + 12'(4 * 14), 32'd1);
      core_reset_release();
      wait_operational();

      // Owner, then enqueue and dequeue of the same key in one group
      script_enqueue(0, entry_event(710, 2, 10, 1000));
      script_enqueue(0, entry_event(710, 2, 10, 500));
      script_group(0, 1'b1, entry_event(710, 2, 10, 250), 1'b1, entry_event(710, 2, 10, 1000));

      // Claim and free in one operation
      script_group(2, 1'b1, entry_event(730, 2, 3, 300), 1'b1, old_g);

      // Dequeue larger than the count after the enqueue: saturates and frees
      script_enqueue(0, entry_event(700, 2, 1, 100));
      script_group(0, 1'b1, entry_event(700, 2, 1, 50), 1'b1, old_h);

      // Two foreign keys on an owned entry, then a foreign enqueue with the owner's dequeue
      script_enqueue(0, entry_event(720, 2, 20, 900));
      script_group(0, 1'b1, entry_event(720, 5, 21, 400), 1'b1, old_k);
      script_group(1, 1'b1, entry_event(720, 6, 22, 400), 1'b1, entry_event(720, 2, 20, 900));

      // A claim by the enqueue, the dequeue of another key collides
      script_group(0, 1'b1, entry_event(740, 7, 23, 600), 1'b1, old_m);

      // Zero length claims an entry, a zero-length dequeue frees it
      script_enqueue(0, entry_event(750, 2, 24, 0));
      script_enqueue(3, entry_event(751, 2, 25, 0));
      script_dequeue(0, entry_event(750, 2, 24, 0));

      // Back-to-back operations on one entry
      for (int i = 0; i < 6; i++)
        script_group(0, 1'b1, entry_event(760, 2, 26, 100 + i), i > 0,
                     entry_event(760, 2, 26, 100 + i - 1));

      probe = entry_event(770, 14, 27, 1);
      script_enqueue(4, probe);
      run_script();
      wait_quiet();
      check_registers();

      // Counted by hand from the groups above
      begin
        logic [31:0] data;
        reg_read(REG_COLLISIONS, data);
        expect_true(data == 4, $sformatf("merged groups: COLLISIONS %0d, expected 4", data));
        reg_read(REG_COUNT_SATURATIONS, data);
        expect_true(data == 1, $sformatf("merged groups: COUNT_SATURATIONS %0d, expected 1", data));
      end

      test_idle_bank_rows();
      test_merged_dequeues();
    endtask

    // ------------------------------------------------------------------------
    // Enqueue and dequeue of one key in one group, in every bank
    // ------------------------------------------------------------------------
    // Each dequeue takes a packet whose enqueue collided with a blocker that
    // has left, so the dequeue can take more than the entry holds.
    task automatic merged_dequeue_phase(int row, int owned, int claim, int taken, int saturations,
                                        ref event_t key [BANKS]);
      event_t      blocker;
      event_t      lost;
      logic [31:0] collisions_before;
      logic [31:0] saturations_before;
      logic [31:0] data;

      reg_read(REG_COLLISIONS, collisions_before);
      reg_read(REG_COUNT_SATURATIONS, saturations_before);
      for (int b = 0; b < BANKS; b++) begin
        blocker = entry_event(8 * row + b, 0, 100 + 8 * row + b, 64);
        lost    = entry_event(8 * row + b, 4, 200 + 8 * row + b, taken);
        key[b]  = entry_event(8 * row + b, 4, 200 + 8 * row + b, 0);
        script_enqueue(0, blocker);
        script_enqueue(0, lost);
        script_dequeue(0, blocker);
        if (owned > 0)
          script_enqueue(0, entry_event(8 * row + b, 4, 200 + 8 * row + b, owned));
        script_group(0, 1'b1, entry_event(8 * row + b, 4, 200 + 8 * row + b, claim), 1'b1, lost);
      end
      run_script();
      wait_quiet();
      check_registers(1'b0);

      // Worked by hand: each lost enqueue collides
      reg_read(REG_COLLISIONS, data);
      expect_true(data - collisions_before == BANKS,
                  $sformatf("row %0d, %0d owned, %0d claimed, %0d taken: %0d collisions, expected %0d",
                            row, owned, claim, taken, data - collisions_before, BANKS));
      reg_read(REG_COUNT_SATURATIONS, data);
      expect_true(data - saturations_before == saturations,
                  $sformatf("row %0d, %0d owned, %0d claimed, %0d taken: %0d count saturations, expected %0d",
                            row, owned, claim, taken, data - saturations_before, saturations));
    endtask

    task automatic test_merged_dequeues();
      event_t below [BANKS];
      event_t remainder [BANKS];
      event_t freed [BANKS];
      int     p;

      // Free entry: below zero, then a remainder of 500
      merged_dequeue_phase(6, 0, 1000, 1500, BANKS, below);
      merged_dequeue_phase(7, 0, 1500, 1000, 0, remainder);

      // Owned entry of 300 taken below zero
      captured.delete();
      merged_dequeue_phase(5, 300, 200, 1500, BANKS, freed);
      script_enqueue(4, entry_event(790, 9, 29, 1000));
      run_script();
      wait_quiet();
      check_registers(1'b0);

      // Row 7 keeps its remainders, rows 5 and 6 were freed
      p = captured_packets() - 1;
      expect_true(captured_packets() == 1,
                  $sformatf("merged dequeues: %0d packets, expected 1", captured_packets()));
      for (int b = 0; b < BANKS; b++) begin
        expect_true(packet_count(p, remainder[b].flow, remainder[b].queue) == 500,
                    $sformatf("merged dequeues: bank %0d row 7 sent with count %0d, expected 500",
                              b, packet_count(p, remainder[b].flow, remainder[b].queue)));
        expect_true(packet_count(p, freed[b].flow, freed[b].queue) == -1 &&
                    packet_count(p, below[b].flow, below[b].queue) == -1,
                    $sformatf("merged dequeues: bank %0d row 5 or 6 still listed after its count fell below zero",
                              b));
      end
    endtask

    // ------------------------------------------------------------------------
    // Row 0 of each bank after a split group whose dequeue met a free row
    // ------------------------------------------------------------------------
    task automatic test_idle_bank_rows();
      event_t      owner [BANKS];
      event_t      blocker;
      event_t      lost;
      logic [31:0] collisions;
      logic [31:0] data;
      int          p;

      reg_read(REG_COLLISIONS, collisions);
      captured.delete();

      for (int b = 0; b < BANKS; b++) begin
        owner[b] = entry_event(b, 2, 40 + b, 300);
        blocker  = entry_event(8 + b, 0, 80 + b, 64);
        lost     = entry_event(8 + b, 3, 90 + b, 2056);

        // Packet lost to a collision on row 1, whose blocker then leaves
        script_enqueue(0, blocker);
        script_enqueue(0, lost);
        script_dequeue(0, blocker);

        // Owner on row 0 split from the lost packet's dequeue, a new owner on row 1
        script_group(0, 1'b1, owner[b], 1'b1, lost);
        script_enqueue(0, entry_event(8 + b, 2, 70 + b, 200));

        // Foreign key on row 0 after empty steps, the owner after another bank's step
        script_enqueue(3, entry_event(b, 5, 50 + b, 50));
        script_enqueue(0, entry_event(8 * 3 + (b + 1) % BANKS, 2, 60 + b, 70));
        script_enqueue(0, entry_event(b, 2, 40 + b, 100));
      end
      script_enqueue(4, entry_event(780, 12, 28, 1));
      run_script();
      wait_quiet();
      check_registers(1'b0);

      // Worked by hand: three collisions per bank, every owner at 400
      reg_read(REG_COLLISIONS, data);
      expect_true(data - collisions == 3 * BANKS,
                  $sformatf("row 0 after a split: %0d collisions, expected %0d", data - collisions,
                            3 * BANKS));
      p = captured_packets() - 1;
      expect_true(captured_packets() == 1,
                  $sformatf("row 0 after a split: %0d packets, expected 1", captured_packets()));
      for (int b = 0; b < BANKS; b++)
        expect_true(packet_count(p, owner[b].flow, owner[b].queue) == 400,
                    $sformatf("row 0 after a split: owner in bank %0d sent with count %0d, expected 400",
                              b, packet_count(p, owner[b].flow, owner[b].queue)));
    endtask

    // ------------------------------------------------------------------------
    // Snapshot contents, shadow window, full ring
    // ------------------------------------------------------------------------
    function automatic event_t probe_event(int q, int tag);
      return make_event(flow_for_index(10'(600 + 8 * q + (tag % 8)), 5'(q), 22'(5000 + tag)), 5'(q), 1);
    endfunction

    task automatic test_snapshot();
      event_t      probes [$];
      event_t      flows [$];
      logic [31:0] data;
      logic [31:0] dropped_before;

      for (int q = 20; q < 32; q++)
        start_threshold[q] = 24'd1;
      start_up(1'b1);

      // Partly filled list
      captured.delete();
      for (int i = 0; i < 5; i++)
        script_enqueue(0, make_event(flow_for_index(10'(17 * i + 3), 5'd0, 22'(100 + i)), 5'd0,
                                     1000 * (i + 1)));
      probes.push_back(probe_event(20, 0));
      script_enqueue(5, probes[0]);
      run_script();
      wait_quiet();
      expect_true(captured_packets() == 1 && packet_entries(0) == 6,
                  $sformatf("partial list: %0d packets, n %0d, expected one of 6",
                            captured_packets(), packet_entries(0)));

      // Full list
      captured.delete();
      for (int i = 0; i < 40; i++)
        script_enqueue(0, make_event(flow_for_index(10'(200 + 11 * i), 5'd1, 22'(200 + i)), 5'd1,
                                     2000 + 50 * i));
      probes.push_back(probe_event(21, 1));
      script_enqueue(5, probes[1]);
      run_script();
      wait_quiet();
      expect_true(captured_packets() == 1 && packet_entries(0) == depth,
                  $sformatf("full list: %0d packets, n %0d", captured_packets(), packet_entries(0)));
      check_registers(1'b0);

      // SHADOW_BUSY read inside and after the copy of a snapshot
      probes.push_back(probe_event(26, 30));
      script_enqueue(0, probes[2]);
      run_script();
      wait_cycles(12);
      reg_check(REG_STATUS);
      expect_true(axi_result[1], "SHADOW_BUSY low while a snapshot is copied");
      wait_cycles(40);
      reg_check(REG_STATUS);
      wait_quiet();
      captured.delete();

      // Shadow busy window: crossings at t, t+1, t+depth+1, t+depth+2
      captured.delete();
      reg_read(REG_SNAPSHOTS_DROPPED, dropped_before);
      for (int i = 0; i < 4; i++)
        probes.push_back(probe_event(22 + i, 2 + i));
      script_enqueue(0, probes[3]);
      script_enqueue(0, probes[4]);
      script_enqueue(depth - 1, probes[5]);
      script_enqueue(0, probes[6]);
      run_script();
      wait_quiet();
      expect_true(captured_packets() == 2,
                  $sformatf("shadow window: %0d packets, expected 2", captured_packets()));
      if (captured_packets() == 2)
        expect_true(captured[captured_start(1)][39:0] - captured[0][39:0] == 40'(depth + 2),
                    $sformatf("shadow window: stamps %0d apart, expected %0d",
                              captured[captured_start(1)][39:0] - captured[0][39:0], depth + 2));
      reg_read(REG_SNAPSHOTS_DROPPED, data);
      expect_true(data - dropped_before == 2,
                  $sformatf("shadow window: %0d crossings dropped, expected 2", data - dropped_before));
      check_registers(1'b0);

      // Probe totals back to zero
      foreach (probes[i])
        script_dequeue(0, probes[i]);
      run_script();
      probes.delete();
      wait_quiet();

      // Ten slots fill while the port is held; later crossings are dropped
      reg_write(REG_IRQ_STATUS, 32'd3);
      reg_write(REG_IRQ_ENABLE, 32'd1);
      wait_quiet();
      check_registers(1'b0);
      captured.delete();
      reg_read(REG_SNAPSHOTS_DROPPED, dropped_before);
      tlm_mode = TLM_OFF;
      for (int i = 0; i < 12; i++) begin
        probes.push_back(probe_event(20 + i, 10 + i));
        script_enqueue(depth + 3, probes[i]);
      end
      run_script();
      wait_quiet(1'b0);
      status_slots = RING_SLOTS;
      reg_check(REG_STATUS);
      status_slots = 0;
      reg_read(REG_SNAPSHOTS_DROPPED, data);
      expect_true(data - dropped_before == 2,
                  $sformatf("full ring: %0d crossings dropped, expected 2", data - dropped_before));
      expect_true(irq === 1'b1, "full ring: irq low with DROPPED enabled");
      wait_quiet();
      expect_true(captured_packets() == RING_SLOTS,
                  $sformatf("full ring: %0d packets sent, expected %0d", captured_packets(), RING_SLOTS));
      check_registers(1'b0);
      reg_write(REG_IRQ_STATUS, 32'd1);
      wait_cycles(20);
      expect_true(irq === 1'b0, "irq still high after DROPPED was cleared");
      foreach (probes[i])
        script_dequeue(0, probes[i]);
      run_script();
      probes.delete();

      // SNAPSHOTS_DROPPED past 256: one crossing every other cycle with the port held
      wait_quiet();
      reg_read(REG_SNAPSHOTS_DROPPED, dropped_before);
      tlm_mode = TLM_OFF;
      probes.push_back(probe_event(20, 40));
      for (int i = 0; i < 300; i++) begin
        script_enqueue(0, probes[0]);
        script_dequeue(0, probes[0]);
      end
      run_script();
      wait_quiet(1'b0);
      reg_read(REG_SNAPSHOTS_DROPPED, data);
      expect_true(data - dropped_before >= 290,
                  $sformatf("%0d of 300 crossings dropped with the port held, expected at least 290",
                            data - dropped_before));
      wait_quiet();
      check_registers(1'b0);
      probes.delete();

      // Long and bursty back-pressure with traffic
      make_keys(300, 0, 19);
      heavy_percent = 10;
      set_threshold(2, 24'd40000);
      set_threshold(3, 24'd40000);
      reg_write(REG_IRQ_ENABLE, 32'd3);
      tlm_mode    = TLM_BURST;
      tlm_percent = 60;
      traffic(100, 70);
      wait_cycles(3000);
      tlm_mode = TLM_OFF;
      wait_cycles(1500);
      tlm_mode = TLM_RANDOM;
      tlm_percent = 50;
      wait_cycles(1000);
      wait_quiet();
      check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Register map, strobes and same-cycle cases
    // ------------------------------------------------------------------------
    task automatic make_colliding_keys(int count, int indices);
      logic [9:0] index;
      key_count = count;
      for (int k = 0; k < count; k++) begin
        key_queue[k] = 5'(random_below(8));
        index        = 10'(37 * random_below(indices));
        key_flow[k]  = flow_for_index(index, key_queue[k], 22'(random_word()));
      end
    endtask

    task automatic test_registers();
      logic [31:0] data;
      logic [11:0] read_only [$];
      logic [11:0] unmapped [$];
      event_t      probe;
      logic [2:0]  sweep_seen;

      start_up(1'b1);

      // CTRL, written only while the core is held
      core_reset_assert();
      wait_cycles(6);
      reg_write(REG_CTRL, 32'd0);
      reg_check(REG_CTRL);
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_check(REG_CTRL);
      reg_write(REG_CTRL, 32'd0, 4'b0000);
      reg_check(REG_CTRL);
      reg_write(REG_CTRL, 32'd0, 4'b1110);
      reg_check(REG_CTRL);
      core_reset_release();
      wait_operational();
      wait_cycles(10);

      // Read-only and unmapped addresses ignore writes
      read_only = '{REG_ID, REG_PARAMS, REG_STATUS, REG_ENQ_EVENTS, REG_DEQ_EVENTS, REG_COLLISIONS,
                    REG_COUNT_SATURATIONS, REG_TOTAL_SATURATIONS, REG_SNAPSHOTS_TAKEN,
                    REG_SNAPSHOTS_DROPPED, REG_TOTAL, REG_TOTAL + 12'h07C, REG_QUEUE_COLLISIONS,
                    REG_QUEUE_COLLISIONS + 12'h07C};
      unmapped  = '{12'h01C, 12'h040, 12'h044, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC,
                    12'h380, 12'h3FC, 12'h400, 12'h800, 12'hFFC};
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFF_FFFF);
        reg_check(read_only[i]);
      end
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_check(unmapped[i]);
      end
      check_registers();

      // IRQ_ENABLE with strobes
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'd0, 4'b0000);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'd0, 4'b1110);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'd4);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFB);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'd1);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'd0);
      reg_check(REG_IRQ_ENABLE);

      // Every threshold, then byte strobes
      for (int q = 0; q < QUEUES; q++)
        reg_write(REG_THRESHOLD + 12'(4 * q), {8'(q), 8'(q + 1), 8'(q + 2), 8'(q + 3)});
      for (int q = 0; q < QUEUES; q++)
        reg_check(REG_THRESHOLD + 12'(4 * q));

      // One byte lane at a time, each write with every byte changed
      for (int q = 0; q < QUEUES; q++)
        for (int b = 0; b < 4; b++) begin
          reg_write(REG_THRESHOLD + 12'(4 * q), ~{8'd0, reg_threshold[q]}, 4'(1 << b));
          reg_check(REG_THRESHOLD + 12'(4 * q));
        end
      for (int q = 0; q < QUEUES; q++)
        reg_write(REG_THRESHOLD + 12'(4 * q), 32'h00FF_FFFF);

      // Traffic, then every counter
      set_threshold(0, 24'd40000);
      set_threshold(1, 24'd40000);
      reg_write(REG_IRQ_ENABLE, 32'd3);
      make_keys(300, 0, 7);
      tlm_mode    = TLM_RANDOM;
      tlm_percent = 80;
      traffic(100, 80);
      for (int i = 0; i < 6; i++) begin
        wait_cycles(300);
        reg_check(REG_STAMP_LOW);
      end
      wait_quiet();
      check_registers();

      // Counter clear at a quiet point
      reg_write(REG_COUNTER_CLEAR, 32'd1);
      wait_cycles(20);
      reg_read(REG_ENQ_EVENTS, data);
      expect_true(data == 0, $sformatf("ENQ_EVENTS %0d after a counter clear", data));
      check_registers();

      // Counter clear against increments in the same cycles
      make_colliding_keys(400, 24);
      for (int trial = 0; trial < 6; trial++) begin
        traffic(100, 100);
        wait_cycles(150 + 7 * trial);
        reg_write(REG_COUNTER_CLEAR, 32'd1);
        wait_cycles(40);
        wait_quiet();
        check_registers();
      end

      // Status clear against a set in the same cycles: the probe is moved
      // one core cycle at a time across a write that starts on an axi_clk
      // edge, so every random start sweeps the same cycles
      set_threshold(20, 24'd1);
      reg_write(REG_IRQ_ENABLE, 32'd3);
      sweep_seen = '0;
      for (int offset = -12; offset <= 6; offset++) begin
        int set_after_clear;
        probe = probe_event(20, offset + 20);
        align_to_axi_edge();
        fork
          begin
            wait_cycles(12 + offset);
            script_enqueue(0, probe);
            run_script();
          end
          begin
            wait_cycles(12);
            axi_push(AXI_WRITE, REG_IRQ_STATUS, 32'd2, 4'hF, '0, 1'b0);
            axi_wait();
          end
        join
        wait_quiet();
        reg_check(REG_IRQ_STATUS);
        set_after_clear = model.status_set_tag[STATUS_TAKEN] - model.status_clear_tag[STATUS_TAKEN];
        if (set_after_clear >= -1 && set_after_clear <= 1)
          sweep_seen[set_after_clear + 1] = 1'b1;
        $display("qot_tb: status clear written %0d cycles after the probe, TAKEN set %0d cycles after the clear: TAKEN reads %0d",
                 -offset, set_after_clear, axi_result[1]);
        script_dequeue(0, probe);
        run_script();
        wait_quiet();
      end
      expect_true(sweep_seen == 3'b111,
                  $sformatf("status clear sweep missed a set one cycle before, in or after the clear's cycle (seen 0b%03b)",
                            sweep_seen));

      // The same for SATURATED and a count saturation, which is counted one
      // cycle earlier after its acceptance than a crossing is decided
      reg_write(REG_IRQ_ENABLE, 32'd4);
      sweep_seen = '0;
      for (int offset = -3; offset <= 4; offset++) begin
        event_t lost;
        event_t claim;
        int     set_after_clear;
        lost = saturation_setup(free_entry(300), 10 + offset, claim);
        run_script();
        wait_quiet();
        align_to_axi_edge();
        fork
          begin
            wait_cycles(12 + offset);
            script_dequeue(0, lost);
            run_script();
          end
          begin
            wait_cycles(12);
            axi_push(AXI_WRITE, REG_IRQ_STATUS, 32'd4, 4'hF, '0, 1'b0);
            axi_wait();
          end
        join
        wait_quiet();
        reg_check(REG_IRQ_STATUS);
        set_after_clear = model.status_set_tag[STATUS_SATURATED] -
                          model.status_clear_tag[STATUS_SATURATED];
        if (set_after_clear >= -1 && set_after_clear <= 1)
          sweep_seen[set_after_clear + 1] = 1'b1;
        $display("qot_tb: status clear written %0d cycles after the saturating dequeue, SATURATED set %0d cycles after the clear: SATURATED reads %0d",
                 -offset, set_after_clear, axi_result[2]);
        expect_true(axi_result[2] == (set_after_clear >= 0),
                    $sformatf("SATURATED reads %0d with its set %0d cycles after its clear",
                              axi_result[2], set_after_clear));
        script_dequeue(0, claim);
        run_script();
      end
      expect_true(sweep_seen == 3'b111,
                  $sformatf("SATURATED clear sweep missed a set one cycle before, in or after the clear's cycle (seen 0b%03b)",
                            sweep_seen));

      // Counter clear against a count saturation: the counter keeps the
      // event of its own cycle and SATURATED is set in every order
      sweep_seen = '0;
      for (int offset = -3; offset <= 4; offset++) begin
        event_t lost;
        event_t claim;
        int     set_after_clear;
        lost = saturation_setup(free_entry(300), 20 + offset, claim);
        run_script();
        wait_quiet();
        reg_write(REG_IRQ_STATUS, 32'd4);
        align_to_axi_edge();
        fork
          begin
            wait_cycles(12 + offset);
            script_dequeue(0, lost);
            run_script();
          end
          begin
            wait_cycles(12);
            axi_push(AXI_WRITE, REG_COUNTER_CLEAR, 32'd1, 4'hF, '0, 1'b0);
            axi_wait();
          end
        join
        wait_quiet();
        check_registers(1'b0);
        set_after_clear = model.last_saturation - model.counter_clear_at;
        if (set_after_clear >= -1 && set_after_clear <= 1)
          sweep_seen[set_after_clear + 1] = 1'b1;
        reg_read(REG_IRQ_STATUS, data);
        expect_true(data[2], $sformatf("SATURATED cleared by a counter clear %0d cycles before its set",
                                       set_after_clear));
        reg_read(REG_COUNT_SATURATIONS, data);
        $display("qot_tb: counter clear written %0d cycles after the saturating dequeue, saturation %0d cycles after the clear: COUNT_SATURATIONS reads %0d",
                 -offset, set_after_clear, data);
        expect_true(data == 32'(set_after_clear >= 0),
                    $sformatf("COUNT_SATURATIONS reads %0d with the saturation %0d cycles after the counter clear",
                              data, set_after_clear));
        script_dequeue(0, claim);
        run_script();
      end
      expect_true(sweep_seen == 3'b111,
                  $sformatf("counter clear sweep missed a saturation one cycle before, in or after the clear's cycle (seen 0b%03b)",
                            sweep_seen));

      // irq from each bit alone, and clears that leave the other bits
      begin
        event_t lost;
        event_t claim;
        wait_quiet();
        reg_write(REG_IRQ_STATUS, 32'd7);
        reg_write(REG_IRQ_ENABLE, 32'd7);
        wait_cycles(20);
        expect_true(irq === 1'b0, "irq high with IRQ_STATUS cleared");
        lost  = saturation_setup(free_entry(300), 40, claim);
        probe = probe_event(20, 60);
        script_dequeue(0, lost);
        script_enqueue(4, probe);
        run_script();
        wait_quiet();
        reg_read(REG_IRQ_STATUS, data);
        expect_true(data == 32'd6, $sformatf("IRQ_STATUS 0x%0h after a crossing and a saturation, expected 0x6",
                                             data));
        reg_write(REG_IRQ_STATUS, 32'd2);
        reg_read(REG_IRQ_STATUS, data);
        expect_true(data == 32'd4, $sformatf("IRQ_STATUS 0x%0h after TAKEN was cleared, expected 0x4", data));
        reg_write(REG_IRQ_ENABLE, 32'd3);
        wait_cycles(20);
        expect_true(irq === 1'b0, "irq high with SATURATED set but only DROPPED and TAKEN enabled");
        reg_write(REG_IRQ_ENABLE, 32'd4);
        wait_cycles(20);
        expect_true(irq === 1'b1, "irq low with SATURATED set and enabled");
        script_dequeue(0, probe);
        script_enqueue(4, probe);
        run_script();
        wait_quiet();
        reg_write(REG_IRQ_STATUS, 32'd4);
        reg_read(REG_IRQ_STATUS, data);
        expect_true(data == 32'd2, $sformatf("IRQ_STATUS 0x%0h after SATURATED was cleared, expected 0x2", data));
        wait_cycles(20);
        expect_true(irq === 1'b0, "irq high after SATURATED was cleared with only SATURATED enabled");
        script_dequeue(0, probe);
        script_dequeue(0, claim);
        run_script();
        wait_quiet();
        check_registers(1'b0);
        reg_write(REG_IRQ_ENABLE, 32'd3);
      end

      // Write and read presented on one edge
      begin
        reg_write_read(REG_THRESHOLD + 12'(4 * 7), 32'h0012_3456, REG_THRESHOLD + 12'(4 * 7));
        reg_write_read(REG_IRQ_ENABLE, 32'd1, REG_IRQ_ENABLE);
        make_keys(200, 8, 15);
        traffic(100, 50);
        wait_cycles(300);
        wait_quiet();
        check_registers();
        reg_write_read(REG_COUNTER_CLEAR, 32'd1, REG_ENQ_EVENTS);
        check_registers();
        probe = probe_event(20, 40);
        script_enqueue(0, probe);
        run_script();
        wait_quiet();
        reg_write_read(REG_IRQ_STATUS, 32'd2, REG_IRQ_STATUS);
      end

      // Address and data channels presented apart
      for (int skew = -3; skew <= 3; skew++) begin
        axi_skew = skew;
        reg_write(REG_THRESHOLD + 12'(4 * (16 + skew)), 32'(5000 + skew));
        axi_skew = 0;
        reg_check(REG_THRESHOLD + 12'(4 * (16 + skew)));
      end

      // Clears with no byte enabled do nothing
      set_threshold(21, 24'd1);
      begin
        event_t claim;
        script_dequeue(0, saturation_setup(free_entry(300), 50, claim));
      end
      script_enqueue(0, probe_event(21, 41));
      run_script();
      wait_quiet();
      reg_write(REG_COUNTER_CLEAR, 32'd1, 4'b0000);
      reg_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE, 4'b1111);
      reg_write(REG_IRQ_STATUS, 32'd7, 4'b1110);
      wait_cycles(20);
      check_registers();
      reg_read(REG_ENQ_EVENTS, data);
      expect_true(data != 0, "ENQ_EVENTS cleared by a write without bit 0 or its byte");
      reg_read(REG_IRQ_STATUS, data);
      expect_true(data[1], "TAKEN cleared by a write without its byte enabled");
      expect_true(data[2], "SATURATED cleared by a write without its byte enabled");

      // Next request presented while the response of the last one is owed
      axi_eager            = 1'b1;
      axi_response_percent = 40;
      for (int i = 0; i < 8; i++) begin
        axi_push(AXI_READ, '0, '0, '0, REG_ID, 1'b1);
        axi_push(AXI_READ, '0, '0, '0, REG_THRESHOLD + 12'(4 * i), 1'b1);
        axi_push(AXI_WRITE, REG_THRESHOLD + 12'(4 * i), 32'(700 * i + 3), 4'hF, '0, 1'b0);
        axi_push(AXI_READ, '0, '0, '0, REG_THRESHOLD + 12'(4 * i), 1'b1);
        axi_push(AXI_WRITE, REG_IRQ_ENABLE, 32'(i), 4'hF, '0, 1'b0);
        axi_push(AXI_WRITE, REG_THRESHOLD + 12'(4 * (i + 8)), 32'(900 * i + 5), 4'hF, '0, 1'b0);
        axi_push(AXI_READ, '0, '0, '0, REG_IRQ_ENABLE, 1'b1);
        axi_push(AXI_READ, '0, '0, '0, REG_PARAMS, 1'b1);
        axi_wait();
      end
      axi_eager = 1'b0;

      // Slow response channels
      axi_response_percent = 35;
      for (int q = 0; q < 8; q++) begin
        reg_write(REG_THRESHOLD + 12'(4 * (24 + q)), 32'(1000 * q));
        reg_check(REG_THRESHOLD + 12'(4 * (24 + q)));
        reg_check(REG_ID);
      end
      axi_response_percent = 100;
      wait_quiet();
      check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Refresh brings back flows the list has lost
    // ------------------------------------------------------------------------
    task automatic test_refresh();
      event_t big [$];
      event_t x_event;
      event_t f_event;
      event_t g_event;
      event_t probe;
      int     p;

      start_threshold[30] = 24'd1;
      start_threshold[31] = 24'd1;
      start_up(1'b1);

      // X is pushed out by larger flows, which then drain away
      x_event = make_event(flow_for_index(10'd200, 5'd1, 22'd77), 5'd1, 5000);
      script_enqueue(0, x_event);
      for (int i = 0; i < depth; i++) begin
        big.push_back(make_event(flow_for_index(10'(300 + 3 * i), 5'd2, 22'(800 + i)), 5'd2,
                                 10000 + 100 * i));
        script_enqueue(0, big[i]);
      end
      run_script();
      wait_cycles(30);
      expect_true(!model.list_holds(10'd200), "model: X still listed behind larger flows");
      foreach (big[i])
        script_dequeue(0, big[i]);
      run_script();
      big.delete();

      // Probe at once, then after a full refresh sweep
      captured.delete();
      probe = make_event(flow_for_index(10'd900, 5'd30, 22'd91), 5'd30, 1);
      script_enqueue(2, probe);
      run_script();
      wait_cycles(1100);
      probe = make_event(flow_for_index(10'd901, 5'd31, 22'd92), 5'd31, 1);
      script_enqueue(0, probe);
      run_script();
      wait_quiet();
      p = captured_packets() - 1;
      expect_true(captured_packets() == 2, $sformatf("%0d probe packets, expected 2", captured_packets()));
      expect_true(packet_holds_flow(p, x_event.flow, x_event.queue),
                  "X missing from the list after a refresh sweep");
      check_registers(1'b0);

      // A paused queue whose big flow had no events
      f_event = make_event(flow_for_index(10'd400, 5'd7, 22'd55), 5'd7, 12500);
      for (int i = 0; i < 4; i++)
        script_enqueue(0, f_event);
      for (int i = 0; i < depth; i++) begin
        big.push_back(make_event(flow_for_index(10'(500 + 5 * i), 5'd3, 22'(900 + i)), 5'd3,
                                 15000));
        for (int j = 0; j < 4; j++)
          script_enqueue(0, big[i]);
      end
      run_script();
      wait_cycles(30);
      foreach (big[i])
        for (int j = 0; j < 4; j++)
          script_dequeue(0, big[i]);
      run_script();
      big.delete();
      wait_cycles(1100);
      set_threshold(7, 24'd50100);
      captured.delete();
      g_event = make_event(flow_for_index(10'd410, 5'd7, 22'd56), 5'd7, 200);
      script_enqueue(0, g_event);
      run_script();
      wait_quiet();
      expect_true(captured_packets() == 1 && packet_holds_flow(0, f_event.flow, f_event.queue),
                  "paused queue: its big flow missing from the snapshot");
      check_registers(1'b0);

      // The same without waiting for the sweep
      script_dequeue(0, g_event);
      for (int i = 0; i < depth; i++) begin
        big.push_back(make_event(flow_for_index(10'(520 + 5 * i), 5'd3, 22'(950 + i)), 5'd3,
                                 15000));
        for (int j = 0; j < 4; j++)
          script_enqueue(0, big[i]);
      end
      run_script();
      wait_cycles(30);
      foreach (big[i])
        for (int j = 0; j < 4; j++)
          script_dequeue(0, big[i]);
      script_enqueue(0, g_event);
      run_script();
      big.delete();

      // Random traffic with the refresh running
      make_keys(500, 0, 15);
      heavy_percent = 15;
      set_threshold(4, 24'd50000);
      set_threshold(5, 24'd50000);
      tlm_mode    = TLM_RANDOM;
      tlm_percent = 85;
      traffic(90, 70);
      wait_cycles(2500);
      wait_quiet();
      check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Case files against their expected telemetry words and registers
    // ------------------------------------------------------------------------
    function automatic logic [11:0] register_address(string name, output bit known);
      int          open;
      string       base;
      int          index;
      logic [11:0] table_base;
      known = 1'b1;
      case (name)
        "ID":                return REG_ID;
        "PARAMS":            return REG_PARAMS;
        "CTRL":              return REG_CTRL;
        "IRQ_ENABLE":        return REG_IRQ_ENABLE;
        "IRQ_STATUS":        return REG_IRQ_STATUS;
        "STATUS":            return REG_STATUS;
        "COUNTER_CLEAR":     return REG_COUNTER_CLEAR;
        "ENQ_EVENTS":        return REG_ENQ_EVENTS;
        "DEQ_EVENTS":        return REG_DEQ_EVENTS;
        "COLLISIONS":        return REG_COLLISIONS;
        "COUNT_SATURATIONS": return REG_COUNT_SATURATIONS;
        "TOTAL_SATURATIONS": return REG_TOTAL_SATURATIONS;
        "SNAPSHOTS_TAKEN":   return REG_SNAPSHOTS_TAKEN;
        "SNAPSHOTS_DROPPED": return REG_SNAPSHOTS_DROPPED;
        "STAMP_LOW":         return REG_STAMP_LOW;
        default: ;
      endcase

      // NAME[q]
      open = -1;
      for (int i = 0; i < name.len(); i++)
        if (name[i] == "[")
          open = i;
      if (open > 0 && name[name.len() - 1] == "]") begin
        base  = name.substr(0, open - 1);
        index = name.substr(open + 1, name.len() - 2).atoi();
        case (base)
          "THRESHOLD":        table_base = REG_THRESHOLD;
          "TOTAL":            table_base = REG_TOTAL;
          "QUEUE_COLLISIONS": table_base = REG_QUEUE_COLLISIONS;
          default:            known      = 1'b0;
        endcase
        if (known && index >= 0 && index < QUEUES)
          return table_base + 12'(4 * index);
      end
      known = 1'b0;
      return '0;
    endfunction

    // Case paths from +cases=INDEX (one a line) or a single +case=FILE
    function automatic void case_paths(ref string paths [$]);
      string index_path;
      string path;
      string line;
      int    fd;
      if ($value$plusargs("case=%s", path)) begin
        paths.push_back(path);
        return;
      end
      if (!$value$plusargs("cases=%s", index_path)) begin
        bench_error("+cases=INDEX or +case=FILE missing");
        return;
      end
      fd = $fopen(index_path, "r");
      if (fd == 0) begin
        bench_error($sformatf("cannot open case index %s", index_path));
        return;
      end
      while ($fgets(line, fd) != 0) begin
        path = "";
        if ($sscanf(line, "%s", path) == 1 && path != "" && path[0] != "#")
          paths.push_back(path);
      end
      $fclose(fd);
      if (paths.size() == 0)
        bench_error($sformatf("case index %s lists no case", index_path));
    endfunction

    task automatic test_case();
      string paths [$];
      int    failed;
      start_irq_enable = 3'b100;
      case_paths(paths);
      failed = 0;
      foreach (paths[i]) begin
        int errors_before;
        errors_before = error_count;
        run_case(paths[i], i == 0);
        if (error_count != errors_before)
          failed++;
        $display("qot_tb: case %s %s", paths[i],
                 error_count == errors_before ? "passed" :
                 $sformatf("failed with %0d errors", error_count - errors_before));
      end
      $display("qot_tb: %0d of %0d cases passed", paths.size() - failed, paths.size());
    endtask

    // One case file from a core reset; the first starts the bench
    task automatic run_case(string path, bit first);
      string       kind;
      string       field [6];
      string       line;
      int          fd;
      int          got;
      int          gap;
      bit          leading;
      logic [23:0] threshold [QUEUES];
      string       check_name [$];
      logic [31:0] check_value [$];

      fd = $fopen(path, "r");
      if (fd == 0) begin
        bench_error($sformatf("cannot open case file %s", path));
        return;
      end

      // Read the whole file; traffic starts in operational cycle 0
      for (int q = 0; q < QUEUES; q++)
        threshold[q] = 24'hFF_FFFF;
      script.delete();
      script_count = 0;
      case_words.delete();
      case_words_seen = 0;
      gap             = 0;
      leading         = 1'b1;
      while (!$feof(fd)) begin
        kind = "";
        got  = $fscanf(fd, "%s", kind);
        if (got != 1 || kind == "")
          continue;
        if (kind[0] == "#") begin
          void'($fgets(line, fd));
        end else if (kind == "T") begin
          got = $fscanf(fd, "%s %s", field[0], field[1]);
          threshold[field[0].atohex()] = 24'(field[1].atohex());
        end else if (kind == "G") begin
          bit     enq_on;
          bit     deq_on;
          event_t enq;
          event_t deq;
          got    = $fscanf(fd, "%s %s %s %s %s %s", field[0], field[1], field[2], field[3],
                           field[4], field[5]);
          enq_on = field[0] != "-";
          deq_on = field[3] != "-";
          enq    = enq_on ? make_event(field[0].atohex(), 5'(field[1].atohex()), field[2].atohex()) : '0;
          deq    = deq_on ? make_event(field[3].atohex(), 5'(field[4].atohex()), field[5].atohex()) : '0;
          if (got != 6)
            bench_error($sformatf("case file: short G line (%0d fields)", got));
          script_group((leading && gap > 0) ? gap - 1 : gap, enq_on, enq, deq_on, deq);
          gap     = 0;
          leading = 1'b0;
        end else if (kind == "W") begin
          got = $fscanf(fd, "%s", field[0]);
          gap = gap + field[0].atoi();
        end else if (kind == "E") begin
          logic [63:0] word;
          got = $fscanf(fd, "%h", word);
          case_words.push_back(word);
        end else if (kind == "C") begin
          got = $fscanf(fd, "%s %s", field[0], field[1]);
          check_name.push_back(field[0]);
          check_value.push_back(32'(field[1].atohex()));
        end else begin
          bench_error($sformatf("case file: unknown record %s", kind));
          void'($fgets(line, fd));
        end
      end
      $fclose(fd);
      $display("qot_tb: case %s, %0d groups, %0d expected words, %0d register checks",
               path, script.size(), case_words.size(), check_name.size());
      case_mode = 1'b1;

      // Thresholds and CTRL written while the core is held in reset
      if (first) begin
        start_threshold = threshold;
        gen_mode        = GEN_SCRIPT;
        start_up(1'b0);
      end else begin
        core_reset_assert();
        waiting_for = "the core reset";
        wait (core_state == CORE_RESET);
        waiting_for = "";
        reg_write(REG_CTRL, 32'd0);
        for (int q = 0; q < QUEUES; q++)
          if (reg_threshold[q] != threshold[q])
            reg_write(REG_THRESHOLD + 12'(4 * q), {8'd0, threshold[q]});
        gen_mode = GEN_SCRIPT;
        core_reset_release();
        wait_operational();
      end
      run_script();
      if (gap > 0)
        wait_cycles(gap);
      wait_quiet();
      if (case_words.size() != 0)
        bench_error($sformatf("%0d expected telemetry words of the case file never sent, next 0x%016h",
                              case_words.size(), case_words[0]));
      check_registers();
      foreach (check_name[i]) begin
        bit          known;
        logic [11:0] address;
        logic [31:0] data;
        address = register_address(check_name[i], known);
        if (!known) begin
          bench_error($sformatf("case file: unknown register %s", check_name[i]));
          continue;
        end
        reg_read(address, data);
        if (address == REG_STAMP_LOW)
          continue;
        if (data !== check_value[i])
          bench_error($sformatf("%s read 0x%08h, the case file expects 0x%08h", check_name[i], data,
                                check_value[i]));
      end
      case_mode = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Random phases from a seed
    // ------------------------------------------------------------------------
    task automatic test_random();
      bit refresh;
      refresh = random_percent(70);
      for (int i = 0; i < 6; i++) begin
        int q;
        q                  = random_below(QUEUES);
        start_threshold[q] = 24'(2000 + random_below(60000));
      end
      start_irq_enable = 3'(random_below(8));
      start_up(refresh);
      make_keys(100 + random_below(900), 0, 31);
      heavy_percent = random_below(30);
      swing_period  = random_percent(60) ? 100 + random_below(300) : 0;
      len_min       = 1 + random_below(200);
      len_max       = len_min + 500 + random_below(15000);
      if (len_max > 16383)
        len_max = 16383;

      for (int phase = 0; phase < 14; phase++) begin
        int choice;
        int enq_rate;
        choice = random_below(12);
        tlm_mode    = tlm_mode_e'(random_below(4));
        tlm_percent = 20 + random_below(81);
        enq_rate    = 30 + random_below(71);
        traffic(enq_rate, 30 + random_below(71));
        $display("qot_tb: phase %0d in cycle %0d, choice %0d, rates %0d/%0d, telemetry mode %0d at %0d%%",
                 phase, cycle, choice, enq_percent, deq_percent, tlm_mode, tlm_percent);
        if (choice < 5) begin
          wait_cycles(400 + random_below(1200));
        end else if (choice == 5) begin
          wait_cycles(100 + random_below(400));
          core_reset(1 + random_below(30));
          wait_operational();
          wait_cycles(200);
        end else if (choice == 6 && reg_ctrl) begin
          logic [31:0] saved_mask;
          saved_mask = enq_queue_mask;
          for (int q = 0; q < QUEUES; q++)
            if (reg_threshold[q] != 24'hFF_FFFF)
              enq_queue_mask[q] = 1'b0;
          wait_cycles(100 + random_below(300));
          axi_reset_assert();
          wait_cycles(random_below(20));
          axi_reset_release();
          reg_check(REG_CTRL);
          reg_write(REG_IRQ_ENABLE, {30'd0, start_irq_enable});
          wait_cycles(40);
          enq_queue_mask = saved_mask;
        end else if (choice == 7) begin
          wait_quiet();
          check_registers();
        end else if (choice == 8) begin
          wait_quiet();
          reg_write(REG_COUNTER_CLEAR, 32'd1);
          reg_write(REG_IRQ_STATUS, 32'(1 + random_below(7)));
          wait_cycles(30);
          check_registers();
        end else begin
          int q;
          q = random_below(QUEUES);
          set_threshold(q, 24'(model.total[q] + 1 + random_below(30000)));
          wait_cycles(300 + random_below(600));
        end
      end
      wait_quiet();
      check_registers();
    endtask

  endclass

  // ==========================================================================
  // Sequence and result
  // ==========================================================================
  qot_tests tests;
  string    test_name;
  int       seed;

  initial begin
    initial_values();
    period_ns = 1.1765;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("qot_tb: test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    tests     = new();
    engine_on = 1'b1;
    case (test_name)
      "workload":    tests.test_workload();
      "core_reset":  tests.test_core_reset();
      "axi_reset":   tests.test_axi_reset();
      "tlm_cut":     tests.test_tlm_cut();
      "list_order":  tests.test_list_order();
      "snapshot":    tests.test_snapshot();
      "registers":   tests.test_registers();
      "refresh":     tests.test_refresh();
      "case":        tests.test_case();
      "random":      tests.test_random();
      default:       bench_error($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  initial begin
    int limit;
    limit = 100000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    bench_error($sformatf("watchdog: run still going after %0d cycles, waiting for %s", limit,
                          waiting_for));
    finish_run();
  end

  task automatic finish_run();
    if (model != null)
      $display("qot_tb: %0d cycles, %0d packets, %0d telemetry words; crossings taken %0d, dropped %0d, open %0d (later taken %0d, dropped %0d)",
               cycle, model.packets_seen, model.words_seen, model.outcomes[OUTCOME_TAKEN],
               model.outcomes[OUTCOME_DROPPED], model.outcomes[OUTCOME_EITHER],
               model.settled_taken, model.settled_dropped);
    if (model != null)
      $display("qot_tb: saturation events of table counts %0d, of totals %0d; irq checked against the cycle before in %0d cycles, %0d of them high",
               model.saturations_seen[0], model.saturations_seen[1], irq_exact_checks, irq_exact_high);
    $display("FIGURE cycles %0d", cycle);
    if (order_check.violations != 0 && error_count == 0)
      bench_error($sformatf("%0d event order violations", order_check.violations));
    if (model != null)
      $display("qot_tb: bvalid placed register writes in the core 1 + one of these cycles after their handshake: counter clear mask 0x%04h, status clear mask 0x%04h",
               model.clear_delay_seen & 32'hFFFF, model.w1c_delay_seen & 32'hFFFF);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

endmodule
