// ============================================================================
// qot32_tb.sv : self-checking testbench of qot32
// ============================================================================

`timescale 1ns/1ps

module qot32_tb;

  import qot32_tb_pkg::*;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.1765;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // ==========================================================================
  // Design and event-order checker
  // ==========================================================================
  logic        rst_n, s_axi_aresetn;
  logic        enq_valid, enq_ready, deq_valid, deq_ready;
  logic [31:0] enq_flow, deq_flow;
  logic [4:0]  enq_queue, deq_queue;
  logic [13:0] enq_len, deq_len;
  logic        s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
  logic        s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready;
  logic        s_axi_rvalid, s_axi_rready;
  logic [11:0] s_axi_awaddr, s_axi_araddr;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0]  s_axi_wstrb;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic        axi_phase, irq;
  logic        tlm_valid, tlm_ready, tlm_last;
  logic [63:0] tlm_data;
  logic        scan_en, test_mode;
  logic [15:0] scan_in, scan_out;

  qot32 dut (.*);

  qot_event_order_check order (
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
  // Timeline
  // ==========================================================================
  // cycle counts core edges from time zero. The core's own numbering starts
  // at op0, the first cycle with ready high after a core reset.
  typedef enum int {
    CORE_HELD,
    CORE_RUNNING,
    CORE_FALLING
  } core_e;

  tracker      model;
  int          cycle;
  core_e       core;
  int          op0;
  int          core_fall;
  int          core_rise;
  int          axi_fall;
  int          axi_rise;
  int          first_release;
  int          first_taken;
  bit          checks_on;
  string       waiting_for;

  function automatic int now();
    return cycle - op0;
  endfunction

  // The register domain is unknown until its first release
  function automatic bit axi_known(int after);
    return first_release != FAR_PAST && cycle > first_release + after;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Register domain as written
  // ==========================================================================
  // A value and the one it replaced. Reads of cycles since to settle - 1
  // may give either, which only a register reset leaves open.
  typedef struct {
    logic [31:0] value;
    logic [31:0] prior;
    int          since;
    int          settle;
  } mirror_t;

  mirror_t     reg_ctrl;
  mirror_t     reg_enable;
  mirror_t     reg_threshold [QUEUE_COUNT];
  int          axi_settle;

  function automatic mirror_t mirror_reset(logic [31:0] value);
    mirror_t m;
    m.value  = value;
    m.prior = value;
    m.since  = FAR_PAST;
    m.settle = FAR_PAST;
    return m;
  endfunction

  function automatic mirror_t mirror_write(mirror_t m, logic [31:0] value, int at);
    if (at < m.settle) begin
      m.prior = value;
    end else begin
      m.prior  = m.value;
      m.value  = value;
      m.since  = at;
      m.settle = at;
    end
    return m;
  endfunction

  function automatic bit mirror_holds(mirror_t m, logic [31:0] data, int at);
    if (at >= m.settle)
      return data == m.value;
    if (at < m.since)
      return data == m.prior;
    return data == m.value || data == m.prior;
  endfunction

  function automatic logic [31:0] mirror_at(mirror_t m, int at);
    return (at >= m.since) ? m.value : m.prior;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  typedef struct {
    int      gap;
    int      at;
    bit      has_enq;
    packet_t enq;
    bit      has_deq;
    packet_t deq;
  } group_t;

  typedef enum int {
    FEED_OFF,
    FEED_RANDOM,
    FEED_SCRIPT
  } feed_e;

  typedef enum int {
    PORT_OPEN,
    PORT_HELD,
    PORT_RANDOM,
    PORT_BURSTS,
    PORT_PARITY
  } port_e;

  feed_e       feed;
  group_t      script [$];
  int          script_wait;
  bit          enq_on, deq_on;
  packet_t     enq_next, deq_next;
  packet_t     waiting_packets [$];

  // Random traffic
  int          keys;
  logic [31:0] key_flow  [1024];
  logic [4:0]  key_queue [1024];
  int          enq_rate, deq_rate;
  int          hot_percent;
  int          len_low, len_high;
  logic [31:0] queue_mask;
  int          swap_every;
  int          probe_every;
  int          probe_queue;
  int          probe_count;
  packet_t     probe_last;
  bit          probe_on;
  int          withdraw_percent;

  // Telemetry receiver
  port_e       port;
  int          port_rate;
  int          port_hold;
  int          stall_parity;
  int          stall_target;
  int          stalls [2];
  logic        ready_next;

  // ==========================================================================
  // Register master on axi_phase
  // ==========================================================================
  typedef struct {
    int          begun;
    bit          wr;
    bit          rd;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [11:0] raddr;
    bit          check;
    int          skew;
    bit          aw_done;
    bit          w_done;
    int          taken_at;
    bit          b_seen;
    bit          b_done;
    bit          ar_done;
    bit          r_seen;
    bit          r_done;
    int          sample;
    logic [31:0] rdata;
  } xfer_t;

  xfer_t       xfers [$];
  xfer_t       late_writes [$];
  bit          abandon;
  int          xfer_count;
  int          xfers_done;
  bit          eager;
  int          answer_rate;
  bit          answers_held;
  logic [31:0] last_read;
  int          last_sample;
  bit          aw_next, w_next, ar_next, b_next, r_next;
  logic [11:0] awaddr_next, araddr_next;
  logic [31:0] wdata_next;
  logic [3:0]  wstrb_next;

  // Inputs change a quarter period after each edge
  always @(posedge clk) begin
    #(period_ns / 4.0);
    enq_valid = enq_on;
    {enq_flow, enq_queue, enq_len} = enq_next;
    deq_valid = deq_on;
    {deq_flow, deq_queue, deq_len} = deq_next;
    tlm_ready = ready_next;
    s_axi_awvalid = aw_next;
    s_axi_wvalid  = w_next;
    s_axi_arvalid = ar_next;
    s_axi_bready  = b_next;
    s_axi_rready  = r_next;
    s_axi_awaddr  = awaddr_next;
    s_axi_wdata   = wdata_next;
    s_axi_wstrb   = wstrb_next;
    s_axi_araddr  = araddr_next;
  end

  // AXI outputs of the cycle before, and response stability
  logic [40:0] axi_outputs;
  logic        phase_before;
  logic        bvalid_before, rvalid_before;
  logic        b_waiting, r_waiting;
  logic [1:0]  bresp_waiting;
  logic [31:0] rdata_waiting;

  // Figures and coverage of the run
  int          reads_checked;
  int          reads_skipped;
  int          irq_checked;
  int          irq_high;
  int          ready_checked;
  int          measure_cycles;
  int          measure_events;
  bit          measuring;
  int          quiet;
  bit          quiet_drain;
  int          phase_lows [$];
  logic [63:0] captured [$];
  bit          case_mode;
  logic [63:0] case_words [$];
  int          case_seen;

  // ==========================================================================
  // Start values, before the first edge
  // ==========================================================================
  function automatic void start_values();
    cycle         = 0;
    core          = CORE_HELD;
    op0           = 0;
    core_fall     = 0;
    core_rise     = FAR_PAST;
    axi_fall      = 0;
    axi_rise      = FAR_PAST;
    first_release = FAR_PAST;
    first_taken   = FAR_PAST;
    checks_on     = 1'b0;
    waiting_for   = "start";
    model         = new();

    reg_ctrl   = mirror_reset(32'd1);
    reg_enable = mirror_reset(32'd0);
    foreach (reg_threshold[q])
      reg_threshold[q] = mirror_reset(32'h00FF_FFFF);
    axi_settle = FAR_PAST;

    feed             = FEED_OFF;
    script_wait      = 0;
    enq_on           = 1'b0;
    deq_on           = 1'b0;
    enq_next         = '0;
    deq_next         = '0;
    keys             = 0;
    enq_rate         = 0;
    deq_rate         = 0;
    hot_percent      = 0;
    len_low          = 64;
    len_high         = 9000;
    queue_mask       = '1;
    swap_every       = 0;
    withdraw_percent = 0;
    probe_every      = 0;
    probe_queue      = 26;
    probe_count      = 0;
    probe_last       = '0;
    probe_on         = 1'b0;
    port             = PORT_OPEN;
    port_rate        = 100;
    port_hold        = 0;
    stall_parity     = 0;
    stall_target     = 0;
    stalls           = '{0, 0};
    ready_next       = 1'b1;

    abandon       = 1'b0;
    xfer_count    = 0;
    xfers_done    = 0;
    eager         = 1'b0;
    answer_rate   = 100;
    answers_held  = 1'b0;
    last_read     = '0;
    last_sample   = 0;
    aw_next       = 1'b0;
    w_next        = 1'b0;
    ar_next       = 1'b0;
    b_next        = 1'b1;
    r_next        = 1'b1;
    awaddr_next   = '0;
    araddr_next   = '0;
    wdata_next    = '0;
    wstrb_next    = '0;
    axi_outputs   = '0;
    phase_before  = 1'b0;
    bvalid_before = 1'b0;
    rvalid_before = 1'b0;
    b_waiting     = 1'b0;
    r_waiting     = 1'b0;
    bresp_waiting = '0;
    rdata_waiting = '0;

    reads_checked  = 0;
    reads_skipped  = 0;
    irq_checked    = 0;
    irq_high       = 0;
    ready_checked  = 0;
    measure_cycles = 0;
    measure_events = 0;
    measuring      = 1'b0;
    quiet          = 0;
    quiet_drain    = 1'b1;
    case_mode      = 1'b0;
    case_seen      = 0;

    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    enq_valid     = 1'b0;
    deq_valid     = 1'b0;
    {enq_flow, enq_queue, enq_len} = '0;
    {deq_flow, deq_queue, deq_len} = '0;
    tlm_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_araddr  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
  endfunction

  // ==========================================================================
  // Engine: everything is sampled in the middle of a cycle
  // ==========================================================================
  always @(negedge clk)
    if (checks_on)
      engine();

  function automatic void engine();
    error_cycle = cycle;
    core_timeline();
    output_checks();
    phase_check();
    axi_monitor();
    if (axi_phase === 1'b1 && axi_known(4))
      axi_master();
    ready_check();
    take_events();
    if (core != CORE_HELD) begin
      model.run_step(now());
      port_monitor();
      model.decide(now());
      model.counts.fold(now());
    end else begin
      port_monitor();
    end
    irq_check();
    quiet_count();
    next_events();
    next_ready();
    phase_before = axi_phase;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset and ready
  // --------------------------------------------------------------------------
  // The pins change 0.3 of a period after an edge, so each synchronizer
  // asserts or releases two or three edges after its pin.
  function automatic void core_timeline();
    if (core == CORE_FALLING && cycle >= core_fall + 3) begin
      model.core_reset();
      core = CORE_HELD;
      if (measuring)
        fail("bench: core reset inside the measured window");
    end
    if (core == CORE_HELD && enq_ready === 1'b1 && cycle > 4) begin
      if (rst_n !== 1'b1 || cycle - core_rise < 130 || cycle - core_rise > 131) begin
        fail($sformatf("enq_ready high %0d cycles after the core reset pin rose, expected 130 or 131",
                       cycle - core_rise));
        if (rst_n !== 1'b1)
          return;
      end
      op0         = cycle;
      core        = CORE_RUNNING;
      first_taken = FAR_PAST;
      $display("qot32_tb: operational %0d cycles after the core reset pin rose", cycle - core_rise);
    end
  endfunction

  function automatic void output_checks();
    logic [40:0] outputs;
    if (cycle < 6)
      return;
    if ($isunknown({enq_ready, deq_ready, tlm_valid, irq}))
      fail($sformatf("unknown output: enq_ready %b deq_ready %b tlm_valid %b irq %b",
                     enq_ready, deq_ready, tlm_valid, irq));
    if (enq_ready !== deq_ready)
      fail($sformatf("enq_ready %b and deq_ready %b differ", enq_ready, deq_ready));
    if (core == CORE_HELD && tlm_valid === 1'b1)
      fail("tlm_valid high while the core is in reset or clearing");
    if (core == CORE_HELD && irq === 1'b1)
      fail("irq high while the core is in reset or clearing");

    // AXI outputs come from axi_clk flops
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
               s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    if (axi_known(8) && phase_before !== 1'b1 && outputs !== axi_outputs)
      fail($sformatf("AXI outputs changed at a core edge that is no axi_clk edge: 0x%011h to 0x%011h",
                     axi_outputs, outputs));
    axi_outputs = outputs;

    // Register reset: handshake outputs low from R1 until after the release
    if (first_release != FAR_PAST && axi_fall > first_release && cycle >= axi_fall + 6 &&
        (axi_rise < axi_fall || cycle <= axi_rise + 8) &&
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI readies and valids 0b%05b in a register reset (pin low from cycle %0d)",
                     {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid},
                     axi_fall));
  endfunction

  // axi_phase alternates. Two low cycles in a row end in cycle F + 1 of a
  // release, F being two or three cycles after the pin rose.
  function automatic void phase_check();
    bit near_release;
    if (!axi_known(4))
      return;
    if ($isunknown(axi_phase)) begin
      fail("axi_phase unknown");
      return;
    end
    near_release = 1'b0;
    foreach (phase_lows[i])
      near_release |= cycle == phase_lows[i] || cycle == phase_lows[i] + 1;
    if (axi_phase && phase_before)
      fail("axi_phase high in two cycles in a row");
    if (!axi_phase && !phase_before && !near_release)
      fail("axi_phase low in two cycles in a row away from a reset release");
    while (phase_lows.size() > 0 && phase_lows[0] + 1 < cycle)
      void'(phase_lows.pop_front());
  endfunction

  // --------------------------------------------------------------------------
  // Response rises: bvalid places a write, rvalid the value it reads
  // --------------------------------------------------------------------------
  function automatic void axi_monitor();
    if (!axi_known(8)) begin
      bvalid_before = s_axi_bvalid === 1'b1;
      rvalid_before = s_axi_rvalid === 1'b1;
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown AXI handshake output");

    if (s_axi_bvalid === 1'b1 && !bvalid_before) begin
      int i;
      i = 0;
      while (i < xfers.size() && !(xfers[i].wr && xfers[i].aw_done && xfers[i].w_done &&
                                   !xfers[i].b_seen))
        i++;
      if (i < xfers.size()) begin
        xfers[i].b_seen = 1'b1;
        write_performed(xfers[i], cycle);
      end else if (late_writes.size() > 0) begin
        write_performed(late_writes[0], cycle);
        void'(late_writes.pop_front());
      end else begin
        fail("bvalid rose with no write taken");
      end
    end
    if (s_axi_rvalid === 1'b1 && !rvalid_before) begin
      int i;
      i = 0;
      while (i < xfers.size() && !(xfers[i].rd && xfers[i].ar_done && !xfers[i].r_seen))
        i++;
      if (i < xfers.size()) begin
        xfers[i].r_seen = 1'b1;
        xfers[i].sample = cycle - 1;
        xfers[i].rdata  = s_axi_rdata;
      end else if (cycle < axi_fall + 8 && axi_rise < axi_fall) begin
        reads_skipped++;
      end else begin
        fail("rvalid rose with no read taken");
      end
    end
    bvalid_before = s_axi_bvalid === 1'b1;
    rvalid_before = s_axi_rvalid === 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Handshakes at the axi_clk edge that ends this cycle
  // --------------------------------------------------------------------------
  function automatic bit presents(int i);
    return i == 0 || (eager && i == 1 && (!xfers[0].wr || (xfers[0].aw_done && xfers[0].w_done)) &&
                      (!xfers[0].rd || xfers[0].ar_done));
  endfunction

  function automatic void axi_master();
    bit aw, w, ar, b, r;
    int owed;
    bit in_reset;

    aw = s_axi_awvalid && s_axi_awready === 1'b1;
    w  = s_axi_wvalid && s_axi_wready === 1'b1;
    ar = s_axi_arvalid && s_axi_arready === 1'b1;
    b  = s_axi_bready && s_axi_bvalid === 1'b1;
    r  = s_axi_rready && s_axi_rvalid === 1'b1;
    in_reset = axi_rise < axi_fall || cycle <= axi_rise + 8;

    // Slave rules
    if (!in_reset) begin
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      owed = 0;
      foreach (xfers[i])
        owed += int'(xfers[i].wr && xfers[i].aw_done && !xfers[i].b_done) +
                int'(xfers[i].rd && xfers[i].ar_done && !xfers[i].r_done);
      if ((aw || ar) && owed > 0)
        fail($sformatf("request taken while %0d response(s) are owed", owed));
      if (aw && ar)
        fail("write and read taken at one edge");
    end
    if (b_waiting && s_axi_bvalid !== 1'b1 && !in_reset)
      fail("bvalid fell before its handshake");
    if (b_waiting && s_axi_bvalid === 1'b1 && s_axi_bresp !== bresp_waiting)
      fail("bresp changed while bvalid waited");
    if (r_waiting && s_axi_rvalid !== 1'b1 && !in_reset)
      fail("rvalid fell before its handshake");
    if (r_waiting && s_axi_rvalid === 1'b1 && s_axi_rdata !== rdata_waiting)
      fail($sformatf("rdata changed from 0x%08h to 0x%08h while rvalid waited", rdata_waiting,
                     s_axi_rdata));
    b_waiting     = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_waiting     = s_axi_rvalid === 1'b1 && !s_axi_rready;
    bresp_waiting = s_axi_bresp;
    rdata_waiting = s_axi_rdata;

    // Requests, each to the oldest transaction that presents it
    foreach (xfers[i]) begin
      if (aw && xfers[i].wr && !xfers[i].aw_done && presents(i)) begin
        xfers[i].aw_done = 1'b1;
        aw = 1'b0;
      end
      if (w && xfers[i].wr && !xfers[i].w_done && presents(i)) begin
        xfers[i].w_done = 1'b1;
        w = 1'b0;
      end
      if (xfers[i].wr && xfers[i].aw_done && xfers[i].w_done && xfers[i].taken_at == FAR_PAST)
        xfers[i].taken_at = cycle + 1;
      if (ar && xfers[i].rd && !xfers[i].ar_done && presents(i)) begin
        xfers[i].ar_done = 1'b1;
        ar = 1'b0;
      end
    end
    if (aw || w || ar)
      fail("request taken that the master did not present");

    // Responses
    if (b) begin
      int i;
      i = 0;
      while (i < xfers.size() && !(xfers[i].wr && xfers[i].b_seen && !xfers[i].b_done))
        i++;
      if (i == xfers.size())
        fail("write response with no write waiting");
      else begin
        xfers[i].b_done = 1'b1;
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("bresp %b", s_axi_bresp));
      end
    end
    if (r) begin
      int i;
      i = 0;
      while (i < xfers.size() && !(xfers[i].rd && xfers[i].r_seen && !xfers[i].r_done))
        i++;
      if (i == xfers.size()) begin
        if (!in_reset)
          fail("read data with no read waiting");
      end else begin
        xfers[i].r_done = 1'b1;
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("rresp %b", s_axi_rresp));
      end
    end

    // A register reset ends every transaction once the slave is surely in it
    if (abandon && cycle >= axi_fall + 6) begin
      foreach (xfers[i])
        if (xfers[i].wr && xfers[i].aw_done && xfers[i].w_done && !xfers[i].b_seen)
          late_writes.push_back(xfers[i]);
      xfers_done += xfers.size();
      xfers.delete();
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      abandon   = 1'b0;
    end
    while (late_writes.size() > 0 && cycle >= axi_fall + 10) begin
      write_performed(late_writes[0], axi_fall + 5, 1'b1);
      void'(late_writes.pop_front());
    end

    // Completed transactions, in order
    while (xfers.size() > 0 && (!xfers[0].wr || xfers[0].b_done) && (!xfers[0].rd || xfers[0].r_done)) begin
      xfer_t x;
      x = xfers.pop_front();
      xfers_done++;
      if (xfers.size() > 0)
        xfers[0].begun = cycle;
      if (x.rd) begin
        last_read   = x.rdata;
        last_sample = x.sample;
        if (x.check)
          check_read(x.raddr, x.rdata, x.sample);
      end
    end
    if (xfers.size() > 0 && !in_reset && cycle - xfers[0].begun > 1000) begin
      fail($sformatf("access of 0x%03h unanswered after 1000 cycles",
                     xfers[0].wr ? xfers[0].waddr : xfers[0].raddr));
      void'(xfers.pop_front());
    end

    // Next request channels
    aw_next = 1'b0;
    w_next  = 1'b0;
    ar_next = 1'b0;
    if (s_axi_aresetn === 1'b1) begin
      foreach (xfers[i])
        if (presents(i)) begin
          if (xfers[i].skew != 0 && (xfers[i].wr && !(xfers[i].aw_done || xfers[i].w_done)))
            xfers[i].skew += (xfers[i].skew > 0) ? -1 : 1;
          if (!aw_next && xfers[i].wr && !xfers[i].aw_done && xfers[i].skew >= 0) begin
            aw_next     = 1'b1;
            awaddr_next = xfers[i].waddr;
          end
          if (!w_next && xfers[i].wr && !xfers[i].w_done && xfers[i].skew <= 0) begin
            w_next     = 1'b1;
            wdata_next = xfers[i].wdata;
            wstrb_next = xfers[i].wstrb;
          end
          if (!ar_next && xfers[i].rd && !xfers[i].ar_done) begin
            ar_next     = 1'b1;
            araddr_next = xfers[i].raddr;
          end
        end
    end
    b_next = !answers_held && chance(answer_rate);
    r_next = !answers_held && chance(answer_rate);
  endfunction

  // --------------------------------------------------------------------------
  // A write performed at the edge that begins cycle at
  // --------------------------------------------------------------------------
  function automatic void write_performed(xfer_t x, int at, bit late = 1'b0);
    logic [11:0] addr;
    bit          core_on;
    int          op_at;
    addr    = {x.waddr[11:2], 2'b00};
    core_on = core != CORE_HELD && at >= op0 && !(core == CORE_FALLING && at >= core_fall + 2);
    op_at   = at - op0;
    if (!x.wstrb[0] && addr < 12'h020)
      return;

    // A write whose response a register reset withdrew: the core pulse may
    // fall anywhere up to R1, so the bench keeps the core still meanwhile
    if (late && core_on &&
        (addr == ADDR_IRQ_STATUS || (addr == ADDR_COUNTER_CLEAR && x.wdata[0])) &&
        model.counts.moves(x.taken_at - op0, axi_fall + 8 - op0))
      fail("bench: clear without a response while counters or status moved");

    case (addr)
      ADDR_CTRL: begin
        reg_ctrl = mirror_write(reg_ctrl, {31'd0, x.wdata[0]}, at);
        if (at >= reg_ctrl.settle)
          model.refresh_on = x.wdata[0];
      end
      ADDR_IRQ_ENABLE:
        reg_enable = mirror_write(reg_enable, {29'd0, x.wdata[2:0]}, at);
      ADDR_IRQ_STATUS:
        if (core_on)
          model.counts.clear_status(x.wdata[2:0], op_at);
      ADDR_COUNTER_CLEAR:
        if (core_on && x.wdata[0])
          model.counts.clear_counters(op_at);
      default:
        if (addr[11:8] == 4'h1 && !addr[7]) begin
          int          q;
          logic [31:0] value;
          q     = addr[6:2];
          value = reg_threshold[q].value;
          for (int b = 0; b < 3; b++)
            if (x.wstrb[b])
              value[8 * b +: 8] = x.wdata[8 * b +: 8];
          reg_threshold[q] = mirror_write(reg_threshold[q], value, at);
          if (at >= reg_threshold[q].settle)
            model.threshold[q] = value[23:0];
          else
            model.threshold_other[q] = value[23:0];
        end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Register read against the state of its sample cycle
  // --------------------------------------------------------------------------
  function automatic void check_read(logic [11:0] addr_in, logic [31:0] data, int at);
    logic [11:0] addr;
    string       name;
    int          x;
    bit          core_reg;
    bit          held;
    logic [31:0] expected;

    addr = {addr_in[11:2], 2'b00};
    name = register_name(addr);
    x    = at - op0;

    // Register domain and constants
    case (addr)
      ADDR_ID:     begin expect_read(name, data, ID_QOT32);     return; end
      ADDR_PARAMS: begin expect_read(name, data, PARAMS_QOT32); return; end
      ADDR_CTRL, ADDR_IRQ_ENABLE: begin
        mirror_t m;
        m = (addr == ADDR_CTRL) ? reg_ctrl : reg_enable;
        reads_checked++;
        if (!mirror_holds(m, data, at))
          fail($sformatf("%s read 0x%08h in cycle %0d, expected 0x%08h", name, data, at,
                         mirror_at(m, at)));
        return;
      end
      ADDR_COUNTER_CLEAR: begin expect_read(name, data, 32'd0); return; end
      default: ;
    endcase
    if (addr[11:8] == 4'h1 && !addr[7]) begin
      reads_checked++;
      if (!mirror_holds(reg_threshold[addr[6:2]], data, at))
        fail($sformatf("%s read 0x%08h in cycle %0d, expected 0x%08h", name, data, at,
                       mirror_at(reg_threshold[addr[6:2]], at)));
      return;
    end
    core_reg = addr >= ADDR_IRQ_STATUS && addr <= ADDR_STAMP_LOW && addr != ADDR_COUNTER_CLEAR ||
               (addr[11:8] >= 4'h2 && addr[11:8] <= 4'h3 && !addr[7]);
    if (!core_reg) begin
      expect_read(name, data, 32'd0);
      return;
    end

    // Core registers: zero in reset and clearing, else the model's
    held = (core == CORE_HELD && at >= core_fall + 3) ||
           (core == CORE_RUNNING && at >= core_fall + 3 && at < op0);
    if (held) begin
      if (addr == ADDR_STATUS && core == CORE_RUNNING && at >= op0 - 1)
        expect_that(data[31:1] == 0, $sformatf("STATUS read 0x%08h as the core starts", data));
      else
        expect_read(name, data, 32'd0);
      return;
    end
    if (core == CORE_HELD || at < op0 || (core == CORE_FALLING && at >= core_fall + 2)) begin
      reads_skipped++;
      return;
    end
    reads_checked++;

    case (addr)
      ADDR_IRQ_STATUS: begin
        logic [2:0] value;
        logic [2:0] open;
        value = model.counts.status_in(x);
        open  = '0;
        for (int b = 0; b < 2; b++)
          open[b] = !value[b] && model.open_count(model.counts.cleared_before(b, x), x) > 0;
        if (data[31:3] != 0 || ((data[2:0] ^ value) & ~open) != 0)
          fail($sformatf("IRQ_STATUS read 0x%08h in cycle %0d, expected 0x%0h (bits 0b%03b open)",
                         data, x, value, open));
      end
      ADDR_STATUS: begin
        int busy;
        int low;
        int high;
        busy = model.shadow_busy(x);
        model.slots_in_use(x, low, high);
        if (data[31:8] != 0 || data[3:2] != 0 || (data[0] !== 1'b1 && x >= 1) ||
            (busy != 2 && data[1] != busy[0]) || int'(data[7:4]) < low || int'(data[7:4]) > high)
          fail($sformatf("STATUS read 0x%08h in cycle %0d, expected OPERATIONAL, SHADOW_BUSY %s and %0d to %0d slots",
                         data, x, busy == 2 ? "either" : $sformatf("%0d", busy), low, high));
      end
      ADDR_STAMP_LOW:
        expect_read(name, data, 32'(x));
      default: begin
        if (addr[11:8] == 4'h2) begin
          expected = (x <= 0) ? 32'd0 :
                     {8'd0, model.totals_after[(x - 1) % model.TOTAL_HISTORY][addr[6:2]]};
          if (x - 1 < model.last_step - model.TOTAL_HISTORY + 8)
            fail("bench: TOTAL read too late");
          expect_read(name, data, expected);
        end else begin
          int     k;
          longint value;
          int     open;
          k     = (addr[11:8] == 4'h3) ? QUEUE_BASE + addr[6:2] : (addr - ADDR_ENQ_EVENTS) / 4;
          value = model.counts.counter(k, x);
          open  = (k == SNAPSHOTS_TAKEN || k == SNAPSHOTS_DROPPED) ?
                  model.open_count(model.counts.wiped_before(x), x) : 0;
          if (longint'(data) < value || longint'(data) > value + open)
            fail($sformatf("%s read %0d in cycle %0d, expected %0d%s", name, data, x, value,
                           open > 0 ? $sformatf(" to %0d", value + open) : ""));
        end
      end
    endcase
  endfunction

  function automatic void expect_read(string name, logic [31:0] data, logic [31:0] expected);
    reads_checked++;
    if (data !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
  endfunction

  // --------------------------------------------------------------------------
  // Event handshakes
  // --------------------------------------------------------------------------
  function automatic void take_events();
    bit enq_taken;
    bit deq_taken;
    enq_taken = enq_valid === 1'b1 && enq_ready === 1'b1;
    deq_taken = deq_valid === 1'b1 && deq_ready === 1'b1;
    if (measuring)
      measure_cycles++;
    if (!(enq_taken || deq_taken))
      return;
    if (core == CORE_HELD)
      fail("event taken while the core is in reset or clearing");
    if (enq_taken) begin
      if (!probe_on)
        waiting_packets.push_back(enq_next);
      enq_on = 1'b0;
    end
    if (deq_taken)
      deq_on = 1'b0;
    if (!enq_on && !deq_on)
      probe_on = 1'b0;
    if (core == CORE_RUNNING) begin
      model.accept(now(), enq_taken, enq_next, deq_taken, deq_next);
      if (first_taken == FAR_PAST)
        first_taken = now();
    end
    if (measuring)
      measure_events += int'(enq_taken) + int'(deq_taken);
    if (feed == FEED_SCRIPT && !enq_on && !deq_on && script.size() > 0)
      script_wait = script[0].gap;
  endfunction

  // --------------------------------------------------------------------------
  // Telemetry port
  // --------------------------------------------------------------------------
  logic        tlm_valid_before;
  logic        tlm_ready_before;
  logic        tlm_last_before;
  logic [63:0] tlm_data_before;

  function automatic void port_monitor();
    bit in_cut;
    in_cut = core == CORE_FALLING && cycle >= core_fall + 2;
    if (tlm_valid_before && !tlm_ready_before && !in_cut && cycle > 6) begin
      if (tlm_valid !== 1'b1)
        fail("tlm_valid fell before its word was taken");
      else if (tlm_data !== tlm_data_before || tlm_last !== tlm_last_before)
        fail($sformatf("telemetry word changed from 0x%016h (last %b) to 0x%016h (last %b) while held",
                       tlm_data_before, tlm_last_before, tlm_data, tlm_last));
    end

    // Stalls by the position of the held word in its ring row
    if (tlm_valid === 1'b1 && tlm_ready !== 1'b1 && core != CORE_HELD)
      stalls[model.next_word() % 2]++;

    if (tlm_valid === 1'b1 && tlm_ready === 1'b1 && cycle > 6) begin
      if ($isunknown({tlm_data, tlm_last}))
        fail("unknown telemetry word");
      else if (core != CORE_HELD)
        model.telemetry(tlm_data, tlm_last, now());
      captured.push_back(tlm_data);
      if (case_mode) begin
        if (case_words.size() == 0)
          fail($sformatf("telemetry word 0x%016h after the last word the case expects", tlm_data));
        else if (tlm_data !== case_words[0])
          fail($sformatf("telemetry word %0d of the case is 0x%016h, expected 0x%016h", case_seen,
                         tlm_data, case_words[0]));
        if (case_words.size() > 0)
          void'(case_words.pop_front());
        case_seen++;
      end
    end
    tlm_valid_before = tlm_valid === 1'b1;
    tlm_ready_before = tlm_ready === 1'b1;
    tlm_last_before  = tlm_last;
    tlm_data_before  = tlm_data;
  endfunction

  // --------------------------------------------------------------------------
  // irq: the OR of IRQ_STATUS and IRQ_ENABLE of the cycle before
  // --------------------------------------------------------------------------
  function automatic void irq_check();
    int         x;
    logic [2:0] status;
    logic [2:0] enable;
    bit         expected;
    if (core == CORE_HELD || cycle < 8)
      return;
    if (first_release != FAR_PAST && axi_fall > first_release &&
        (axi_rise < axi_fall || cycle <= axi_fall + 14))
      return;
    if (cycle < op0 + 2 || (core == CORE_FALLING && cycle >= core_fall + 2))
      return;
    x      = now() - 1;
    status = model.counts.status_in(x);
    enable = mirror_at(reg_enable, cycle - 1);
    if (cycle - 1 >= reg_enable.since && cycle - 1 < reg_enable.settle)
      return;
    for (int b = 0; b < 2; b++)
      if (enable[b] && !status[b] && model.open_count(model.counts.cleared_before(b, x), x) > 0)
        return;
    expected = (status & enable) != 0;
    irq_checked++;
    irq_high += int'(expected);
    if (irq !== expected)
      fail($sformatf("irq %b in cycle %0d, expected %b from IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h of the cycle before",
                     irq, now(), expected, status, enable));
  endfunction

  // --------------------------------------------------------------------------
  // Ready stays high while every group issues on time
  // --------------------------------------------------------------------------
  function automatic void ready_check();
    if (core != CORE_RUNNING || now() < 2)
      return;
    if (model.next_issue <= now() + 3 && now() - model.last_late > 8) begin
      ready_checked++;
      if (enq_ready !== 1'b1)
        fail("enq_ready low while every group issues in its earliest cycle");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Quiet: nothing in the pipeline and, when asked, the port drained
  // --------------------------------------------------------------------------
  function automatic void quiet_count();
    if (core == CORE_RUNNING && model.idle(now()) && feed != FEED_RANDOM && !enq_on && !deq_on &&
        (!quiet_drain || (!model.owes_packets() && tlm_valid !== 1'b1)))
      quiet++;
    else
      quiet = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Events for the next cycle
  // --------------------------------------------------------------------------
  function automatic packet_t random_packet();
    int k;
    for (int tries = 0; tries < 40; tries++) begin
      k = (hot_percent > 0 && chance(hot_percent)) ? pick(0, 15) : pick(0, keys - 1);
      if (queue_mask[key_queue[k]])
        break;
    end
    return packet(key_flow[k], key_queue[k], pick(len_low, len_high));
  endfunction

  function automatic void next_events();
    case (feed)
      FEED_RANDOM: begin
        // Rates trade places now and then, so totals rise and fall
        if (swap_every > 0 && cycle % swap_every == 0)
          {enq_rate, deq_rate} = {deq_rate, enq_rate};

        // A probe on one of two queues of threshold 1 crosses while the
        // probe before it leaves the other, so snapshots come at a steady pace
        if (probe_every > 0 && cycle % probe_every == 0 && !enq_on && !deq_on) begin
          enq_next = packet_on(900 + probe_count % 64, probe_queue + probe_count % 2,
                               7000 + probe_count, 1);
          deq_next = probe_last;
          enq_on     = 1'b1;
          deq_on     = probe_count > 0;
          probe_on   = 1'b1;
          probe_last = enq_next;
          probe_count++;
        end
        if (enq_on && !probe_on && withdraw_percent > 0 && chance(withdraw_percent))
          enq_on = 1'b0;
        if (deq_on && !probe_on && withdraw_percent > 0 && chance(withdraw_percent)) begin
          waiting_packets.push_back(deq_next);
          deq_on = 1'b0;
        end
        if (!enq_on && keys > 0 && waiting_packets.size() < 3000 && chance(enq_rate)) begin
          enq_next = random_packet();
          enq_on   = queue_mask[enq_next.queue];
        end
        if (!deq_on && waiting_packets.size() > 0 && chance(deq_rate)) begin
          int i;
          i        = pick(0, waiting_packets.size() - 1);
          deq_next = waiting_packets[i];
          waiting_packets.delete(i);
          deq_on   = 1'b1;
        end
      end
      FEED_SCRIPT: begin
        if (!enq_on && !deq_on && script.size() > 0) begin
          bit go;
          if (script[0].at >= 0)
            go = (core == CORE_HELD) ? script[0].at == 0 : now() + 1 >= script[0].at;
          else
            go = script_wait <= 0;
          if (script[0].at >= 0 && core == CORE_RUNNING && now() + 1 > script[0].at)
            fail($sformatf("bench: group for cycle %0d presented late", script[0].at));
          if (go) begin
            group_t g;
            g        = script.pop_front();
            enq_on   = g.has_enq;
            enq_next = g.enq;
            deq_on   = g.has_deq;
            deq_next = g.deq;
            if (g.has_deq)
              foreach (waiting_packets[i])
                if (waiting_packets[i] == g.deq) begin
                  waiting_packets.delete(i);
                  break;
                end
          end else if (core != CORE_HELD) begin
            script_wait--;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void next_ready();
    case (port)
      PORT_OPEN:   ready_next = 1'b1;
      PORT_HELD:   ready_next = 1'b0;
      PORT_RANDOM: ready_next = chance(port_rate);
      PORT_BURSTS: begin
        if (port_hold > 0) begin
          port_hold--;
          ready_next = 1'b0;
        end else if (chance(2)) begin
          port_hold  = pick(20, 400);
          ready_next = 1'b0;
        end else begin
          ready_next = chance(port_rate);
        end
      end
      PORT_PARITY: begin
        // Each word of one parity waits one to three cycles once valid
        if (tlm_valid === 1'b1 && tlm_ready === 1'b1) begin
          port_hold    = 0;
          stall_target = pick(1, 3);
        end else if (tlm_valid === 1'b1) begin
          port_hold++;
        end
        if (model.next_word() % 2 == stall_parity)
          ready_next = port_hold >= stall_target;
        else
          ready_next = chance(port_rate);
      end
      default:     ready_next = 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================
  // The sequences are methods of a class, which a simulator compiles once,
  // where tasks of the module would be copied into every caller.
  logic [23:0] start_threshold [QUEUE_COUNT];
  logic [2:0]  start_enable;
  localparam int CUT_QUEUE = 9;

  class scenarios;

    // ========================================================================
    // Test helpers
    // ========================================================================
    task automatic cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------
    function automatic void access(bit wr, bit rd, logic [11:0] waddr, logic [31:0] wdata,
                                   logic [3:0] wstrb, logic [11:0] raddr, bit check = 1'b1,
                                   int skew = 0);
      xfer_t x;
      x          = '{default: 0};
      x.begun    = cycle;
      x.wr       = wr;
      x.rd       = rd;
      x.waddr    = waddr;
      x.wdata    = wdata;
      x.wstrb    = wstrb;
      x.raddr    = raddr;
      x.check    = check;
      x.skew     = skew;
      x.taken_at = FAR_PAST;
      x.sample   = FAR_PAST;
      xfers.push_back(x);
      xfer_count++;
    endfunction

    task automatic accesses_done();
      waiting_for = "register accesses";
      while (xfers.size() != 0)
        @(posedge clk);
      waiting_for = "";
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
      access(1'b1, 1'b0, addr, data, strobe, '0);
      accesses_done();
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
      access(1'b0, 1'b1, '0, '0, '0, addr);
      accesses_done();
      data = last_read;
    endtask

    task automatic reg_check(logic [11:0] addr);
      logic [31:0] data;
      reg_read(addr, data);
    endtask

    function automatic void queue_reads(logic [11:0] addrs [$]);
      foreach (addrs[i])
        access(1'b0, 1'b1, '0, '0, '0, addrs[i]);
    endfunction

    // Every register that tracking changes, and the configuration
    task automatic check_all(bit every_queue = 1'b1);
      logic [11:0] addrs [$];
      for (logic [11:0] a = ADDR_IRQ_STATUS; a <= ADDR_STAMP_LOW; a += 4)
        addrs.push_back(a);
      for (int q = 0; q < QUEUE_COUNT; q++)
        if (every_queue || model.totals[q] != 0) begin
          addrs.push_back(total_addr(q));
          addrs.push_back(queue_collisions_addr(q));
        end
      addrs.push_back(ADDR_CTRL);
      addrs.push_back(ADDR_IRQ_ENABLE);
      queue_reads(addrs);
      accesses_done();
    endtask

    // ------------------------------------------------------------------------
    // Resets, driven away from the edges as an asynchronous source would
    // ------------------------------------------------------------------------
    task automatic after_edge();
      @(posedge clk);
      #(period_ns * 0.3);
    endtask

    task automatic core_reset_assert();
      after_edge();
      rst_n = 1'b0;
      if (core == CORE_RUNNING) begin
        core      = CORE_FALLING;
        core_fall = cycle;
      end
    endtask

    task automatic core_reset_release();
      after_edge();
      rst_n     = 1'b1;
      core_rise = cycle;
      phase_lows.push_back(cycle + 3);
    endtask

    task automatic wait_operational();
      waiting_for = "ready after a core reset";
      wait (core == CORE_RUNNING);
      waiting_for = "";
    endtask

    // Pin held low over three edges at least
    task automatic core_reset(int low = 3);
      core_reset_assert();
      cycles(low - 1);
      core_reset_release();
      wait_operational();
    endtask

    task automatic axi_reset_assert();
      after_edge();
      s_axi_aresetn = 1'b0;
      axi_fall      = cycle;
      abandon       = 1'b1;
      register_reset_begins();
    endtask

    task automatic axi_reset_release();
      after_edge();
      s_axi_aresetn = 1'b1;
      axi_rise      = cycle;
      phase_lows.push_back(cycle + 3);
      if (first_release == FAR_PAST)
        first_release = cycle;
    endtask

    // Configuration returns to its reset values at R2, some cycles from now
    function automatic void register_reset_begins();
      if (core != CORE_HELD && !model.refresh_on)
        fail("bench: register reset with REFRESH_EN 0 while the core runs");
      model.refresh_on = 1'b1;
      reg_ctrl.prior   = reg_ctrl.value;
      reg_enable.prior = reg_enable.value;
      reg_ctrl.value    = 32'd1;
      reg_enable.value  = 32'd0;
      foreach (reg_threshold[q]) begin
        reg_threshold[q].prior = reg_threshold[q].value;
        reg_threshold[q].value  = 32'h00FF_FFFF;
        reg_threshold[q].since  = axi_fall + 2;
        reg_threshold[q].settle = axi_fall + 8;
        if (model.threshold[q] != 24'hFF_FFFF) begin
          model.threshold_other[q] = model.threshold[q];
          model.threshold[q]       = 24'hFF_FFFF;
          model.other_until[q]     = axi_fall + 8 - op0;
        end
      end
      reg_ctrl.since    = axi_fall + 2;
      reg_ctrl.settle   = axi_fall + 8;
      reg_enable.since  = axi_fall + 2;
      reg_enable.settle = axi_fall + 8;
    endfunction

    task automatic axi_reset(int low);
      axi_reset_assert();
      cycles(low - 1);
      axi_reset_release();
    endtask

    // ------------------------------------------------------------------------
    // Start-up: register domain out of reset, configuration, then the core
    // ------------------------------------------------------------------------

    task automatic start_up(bit refresh);
      logic [31:0] data;
      cycles(8);
      axi_reset_release();
      cycles(8);
      queue_reads('{ADDR_ID, ADDR_PARAMS, ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_STATUS,
                    threshold_addr(0), threshold_addr(31)});
      accesses_done();
      reg_write(ADDR_CTRL, {31'd0, refresh});
      foreach (start_threshold[q])
        if (start_threshold[q] != 24'hFF_FFFF)
          reg_write(threshold_addr(q), {8'd0, start_threshold[q]});
      reg_write(ADDR_IRQ_ENABLE, {29'd0, start_enable});
      core_reset_release();
      wait_operational();
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    function automatic void make_keys(int count, int queue_low, int queue_high);
      keys = count;
      for (int k = 0; k < count; k++) begin
        key_flow[k]  = random32();
        key_queue[k] = 5'(pick(queue_low, queue_high));
      end
    endfunction

    function automatic void traffic(int enq, int deq);
      enq_rate = enq;
      deq_rate = deq;
      feed     = FEED_RANDOM;
    endfunction

    task automatic stop_traffic();
      feed        = FEED_OFF;
      probe_every = 0;
      waiting_for = "presented events to be taken";
      wait (!enq_on && !deq_on);
      if (probe_count > 0) begin
        deq_next    = probe_last;
        deq_on      = 1'b1;
        probe_count = 0;
        wait (!deq_on);
      end
      waiting_for = "";
    endtask

    function automatic void add_group(int gap, bit has_enq, packet_t enq, bit has_deq, packet_t deq,
                                      int at = -1);
      group_t g;
      g.gap     = gap;
      g.at      = at;
      g.has_enq = has_enq;
      g.enq     = enq;
      g.has_deq = has_deq;
      g.deq     = deq;
      script.push_back(g);
    endfunction

    function automatic void enqueue(int gap, packet_t p);
      add_group(gap, 1'b1, p, 1'b0, '0);
    endfunction

    function automatic void dequeue(int gap, packet_t p);
      add_group(gap, 1'b0, '0, 1'b1, p);
    endfunction

    function automatic void both(int gap, packet_t enq, packet_t deq);
      add_group(gap, 1'b1, enq, 1'b1, deq);
    endfunction

    task automatic run_script();
      stop_traffic();
      if (script.size() > 0)
        script_wait = script[0].gap;
      feed        = FEED_SCRIPT;
      waiting_for = "scripted events";
      while (script.size() != 0 || enq_on || deq_on)
        @(posedge clk);
      waiting_for = "";
      feed        = FEED_OFF;
    endtask

    task automatic drain_packets();
      stop_traffic();
      foreach (waiting_packets[i])
        dequeue(0, waiting_packets[i]);
      run_script();
    endtask

    // Pipeline empty and, when asked, the port drained
    task automatic wait_quiet(bit drain = 1'b1);
      int need;
      stop_traffic();
      if (drain)
        port = PORT_OPEN;
      quiet_drain = drain;
      quiet       = 0;
      need        = 40;
      if (core == CORE_RUNNING && model.open_count(FAR_PAST, now() + 1) > 0)
        need = 200;
      waiting_for = "a quiet point";
      wait (quiet >= need);
      waiting_for = "";
      if (drain) begin
        model.drained();
        if (tlm_valid === 1'b1)
          fail("telemetry valid at a quiet point");
      end
    endtask

    // Core idle, for accesses whose core cycle a reset leaves open
    task automatic pause();
      stop_traffic();
      waiting_for = "an idle core";
      while (!(core == CORE_RUNNING && model.idle(now())))
        @(posedge clk);
      waiting_for = "";
    endtask

    function automatic packet_t probe(int q, int tag);
      return packet_on(600 + 8 * (q % 16) + tag % 8, q, 5000 + tag, 1);
    endfunction

    // ------------------------------------------------------------------------
    // Packets seen at the port
    // ------------------------------------------------------------------------
    function automatic int packet_start(int p);
      int seen;
      seen = 0;
      foreach (captured[i])
        if (captured[i][63]) begin
          if (seen == p)
            return i;
          seen++;
        end
      return -1;
    endfunction

    function automatic int packets_seen();
      int seen;
      seen = 0;
      foreach (captured[i])
        seen += int'(captured[i][63]);
      return seen;
    endfunction

    function automatic int header_n(int p);
      int at;
      at = packet_start(p);
      return (at < 0) ? -1 : int'(captured[at][53:48]);
    endfunction

    // Count of a flow in packet p, -1 when it is not listed
    function automatic int listed_count(int p, packet_t key);
      int at;
      at = packet_start(p);
      if (at < 0)
        return -1;
      for (int i = at + 1; i < captured.size() && i <= at + DEPTH; i++)
        if (captured[i][58:27] == key.flow && captured[i][26:22] == key.queue)
          return int'(captured[i][21:0]);
      return -1;
    endfunction

    function automatic int packet_length(int p);
      int at;
      int length;
      at = packet_start(p);
      if (at < 0)
        return 0;
      length = 1;
      while (at + length < captured.size() && !captured[at + length][63])
        length++;
      return length;
    endfunction

    // ========================================================================
    // Workload: both ports busy, throughput and a register check
    // ========================================================================
    task automatic test_workload();
      real rate;
      for (int q = 28; q < 32; q++)
        start_threshold[q] = 24'd50000;
      start_enable = 3'b111;
      start_up(1'b1);
      make_keys(1024, 0, 31);
      port      = PORT_RANDOM;
      port_rate = 95;

      // Waiting packets first, then both ports every cycle
      traffic(100, 0);
      cycles(300);
      traffic(100, 100);
      cycles(20);
      measuring = 1'b1;
      wait (measure_events >= 8000);
      measuring = 1'b0;
      rate = real'(measure_events) / real'(measure_cycles);
      $display("qot32_tb: %0d events in %0d cycles", measure_events, measure_cycles);
      $display("FIGURE updates_per_cycle %0.3f", rate);
      expect_that(rate >= 1.75, $sformatf("throughput %0.3f updates per cycle, below 1.75", rate));
      wait_quiet();
      check_all();
    endtask

    // ========================================================================
    // Core reset with results in flight in every bank
    // ========================================================================
    // A reset clears the pipeline as well as the table, so the first refresh
    // or enqueue of each bank after it finds an empty entry.
    task automatic in_flight_reset(bit refresh);
      packet_t fresh [8];
      drain_packets();
      wait_quiet();
      for (int i = 0; i < 64; i++)
        enqueue(0, packet_on(8 * (50 + i / 8) + i % 8, 22, 500 + i, 9000));
      fork
        run_script();
        begin
          cycles(37);
          core_reset_assert();
          script.delete();
          enq_on = 1'b0;
        end
      join
      cycles(4);
      reg_write(ADDR_CTRL, {31'd0, refresh});
      reg_write(threshold_addr(23), 32'd1);
      core_reset_release();
      wait_operational();
      captured.delete();
      if (!refresh)
        for (int b = 0; b < 8; b++) begin
          fresh[b] = packet_on(8 * 54 + b, 24, 600 + b, 700 + b);
          enqueue(0, fresh[b]);
        end
      enqueue(refresh ? 1100 : 40, probe(23, 90 + int'(refresh)));
      run_script();
      wait_quiet();
      check_all(1'b0);
      expect_that(packets_seen() == 1 && header_n(0) == (refresh ? 1 : 9),
                  $sformatf("reset in flight, refresh %0d: %0d packets, n %0d", refresh, packets_seen(),
                            header_n(0)));
      if (!refresh)
        foreach (fresh[b])
          expect_that(listed_count(0, fresh[b]) == 700 + b,
                      $sformatf("reset in flight: first enqueue of bank %0d listed with %0d", b,
                                listed_count(0, fresh[b])));
      reg_write(ADDR_CTRL, 32'd1);
      dequeue(0, probe(23, 90 + int'(refresh)));
      run_script();
    endtask

    // ========================================================================
    // Core reset: in traffic, registers meanwhile, counts at full scale
    // ========================================================================
    task automatic test_core_reset();
      logic [31:0] data;
      logic [31:0] prior;
      packet_t     old;

      start_threshold[12] = 24'd52000;
      start_threshold[13] = 24'd77000;
      start_enable        = 3'b111;
      start_up(1'b1);
      make_keys(256, 8, 15);
      hot_percent = 25;
      port        = PORT_RANDOM;
      port_rate   = 75;
      traffic(100, 35);
      cycles(900);

      // Reset with both ports presenting
      traffic(100, 100);
      cycles(50);
      core_reset_assert();
      cycles(6);
      queue_reads('{ADDR_ENQ_EVENTS, total_addr(12), ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_STAMP_LOW,
                    ADDR_SNAPSHOTS_TAKEN, threshold_addr(12), ADDR_CTRL, ADDR_IRQ_ENABLE});
      accesses_done();
      reg_write(ADDR_COUNTER_CLEAR, 32'd1);
      reg_write(ADDR_IRQ_STATUS, 32'd7);
      reg_write(threshold_addr(14), 32'd66000);
      core_reset_release();

      // Still clearing
      queue_reads('{ADDR_IRQ_STATUS, ADDR_ENQ_EVENTS, ADDR_STATUS, threshold_addr(14)});
      accesses_done();
      cycles(40);
      reg_write(ADDR_IRQ_STATUS, 32'd7);
      queue_reads('{ADDR_STATUS, queue_collisions_addr(12), ADDR_TOTAL_SATURATIONS});
      wait_operational();
      accesses_done();
      cycles(3);
      expect_that(first_taken == 0,
                  $sformatf("first group after the reset taken in operational cycle %0d, not 0", first_taken));

      // Packets from before the reset drain into empty totals
      traffic(25, 100);
      cycles(1100);
      drain_packets();
      wait_quiet();
      check_all();
      for (int q = 8; q < 16; q++) begin
        reg_read(total_addr(q), data);
        expect_that(data == 0, $sformatf("TOTAL[%0d] is %0d with every packet dequeued", q, data));
      end
      reg_read(ADDR_TOTAL_SATURATIONS, data);
      expect_that(data != 0, "no total held at zero while packets from before the reset drained");

      // Shortest pulse in traffic, then a reset of an idle core
      traffic(90, 55);
      cycles(450);
      core_reset(3);
      cycles(450);
      wait_quiet();
      check_all();
      core_reset(20);
      traffic(90, 55);
      cycles(450);
      drain_packets();
      wait_quiet();
      check_all();
      in_flight_reset(1'b1);
      in_flight_reset(1'b0);

      // Count and total at full scale. Eight flows, one per bank, take 260
      // enqueues of 16383 bytes each. The 257th enqueue of each saturates its
      // count, and the queue's total reaches full scale, which crosses the
      // reset threshold.
      core_reset(5);
      captured.delete();
      reg_read(ADDR_COUNT_SATURATIONS, prior);
      for (int i = 0; i < 260; i++)
        for (int b = 0; b < 8; b++)
          enqueue(0, packet_on(8 * 41 + b, 20, 70 + b, 16383));
      run_script();
      wait_quiet();
      check_all(1'b0);
      reg_read(total_addr(20), data);
      expect_that(data == 32'h00FF_FFFF, $sformatf("TOTAL[20] is 0x%06h after 34 MB, expected full scale", data));
      reg_read(ADDR_COUNT_SATURATIONS, data);
      expect_that(data - prior == 32, $sformatf("%0d count saturations from 8 x 260 enqueues of 16383 bytes, expected 32",
                                                 data - prior));
      expect_that(packets_seen() == 1 && captured[0][44:40] == 5'd20,
                  $sformatf("%0d packets after queue 20 reached full scale, expected one of queue 20",
                            packets_seen()));
      drain_packets();
      wait_quiet();
      check_all(1'b0);

      // A total held at zero alone: dequeue after a reset of a packet from before
      old = packet_on(517, 21, 99, 3000);
      enqueue(0, old);
      run_script();
      wait_quiet();
      core_reset(4);
      reg_write(ADDR_IRQ_STATUS, 32'd7);
      dequeue(0, old);
      run_script();
      wait_quiet();
      reg_read(ADDR_IRQ_STATUS, data);
      expect_that(data == 32'd4, $sformatf("IRQ_STATUS 0x%0h after a total alone was held at zero, expected 0x4", data));
      reg_read(ADDR_COUNT_SATURATIONS, data);
      expect_that(data == 0, $sformatf("COUNT_SATURATIONS %0d after a dequeue of a free entry", data));
      reg_read(ADDR_TOTAL_SATURATIONS, data);
      expect_that(data == 1, $sformatf("TOTAL_SATURATIONS %0d, expected 1", data));
      reg_read(ADDR_COLLISIONS, data);
      expect_that(data == 1, $sformatf("COLLISIONS %0d for a dequeue of a free entry, expected 1", data));
      check_all();
    endtask

    // ========================================================================
    // Register reset with accesses outstanding, tracking running on
    // ========================================================================
    task automatic reset_trial(bit wr, logic [11:0] waddr, logic [31:0] wdata, bit rd,
                               logic [11:0] raddr, bit hold, int offset, int low, bit idle_core);
      if (idle_core)
        pause();
      answers_held = hold;
      access(wr, rd, waddr, wdata, 4'hF, raddr);
      cycles(offset);
      axi_reset_assert();
      cycles(low - 1);
      axi_reset_release();
      answers_held = 1'b0;

      // First accesses at once
      queue_reads('{ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_ID, ADDR_CTRL, threshold_addr(7),
                    threshold_addr(9)});
      accesses_done();
      $display("qot32_tb: register reset in cycle %0d for %0d cycles, access %s 0x%03h",
               axi_fall, low, wr ? "writing" : "reading", wr ? waddr : raddr);
      if (idle_core)
        cycles(12);
    endtask

    task automatic test_axi_reset();
      start_threshold[7] = 24'd45000;
      start_enable       = 3'b111;
      start_up(1'b1);
      make_keys(350, 4, 19);
      port      = PORT_RANDOM;
      port_rate = 85;
      traffic(100, 55);
      cycles(700);

      // Queues whose threshold a reset changes get no enqueues meanwhile
      queue_mask[7] = 1'b0;
      queue_mask[9] = 1'b0;

      // Clears whose response is withdrawn act on a still core
      reset_trial(1'b1, ADDR_COUNTER_CLEAR, 32'd1, 1'b1, ADDR_ID, 1'b1, 2, 12, 1'b1);
      check_all();
      traffic(100, 55);
      cycles(250);
      reset_trial(1'b1, ADDR_COUNTER_CLEAR, 32'd1, 1'b0, '0, 1'b1, 7, 5, 1'b1);
      check_all();
      traffic(100, 55);
      cycles(250);
      reset_trial(1'b1, ADDR_IRQ_STATUS, 32'd6, 1'b1, ADDR_CTRL, 1'b1, 1, 3, 1'b1);
      check_all();

      // Resets in traffic
      reg_write(ADDR_IRQ_ENABLE, 32'd7);
      traffic(100, 55);
      cycles(250);
      reset_trial(1'b1, threshold_addr(9), 32'h0000_1234, 1'b1, ADDR_CTRL, 1'b0, 3, 40, 1'b0);
      cycles(300);
      reset_trial(1'b0, '0, '0, 1'b1, ADDR_ID, 1'b0, 0, 3, 1'b0);
      cycles(300);
      reset_trial(1'b1, ADDR_IRQ_ENABLE, 32'd7, 1'b1, ADDR_CTRL, 1'b0, 4, 5, 1'b0);
      cycles(100);
      reset_trial(1'b0, '0, '0, 1'b1, total_addr(2), 1'b0, 6, 8, 1'b0);
      wait_quiet();
      check_all();

      // Tracking with the threshold written again
      reg_write(ADDR_IRQ_ENABLE, 32'd7);
      reg_write(threshold_addr(7), 32'd45000);
      queue_mask = '1;
      traffic(100, 60);
      cycles(1200);
      wait_quiet();
      check_all();
    endtask

    // ========================================================================
    // Core reset in a packet: after an even word, after an odd word, flowing
    // ========================================================================

    task automatic provoke(int tag);
      feed_e saved;
      saved = feed;
      enqueue(0, probe(CUT_QUEUE, tag));
      dequeue(0, probe(CUT_QUEUE, tag));
      run_script();
      feed = saved;
    endtask

    // Hold the port on word index w of parity odd, w in 2..31, then reset
    task automatic cut_packet(int odd, bit flowing, int tag);
      int    tries;
      int    w;
      string how;
      tries = 0;
      while (!(model.in_packet && model.next_word() >= 2 && model.next_word() <= 31)) begin
        if (tries % 300 == 299 && !model.owes_packets())
          provoke(tag + tries);
        @(posedge clk);
        if (++tries > 6000) begin
          fail("bench: no packet on the port to cut");
          return;
        end
      end
      if (!flowing) begin
        port = PORT_HELD;
        cycles(3);
        for (int i = 0; i < 40 && !(tlm_valid === 1'b1 && model.next_word() % 2 == odd &&
                                    model.next_word() >= 2); i++) begin
          port = PORT_OPEN;
          @(posedge clk);
          port = PORT_HELD;
          cycles(3);
        end
      end
      w   = model.next_word();
      how = flowing ? "flowing" : "held";
      $display("qot32_tb: core reset with word %0d of the packet of cycle %0d %s", w,
               model.crossings[model.current].t, how);
      core_reset_assert();
      cycles(5);
      port      = PORT_RANDOM;
      port_rate = 60;
      core_reset_release();
      wait_operational();
    endtask

    task automatic test_tlm_cut();
      int cut_before;
      start_threshold[5]         = 24'd26000;
      start_threshold[6]         = 24'd26000;
      start_threshold[CUT_QUEUE] = 24'd1;
      start_up(1'b1);
      make_keys(180, 4, 7);
      port       = PORT_RANDOM;
      port_rate  = 35;
      swap_every = 170;
      traffic(100, 45);
      cut_before = model.cut;

      // Between the two words of a row, then between rows
      cut_packet(1, 1'b0, 100);
      cycles(800);
      cut_packet(0, 1'b0, 200);
      cycles(800);
      cut_packet(1, 1'b0, 300);
      cycles(600);

      // Long back-pressure and bursts
      port = PORT_HELD;
      cycles(2000);
      port      = PORT_BURSTS;
      port_rate = 70;
      cycles(2000);
      port = PORT_OPEN;
      cycles(1500);

      // With the port taking words
      cut_packet(0, 1'b1, 400);
      cycles(800);
      wait_quiet();
      check_all();
      expect_that(model.cut - cut_before >= 4,
                  $sformatf("%0d packets cut by a core reset, expected 4", model.cut - cut_before));
    endtask

    // ========================================================================
    // List rule: the example of a full list, split and unsplit, and merges
    // ========================================================================
    task automatic test_list_order();
      packet_t fill [$];
      packet_t a, b, c, late;
      int      last;

      start_up(1'b0);
      for (int variant = 0; variant < 4; variant++) begin
        bit split;
        bit crossing;
        split    = variant[0];
        crossing = variant[1];

        // New core, thresholds written while it is held
        core_reset_assert();
        cycles(4);
        reg_write(threshold_addr(9), crossing ? 32'd1000 : 32'h00FF_FFFF);
        reg_write(threshold_addr(12), 32'd1);
        core_reset_release();
        wait_operational();
        captured.delete();

        // B at 1500 and C lowest at 600 in a full list
        b = packet_on(8 * 20 + 3, 0, 1000 + variant, 1500);
        c = packet_on(8 * 30 + 6, 0, 1100 + variant, 600);
        fill.delete();
        for (int i = 0; i < DEPTH - 2; i++)
          fill.push_back(packet_on(8 * (40 + i) + i % 8, 0, 2000 + 50 * variant + i, 650 + 35 * i));
        enqueue(0, b);
        enqueue(0, c);
        foreach (fill[i])
          enqueue(0, fill[i]);

        // A enqueues 1000 bytes of a new flow while B leaves, in one group
        a = packet_on(split ? 8 * 70 + 3 : 8 * 70 + 5, 9, 3000 + variant, 1000);
        both(10, a, b);
        late = packet_on(8 * 90 + 1, 12, 4000 + variant, 1);
        enqueue(40, late);
        run_script();
        wait_quiet();
        check_all(1'b0);

        // Worked from the list rule
        expect_that(packets_seen() == 1 + int'(crossing),
                    $sformatf("list variant %0d: %0d packets", variant, packets_seen()));
        if (crossing) begin
          expect_that(header_n(0) == DEPTH, $sformatf("list variant %0d: n %0d at A's crossing",
                                                      variant, header_n(0)));
          expect_that(listed_count(0, a) == 1000, $sformatf("list variant %0d: A not at 1000 at its crossing", variant));
          expect_that((listed_count(0, b) == 1500) == split,
                      $sformatf("list variant %0d: B %s at A's crossing", variant, split ? "missing" : "listed"));
          expect_that((listed_count(0, c) == 600) == !split,
                      $sformatf("list variant %0d: C %s at A's crossing", variant, split ? "listed" : "missing"));
        end
        last = packets_seen() - 1;
        expect_that(header_n(last) == DEPTH, $sformatf("list variant %0d: n %0d at the last crossing",
                                                       variant, header_n(last)));
        expect_that(listed_count(last, a) == 1000 && listed_count(last, b) < 0,
                    $sformatf("list variant %0d: A or B wrong at the last crossing", variant));
        expect_that((listed_count(last, c) == 600) == !split,
                    $sformatf("list variant %0d: C %s at the last crossing", variant, split ? "listed" : "missing"));
        expect_that((listed_count(last, late) == 1) == split,
                    $sformatf("list variant %0d: the last flow %s", variant, split ? "missing" : "listed"));
      end
      test_merges();
      list_churn();
    endtask

    // A few more flows than the list holds, both ports, a snapshot every
    // 60 cycles, first without the refresh and then with it
    task automatic list_churn();
      reg_write(threshold_addr(26), 32'd1);
      reg_write(threshold_addr(27), 32'd1);
      make_keys(44, 0, 3);
      len_low  = 40;
      len_high = 2500;
      port     = PORT_OPEN;
      for (int refresh = 0; refresh < 2; refresh++) begin
        reg_write(ADDR_CTRL, refresh);
        probe_queue = 26;
        probe_every = 60;
        traffic(100, 90);
        cycles(2500);
        drain_packets();
        wait_quiet();
        check_all(1'b0);
      end
    endtask

    // Same-entry groups, with collisions and saturations counted by hand
    task automatic test_merges();
      packet_t     gone_k, gone_h, gone_m, gone_q;
      packet_t     o, k, h, f, g, n, z, z2, r;
      logic [31:0] data;

      // Packets whose bytes a core reset removes
      gone_k = packet_on(710, 2, 11, 300);
      gone_h = packet_on(720, 2, 12, 5000);
      gone_m = packet_on(740, 4, 13, 800);
      gone_q = packet_on(770, 3, 14, 500);
      enqueue(0, gone_k);
      enqueue(0, gone_h);
      enqueue(0, gone_m);
      enqueue(0, gone_q);
      run_script();
      wait_quiet();
      core_reset_assert();
      cycles(4);
      reg_write(threshold_addr(14), 32'd1);
      core_reset_release();
      wait_operational();
      captured.delete();

      // Owner's packet replaced by a smaller one in one merged group
      o = packet_on(700, 2, 20, 1000);
      enqueue(0, o);
      both(0, packet_on(700, 2, 20, 250), o);

      // Claim and free in one operation
      k = packet_on(710, 2, 11, 300);
      both(2, k, gone_k);

      // Dequeue beyond the count after the enqueue: saturation, entry freed
      h = packet_on(720, 2, 12, 100);
      enqueue(0, h);
      both(0, packet_on(720, 2, 12, 50), gone_h);

      // Foreign enqueue collides, the owner's dequeue frees
      f = packet_on(730, 2, 15, 900);
      g = packet_on(730, 5, 16, 400);
      enqueue(0, f);
      both(1, g, f);

      // The enqueue claims, another key's dequeue collides
      n = packet_on(740, 7, 17, 600);
      both(0, n, gone_m);

      // Zero lengths
      z  = packet_on(750, 2, 18, 0);
      z2 = packet_on(751, 2, 19, 0);
      enqueue(0, z);
      enqueue(3, z2);
      dequeue(0, z);

      // Dequeue of a free entry
      dequeue(0, gone_q);

      // Back to back on one entry
      for (int i = 0; i < 6; i++)
        add_group(0, 1'b1, packet_on(760, 2, 21, 100 + i), i > 0, packet_on(760, 2, 21, 99 + i));
      r = packet_on(760, 2, 21, 105);

      enqueue(4, packet_on(780, 14, 22, 1));
      run_script();
      wait_quiet();
      check_all();
      reg_read(ADDR_COLLISIONS, data);
      expect_that(data == 3, $sformatf("merged groups: %0d collisions, expected 3", data));
      reg_read(ADDR_COUNT_SATURATIONS, data);
      expect_that(data == 1, $sformatf("merged groups: %0d count saturations, expected 1", data));
      expect_that(packets_seen() == 1, $sformatf("merged groups: %0d packets", packets_seen()));
      expect_that(listed_count(0, n) == 600 && listed_count(0, r) == 105 && listed_count(0, z2) == 0 &&
                  listed_count(0, o) == 250, "merged groups: O, N, R or Z2 not listed with 250, 600, 105 and 0");
      expect_that(listed_count(0, k) < 0 && listed_count(0, h) < 0 &&
                  listed_count(0, f) < 0 && listed_count(0, z) < 0,
                  "merged groups: a freed entry is still listed");
    endtask

    // ========================================================================
    // Snapshots: n, the half row, the busy window, back-pressure, the ring
    // ========================================================================
    task automatic test_snapshot();
      packet_t     probes [$];
      logic [31:0] data;
      logic [31:0] prior;
      logic [31:0] taken_before;
      int          at;

      for (int q = 16; q < 32; q++)
        start_threshold[q] = 24'd1;
      start_up(1'b1);

      // Partly filled list
      captured.delete();
      for (int i = 0; i < 5; i++)
        enqueue(0, packet_on(19 * i + 5, 0, 100 + i, 900 * (i + 1)));
      probes.push_back(probe(16, 0));
      enqueue(5, probes[0]);
      run_script();
      wait_quiet();
      expect_that(packets_seen() == 1 && header_n(0) == 6 && packet_length(0) == WORDS,
                  $sformatf("partial list: %0d packets, n %0d, %0d words", packets_seen(), header_n(0),
                            packet_length(0)));

      // Full list: n is 32, and the half-filled last row carries the lowest entry
      captured.delete();
      for (int i = 0; i < 40; i++)
        enqueue(0, packet_on(203 + 13 * i, 1, 200 + i, 3000 + 61 * i));
      probes.push_back(probe(17, 1));
      enqueue(5, probes[1]);
      run_script();
      wait_quiet();
      at = packet_start(0);
      expect_that(packets_seen() == 1 && header_n(0) == DEPTH && captured[at][53] == (DEPTH == 32),
                  $sformatf("full list: %0d packets, n %0d", packets_seen(), header_n(0)));
      expect_that(packet_length(0) == WORDS && captured.size() == WORDS,
                  $sformatf("full list: %0d words, expected 33 and nothing after", captured.size()));
      if (captured.size() >= WORDS)
        expect_that(captured[at + DEPTH] != 0 && captured[at + DEPTH][21:0] <= captured[at + DEPTH - 1][21:0],
                    $sformatf("full list: last word is 0x%016h, expected the lowest entry", captured[at + DEPTH]));
      check_all(1'b0);

      drain_packets();
      wait_quiet();
      probes.delete();

      // One entry short of full leaves the last word zero, full fills it
      captured.delete();
      for (int i = 0; i < DEPTH - 2; i++)
        enqueue(0, packet_on(405 + 7 * i, 2, 300 + i, 2000 + 10 * i));
      probes.push_back(probe(18, 2));
      enqueue(3, probes[0]);
      probes.push_back(probe(19, 3));
      enqueue(SLOT_ROWS + 3, probes[1]);
      run_script();
      wait_quiet();
      at = packet_start(0);
      expect_that(packets_seen() == 2 && header_n(0) == DEPTH - 1 && packet_length(0) == WORDS &&
                  captured[at + DEPTH] == 64'd0 && captured[at + DEPTH - 1][58:27] == probes[0].flow,
                  $sformatf("one entry short: %0d packets, n %0d, %0d words", packets_seen(), header_n(0),
                            packet_length(0)));
      at = packet_start(1);
      expect_that(header_n(1) == DEPTH && packet_length(1) == WORDS &&
                  captured[at + DEPTH][58:27] == probes[1].flow,
                  $sformatf("full with the probes: n %0d, %0d words, last word 0x%016h", header_n(1),
                            packet_length(1), at < 0 ? 64'd0 : captured[at + DEPTH]));
      drain_packets();
      wait_quiet();
      probes.delete();

      // SHADOW_BUSY while a snapshot is written and after
      probes.push_back(probe(20, 4));
      enqueue(0, probes[0]);
      run_script();
      cycles(10);
      reg_read(ADDR_STATUS, data);
      expect_that(data[1] == 1'b1, $sformatf("STATUS 0x%08h while a snapshot is written", data));
      cycles(40);
      reg_check(ADDR_STATUS);
      dequeue(0, probes[0]);
      run_script();
      probes.delete();
      wait_quiet();

      // Busy window: list cycles t, t + 1, t + 17 and t + 18 (SLOT_ROWS 17)
      captured.delete();
      reg_read(ADDR_SNAPSHOTS_DROPPED, prior);
      for (int i = 0; i < 4; i++)
        probes.push_back(probe(21 + i, 5 + i));
      enqueue(0, probes[0]);
      enqueue(0, probes[1]);
      enqueue(SLOT_ROWS - 2, probes[2]);
      enqueue(0, probes[3]);
      run_script();
      wait_quiet();
      expect_that(packets_seen() == 2, $sformatf("busy window: %0d packets, expected 2", packets_seen()));
      if (packets_seen() == 2)
        expect_that(captured[packet_start(1)][39:0] - captured[0][39:0] == 40'(SLOT_ROWS + 1),
                    $sformatf("busy window: packets %0d cycles apart, expected SLOT_ROWS + 1",
                              captured[packet_start(1)][39:0] - captured[0][39:0]));
      reg_read(ADDR_SNAPSHOTS_DROPPED, data);
      expect_that(data - prior == 2, $sformatf("busy window: %0d dropped, expected 2", data - prior));
      foreach (probes[i])
        dequeue(0, probes[i]);
      run_script();
      probes.delete();
      wait_quiet();

      // Back-pressure on the even words of rows, then on the odd ones
      for (int parity = 0; parity < 2; parity++) begin
        int stalls_before;
        stalls_before = stalls[parity];
        captured.delete();
        port         = PORT_PARITY;
        port_rate    = 100;
        stall_parity = parity;
        port_hold    = 0;
        stall_target = 2;
        for (int i = 0; i < 5; i++) begin
          probes.push_back(probe(22 + i, 20 + 5 * parity + i));
          enqueue(SLOT_ROWS + 3, probes[$]);
        end
        run_script();
        wait_quiet(1'b0);
        waiting_for = "packets under back-pressure";
        while (model.owes_packets() || tlm_valid === 1'b1)
          @(posedge clk);
        cycles(30);
        waiting_for = "";
        expect_that(packets_seen() == 5 && captured.size() == 5 * WORDS,
                    $sformatf("back-pressure on %s words: %0d packets, %0d words", parity ? "odd" : "even",
                              packets_seen(), captured.size()));
        expect_that(stalls[parity] - stalls_before >= 5 * 16,
                    $sformatf("back-pressure on %s words: %0d held cycles", parity ? "odd" : "even",
                              stalls[parity] - stalls_before));
        wait_quiet();
        foreach (probes[i])
          dequeue(0, probes[i]);
        run_script();
        probes.delete();
      end

      // Ten slots fill with the port held, and two more crossings are dropped
      reg_write(ADDR_IRQ_STATUS, 32'd7);
      reg_write(ADDR_IRQ_ENABLE, 32'd1);
      wait_quiet();
      captured.delete();
      reg_read(ADDR_SNAPSHOTS_DROPPED, prior);
      port = PORT_HELD;
      for (int i = 0; i < 12; i++) begin
        probes.push_back(probe(16 + i, 40 + i));
        enqueue(SLOT_ROWS + 3, probes[i]);
      end
      run_script();
      wait_quiet(1'b0);
      cycles(10);
      reg_read(ADDR_STATUS, data);
      expect_that(data == 32'h0000_00A1, $sformatf("full ring: STATUS 0x%08h, expected 0xA1", data));
      reg_read(ADDR_SNAPSHOTS_DROPPED, data);
      expect_that(data - prior == 2, $sformatf("full ring: %0d crossings dropped, expected 2", data - prior));
      expect_that(irq === 1'b1, "full ring: irq low with DROPPED set and enabled");
      wait_quiet();
      expect_that(packets_seen() == SLOTS, $sformatf("full ring: %0d packets, expected 10", packets_seen()));
      reg_write(ADDR_IRQ_STATUS, 32'd1);
      cycles(8);
      expect_that(irq === 1'b0, "irq high after DROPPED was cleared");
      foreach (probes[i])
        dequeue(0, probes[i]);
      run_script();
      probes.delete();
      wait_quiet();

      // The ring wraps: 30 snapshots with the port draining
      captured.delete();
      reg_read(ADDR_SNAPSHOTS_TAKEN, taken_before);
      port      = PORT_RANDOM;
      port_rate = 95;
      for (int i = 0; i < 30; i++) begin
        probes.push_back(probe(16 + i % 16, 60 + i));
        enqueue(45, probes[i]);
        if (i >= 15)
          dequeue(0, probes[i - 15]);
      end
      run_script();
      wait_quiet();
      reg_read(ADDR_SNAPSHOTS_TAKEN, data);
      expect_that(data - taken_before == 30 && packets_seen() == 30,
                  $sformatf("ring wrap: %0d taken, %0d packets, expected 30", data - taken_before, packets_seen()));
      for (int i = 15; i < 30; i++)
        dequeue(0, probes[i]);
      run_script();
      probes.delete();
      wait_quiet();

      // SNAPSHOTS_DROPPED past 256: a crossing every other cycle, port held
      reg_read(ADDR_SNAPSHOTS_DROPPED, prior);
      port = PORT_HELD;
      probes.push_back(probe(30, 99));
      for (int i = 0; i < 300; i++) begin
        enqueue(0, probes[0]);
        dequeue(0, probes[0]);
      end
      run_script();
      wait_quiet(1'b0);
      reg_read(ADDR_SNAPSHOTS_DROPPED, data);
      expect_that(data - prior >= 290, $sformatf("%0d of 300 crossings dropped with the port held", data - prior));
      wait_quiet();
      check_all(1'b0);
      probes.delete();

      // Bursty back-pressure under traffic
      make_keys(280, 0, 11);
      hot_percent = 12;
      reg_write(threshold_addr(10), 32'd38000);
      reg_write(threshold_addr(11), 32'd38000);
      reg_write(ADDR_IRQ_ENABLE, 32'd3);
      port      = PORT_BURSTS;
      port_rate = 55;
      traffic(100, 70);
      cycles(3000);
      port = PORT_HELD;
      cycles(1200);
      port      = PORT_PARITY;
      port_rate = 70;
      cycles(1500);
      wait_quiet();
      check_all();
    endtask

    // ========================================================================
    // Registers: map, strobes, clears against sets, master patterns
    // ========================================================================
    function automatic void make_crowded_keys(int count, int indices);
      keys = count;
      for (int k = 0; k < count; k++) begin
        key_queue[k] = 5'(pick(0, 7));
        key_flow[k]  = flow_on(29 * pick(0, indices - 1), key_queue[k], int'(random32() >> 10));
      end
    endfunction

    // A count saturation. The lost packet collides with a blocker that
    // leaves in the same merged group, a smaller packet of its key claims
    // the entry, and the dequeue of the lost packet then takes more than
    // the entry holds.
    function automatic packet_t lose_packet(int index, int tag, output packet_t claim);
      packet_t blocker;
      packet_t lost;
      blocker = packet_on(index, 12, 300 + tag, 64);
      lost    = packet_on(index, 13, 400 + tag, 1500);
      claim   = packet(lost.flow, 13, 100);
      enqueue(0, blocker);
      both(0, lost, blocker);
      enqueue(0, claim);
      return lost;
    endfunction

    function automatic int unused_index(int from);
      for (int i = 0; i < TABLE_SIZE; i++) begin
        int  index;
        bit  used;
        index = (from + 37 * i) % TABLE_SIZE;
        used  = model.table_words[index].valid;
        for (int k = 0; k < keys && !used; k++)
          used = hash(key_flow[k], key_queue[k]) == 10'(index);
        if (!used)
          return index;
      end
      fail("bench: no free table entry");
      return from;
    endfunction

    // Clear written on one edge, the event moved a cycle at a time around it
    task automatic sweep(string what, int first, int last, logic [11:0] addr, logic [31:0] bits,
                         int b);
      int seen [3];
      seen = '{0, 0, 0};
      for (int offset = first; offset <= last; offset++) begin
        packet_t event_packet;
        packet_t claim;
        packet_t lost;
        int      delta;
        if (b == TAKEN) begin
          event_packet = probe(20, 100 + offset);
        end else begin
          lost = lose_packet(unused_index(300 + 11 * offset), 50 + offset, claim);
          run_script();
          wait_quiet();
          if (b == SATURATED)
            reg_write(ADDR_IRQ_STATUS, 32'd4);
        end
        do
          @(negedge clk);
        while (axi_phase !== 1'b1);
        fork
          begin
            cycles(10 + offset);
            if (b == TAKEN)
              enqueue(0, event_packet);
            else
              dequeue(0, lost);
            run_script();
          end
          begin
            cycles(10);
            access(1'b1, 1'b0, addr, bits, 4'hF, '0);
            accesses_done();
          end
        join
        wait_quiet();
        if (addr == ADDR_COUNTER_CLEAR)
          delta = model.counts.last_saturation - model.counts.last_wipe;
        else
          delta = model.counts.last_set[b] - model.counts.last_clear[b];
        if (delta >= -1 && delta <= 1)
          seen[delta + 1]++;
        check_all(1'b0);
        if (b == TAKEN)
          dequeue(0, event_packet);
        else
          dequeue(0, claim);
        run_script();
      end
      expect_that(seen[0] > 0 && seen[1] > 0 && seen[2] > 0,
                  $sformatf("%s sweep: event one cycle before, with and after the clear seen %0d, %0d and %0d times",
                            what, seen[0], seen[1], seen[2]));
    endtask

    task automatic test_registers();
      logic [31:0] data;
      logic [11:0] ignored [$];
      logic [31:0] enables [$];
      packet_t     lost;
      packet_t     claim;

      start_up(1'b1);

      // CTRL with strobes, written while the core is held
      core_reset_assert();
      cycles(6);
      reg_write(ADDR_CTRL, 32'd0);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'd0, 4'b0000);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'd0, 4'b1110);
      reg_check(ADDR_CTRL);
      core_reset_release();
      wait_operational();

      // Read-only and unmapped words ignore writes, with any byte offset
      ignored = '{ADDR_ID, ADDR_PARAMS, ADDR_STATUS, ADDR_ENQ_EVENTS, ADDR_DEQ_EVENTS,
                  ADDR_COLLISIONS, ADDR_COUNT_SATURATIONS, ADDR_TOTAL_SATURATIONS,
                  ADDR_SNAPSHOTS_TAKEN, ADDR_SNAPSHOTS_DROPPED, ADDR_STAMP_LOW, total_addr(0),
                  total_addr(31), queue_collisions_addr(0), queue_collisions_addr(31), 12'h01C,
                  12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h380, 12'h3FC, 12'h400,
                  12'h7FC, 12'hA00, 12'hFFC};
      foreach (ignored[i]) begin
        reg_write(ignored[i] | 12'(i % 4), 32'hFFFF_FFFF);
        reg_check(ignored[i] | 12'((i + 1) % 4));
      end
      check_all();

      // IRQ_ENABLE and its byte strobe
      enables = '{32'hFFFF_FFFF, 32'd0, 32'd5, 32'hFFFF_FFFA, 32'd2};
      foreach (enables[i]) begin
        reg_write(ADDR_IRQ_ENABLE, enables[i], (i == 1) ? 4'b1110 : 4'hF);
        reg_check(ADDR_IRQ_ENABLE);
      end
      reg_write(ADDR_IRQ_ENABLE, 32'd0);

      // Every threshold, then each byte lane alone
      for (int q = 0; q < QUEUE_COUNT; q++)
        reg_write(threshold_addr(q), {8'(q + 7), 8'(3 * q), 8'(q ^ 8'h5A), 8'(255 - q)});
      for (int q = 0; q < QUEUE_COUNT; q++)
        reg_check(threshold_addr(q));
      for (int q = 0; q < QUEUE_COUNT; q++)
        for (int lane = 0; lane < 4; lane++) begin
          reg_write(threshold_addr(q), ~reg_threshold[q].value, 4'(1 << lane));
          reg_check(threshold_addr(q));
        end
      for (int q = 0; q < QUEUE_COUNT; q++)
        reg_write(threshold_addr(q), 32'h00FF_FFFF);

      // Traffic with thresholds written as it runs, STAMP_LOW on the way
      reg_write(ADDR_IRQ_ENABLE, 32'd3);
      make_keys(260, 8, 15);
      port      = PORT_RANDOM;
      port_rate = 75;
      traffic(100, 75);
      for (int i = 8; i < 16; i++) begin
        cycles(200);
        reg_write(threshold_addr(i), 32'(14000 + 2500 * i));
        reg_check(ADDR_STAMP_LOW);
        reg_check(total_addr(i));
      end
      wait_quiet();
      check_all();

      // Counter clears, at a quiet point and in traffic
      reg_write(ADDR_COUNTER_CLEAR, 32'd1);
      check_all();
      make_crowded_keys(400, 24);
      for (int trial = 0; trial < 6; trial++) begin
        traffic(100, 100);
        cycles(100 + 9 * trial);
        reg_write(ADDR_COUNTER_CLEAR, 32'd1);
        queue_reads('{ADDR_ENQ_EVENTS, ADDR_COLLISIONS, queue_collisions_addr(trial)});
        accesses_done();
        wait_quiet();
        check_all();
      end

      // Clear and set of one status bit, and a clear against a count
      reg_write(threshold_addr(20), 32'd1);
      reg_write(ADDR_IRQ_ENABLE, 32'd3);
      sweep("TAKEN", -12, 4, ADDR_IRQ_STATUS, 32'd2, TAKEN);
      reg_write(ADDR_IRQ_ENABLE, 32'd4);
      sweep("SATURATED", -4, 4, ADDR_IRQ_STATUS, 32'd4, SATURATED);
      sweep("COUNTER_CLEAR", -4, 4, ADDR_COUNTER_CLEAR, 32'd1, -1);

      // irq from each bit alone
      wait_quiet();
      reg_write(ADDR_IRQ_STATUS, 32'd7);
      reg_write(ADDR_IRQ_ENABLE, 32'd7);
      cycles(10);
      expect_that(irq === 1'b0, "irq high with IRQ_STATUS clear");
      lost = lose_packet(unused_index(500), 70, claim);
      dequeue(0, lost);
      enqueue(4, probe(20, 71));
      run_script();
      wait_quiet();
      reg_read(ADDR_IRQ_STATUS, data);
      expect_that(data == 32'd6, $sformatf("IRQ_STATUS 0x%0h after a crossing and a saturation, expected 0x6", data));
      reg_write(ADDR_IRQ_STATUS, 32'd2);
      reg_read(ADDR_IRQ_STATUS, data);
      expect_that(data == 32'd4, $sformatf("IRQ_STATUS 0x%0h after TAKEN was cleared, expected 0x4", data));
      reg_write(ADDR_IRQ_ENABLE, 32'd3);
      cycles(10);
      expect_that(irq === 1'b0, "irq high with only SATURATED set and not enabled");
      reg_write(ADDR_IRQ_ENABLE, 32'd4);
      cycles(10);
      expect_that(irq === 1'b1, "irq low with SATURATED set and enabled");
      dequeue(0, probe(20, 71));
      dequeue(0, claim);
      run_script();
      wait_quiet();
      check_all(1'b0);

      // Write and read presented on one edge
      access(1'b1, 1'b1, threshold_addr(7), 32'h0012_3456, 4'hF, threshold_addr(7));
      access(1'b1, 1'b1, ADDR_IRQ_ENABLE, 32'd1, 4'hF, ADDR_IRQ_ENABLE);
      access(1'b1, 1'b1, ADDR_COUNTER_CLEAR, 32'd1, 4'hF, ADDR_ENQ_EVENTS);
      accesses_done();
      enqueue(0, probe(20, 72));
      run_script();
      wait_quiet();
      access(1'b1, 1'b1, ADDR_IRQ_STATUS, 32'd2, 4'hF, ADDR_IRQ_STATUS);
      accesses_done();
      dequeue(0, probe(20, 72));
      run_script();

      // Address and data apart by up to three axi_clk cycles
      for (int skew = -3; skew <= 3; skew++) begin
        access(1'b1, 1'b0, threshold_addr(16 + skew), 32'(5000 + skew), 4'hF, '0, 1'b1, skew);
        accesses_done();
        reg_check(threshold_addr(16 + skew));
      end

      // Clears with the byte or bit missing
      reg_write(threshold_addr(21), 32'd1);
      lost = lose_packet(unused_index(700), 80, claim);
      dequeue(0, lost);
      enqueue(0, probe(21, 81));
      run_script();
      wait_quiet();
      reg_write(ADDR_COUNTER_CLEAR, 32'd1, 4'b1110);
      reg_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
      reg_write(ADDR_IRQ_STATUS, 32'd7, 4'b1110);
      check_all();
      reg_read(ADDR_ENQ_EVENTS, data);
      expect_that(data != 0, "ENQ_EVENTS cleared by a write without bit 0 or its byte");
      reg_read(ADDR_IRQ_STATUS, data);
      expect_that(data[2:1] == 2'b11, $sformatf("IRQ_STATUS 0x%0h after a clear without its byte", data));

      // Next request presented while a response is owed, slow responses
      eager       = 1'b1;
      answer_rate = 40;
      for (int i = 0; i < 8; i++) begin
        access(1'b0, 1'b1, '0, '0, '0, ADDR_ID);
        access(1'b0, 1'b1, '0, '0, '0, threshold_addr(i));
        access(1'b1, 1'b0, threshold_addr(i), 32'(700 * i + 3), 4'hF, '0);
        access(1'b0, 1'b1, '0, '0, '0, threshold_addr(i));
        access(1'b1, 1'b0, ADDR_IRQ_ENABLE, 32'(i), 4'hF, '0);
        access(1'b0, 1'b1, '0, '0, '0, ADDR_IRQ_ENABLE);
        access(1'b0, 1'b1, '0, '0, '0, ADDR_PARAMS);
        accesses_done();
      end
      eager = 1'b0;
      traffic(100, 70);
      for (int q = 0; q < 8; q++) begin
        reg_write(threshold_addr(24 + q), 32'(1000 * q + 20000));
        reg_check(threshold_addr(24 + q));
        reg_check(ADDR_STAMP_LOW);
      end
      answer_rate = 100;
      wait_quiet();
      check_all();
    endtask

    // ========================================================================
    // Refresh puts back entries that the list lost
    // ========================================================================
    task automatic push_out(packet_t pushed, int base, int tag);
      packet_t big [$];
      enqueue(0, pushed);
      for (int i = 0; i < DEPTH; i++) begin
        big.push_back(packet_on(base + 3 * i, 2, tag + i, 10000 + 100 * i));
        enqueue(0, big[i]);
      end
      run_script();
      cycles(20);
      expect_that(!model.listed(pushed.flow, pushed.queue), "bench: the pushed flow is still listed");
      foreach (big[i])
        dequeue(0, big[i]);
      run_script();
    endtask

    task automatic test_refresh();
      packet_t x;
      packet_t y;
      int      p;

      start_threshold[30] = 24'd1;
      start_threshold[31] = 24'd1;
      start_up(1'b1);

      // X is pushed out by larger flows that then leave, and a sweep brings it back
      captured.delete();
      x = packet_on(200, 1, 77, 5000);
      push_out(x, 300, 800);
      cycles(1100);
      enqueue(0, probe(30, 1));
      run_script();
      wait_quiet();
      p = packets_seen() - 1;
      expect_that(p >= 0 && listed_count(p, x) == 5000, "X missing from the list after a refresh sweep");
      check_all(1'b0);

      // REFRESH_EN off in a running core: Y stays out until it is on again
      reg_write(ADDR_CTRL, 32'd0);
      captured.delete();
      y = packet_on(210, 1, 78, 4000);
      push_out(y, 400, 900);
      dequeue(0, probe(30, 1));
      run_script();
      cycles(1100);
      enqueue(0, probe(31, 2));
      run_script();
      wait_quiet();
      expect_that(packets_seen() == 1 && listed_count(0, y) < 0 && listed_count(0, x) < 0,
                  "refresh disabled: X or Y back in the list");
      reg_write(ADDR_CTRL, 32'd1);
      cycles(1100);
      dequeue(0, probe(31, 2));
      enqueue(2, probe(31, 3));
      run_script();
      wait_quiet();
      p = packets_seen() - 1;
      expect_that(listed_count(p, y) == 4000 && listed_count(p, x) == 5000,
                  "refresh enabled again: X or Y missing");
      dequeue(0, probe(31, 3));
      run_script();

      // Traffic with the refresh switched as it runs
      make_keys(450, 16, 29);
      hot_percent = 18;
      reg_write(threshold_addr(20), 32'd52000);
      reg_write(threshold_addr(21), 32'd52000);
      port      = PORT_RANDOM;
      port_rate = 80;
      traffic(85, 65);
      for (int i = 0; i < 6; i++) begin
        cycles(400);
        reg_write(ADDR_CTRL, {31'd0, i[0]});
      end
      reg_write(ADDR_CTRL, 32'd1);
      cycles(300);
      wait_quiet();
      check_all();
    endtask

    // ========================================================================
    // Case files from the reference model
    // ========================================================================
    task automatic test_case();
      string index_path;
      string paths [$];
      string line;
      int    fd;
      int    passed;

      if (!$value$plusargs("cases=%s", index_path)) begin
        fail("+cases=INDEX missing");
        return;
      end
      fd = $fopen(index_path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", index_path));
        return;
      end
      while ($fgets(line, fd) != 0) begin
        string path;
        path = "";
        if ($sscanf(line, "%s", path) == 1 && path.len() > 0 && path[0] != "#")
          paths.push_back(path);
      end
      $fclose(fd);
      if (paths.size() == 0)
        fail($sformatf("%s lists no case", index_path));

      start_up(1'b0);
      passed = 0;
      foreach (paths[i]) begin
        int errors_before;
        errors_before = errors;
        run_case(paths[i]);
        passed += int'(errors == errors_before);
        $display("qot32_tb: case %s %s", paths[i], errors == errors_before ? "passed" :
                 $sformatf("failed with %0d errors", errors - errors_before));
      end
      $display("qot32_tb: %0d of %0d cases passed", passed, paths.size());
    endtask

    task automatic run_case(string path);
      int          fd;
      string       kind;
      string       field [6];
      string       line;
      int          at;
      logic [23:0] threshold [QUEUE_COUNT];
      string       names [$];
      logic [31:0] values [$];

      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      foreach (threshold[q])
        threshold[q] = 24'hFF_FFFF;
      script.delete();
      case_words.delete();
      case_seen = 0;
      at        = 0;
      while ($fscanf(fd, "%s", kind) == 1) begin
        case (kind)
          "T": begin
            void'($fscanf(fd, "%s %s", field[0], field[1]));
            threshold[field[0].atohex()] = 24'(field[1].atohex());
          end
          "G": begin
            packet_t enq;
            packet_t deq;
            if ($fscanf(fd, "%s %s %s %s %s %s", field[0], field[1], field[2], field[3], field[4],
                        field[5]) != 6)
              fail($sformatf("%s: short G line", path));
            enq = packet(field[0].atohex(), field[1].atohex(), field[2].atohex());
            deq = packet(field[3].atohex(), field[4].atohex(), field[5].atohex());
            add_group(0, field[0] != "-", enq, field[3] != "-", deq, at);
            at++;
          end
          "W": begin
            void'($fscanf(fd, "%s", field[0]));
            at += field[0].atoi();
          end
          "E": begin
            logic [63:0] word;
            void'($fscanf(fd, "%h", word));
            case_words.push_back(word);
          end
          "C": begin
            void'($fscanf(fd, "%s %s", field[0], field[1]));
            names.push_back(field[0]);
            values.push_back(32'(field[1].atohex()));
          end
          default: begin
            if (kind[0] != "#")
              fail($sformatf("%s: unknown line %s", path, kind));
            void'($fgets(line, fd));
          end
        endcase
      end
      $fclose(fd);
      $display("qot32_tb: case %s: %0d groups, %0d words, %0d register values", path, script.size(),
               case_words.size(), names.size());

      // Configuration written while the core is held, refresh off
      core_reset_assert();
      waiting_for = "the core reset";
      wait (core == CORE_HELD);
      waiting_for = "";
      reg_write(ADDR_CTRL, 32'd0);
      foreach (threshold[q])
        if (reg_threshold[q].value[23:0] != threshold[q])
          reg_write(threshold_addr(q), {8'd0, threshold[q]});
      port      = PORT_OPEN;
      case_mode = 1'b1;
      feed      = FEED_SCRIPT;
      core_reset_release();
      wait_operational();
      waiting_for = "the case's groups";
      while (script.size() != 0 || enq_on || deq_on)
        @(posedge clk);
      waiting_for = "";
      feed = FEED_OFF;
      wait_quiet();
      if (case_words.size() != 0)
        fail($sformatf("%s: %0d expected words never sent, the next 0x%016h", path, case_words.size(),
                       case_words[0]));
      check_all();
      foreach (names[i]) begin
        logic [11:0] addr;
        logic [31:0] data;
        if (!register_by_name(names[i], addr)) begin
          fail($sformatf("%s: unknown register %s", path, names[i]));
          continue;
        end
        reg_read(addr, data);
        if (addr != ADDR_STAMP_LOW && data !== values[i])
          fail($sformatf("%s: %s read 0x%08h, the case expects 0x%08h", path, names[i], data, values[i]));
      end
      case_mode = 1'b0;
    endtask

    // ========================================================================
    // Random phases from a seed
    // ========================================================================
    task automatic test_random();
      bit probing;
      start_enable = 3'(pick(0, 7));
      for (int i = 0; i < 6; i++)
        start_threshold[pick(0, 29)] = 24'(pick(1500, 45000));
      start_threshold[30] = 24'd1;
      start_threshold[31] = 24'd1;
      start_up(chance(70));
      make_keys(pick(100, 1000), 0, 29);
      probing          = chance(70);
      hot_percent      = pick(0, 30);
      swap_every       = chance(60) ? pick(100, 400) : 0;
      len_low          = pick(0, 200);
      len_high         = len_low + pick(500, 16000);
      withdraw_percent = chance(30) ? pick(1, 10) : 0;
      if (len_high > 16383)
        len_high = 16383;

      for (int phase = 0; phase < 14; phase++) begin
        int choice;
        choice    = pick(0, 11);
        port      = port_e'(pick(0, 4));
        port_rate = pick(20, 100);
        stall_parity = pick(0, 1);
        traffic(pick(30, 100), pick(30, 100));
        probe_queue = 30;
        probe_every = probing ? pick(25, 90) : 0;
        $display("qot32_tb: phase %0d in cycle %0d: choice %0d, rates %0d/%0d, port %s at %0d%%",
                 phase, cycle, choice, enq_rate, deq_rate, port.name(), port_rate);
        case (choice)
          0, 1, 2, 3: cycles(pick(400, 1500));
          4: begin
            cycles(pick(100, 500));
            core_reset(pick(3, 30));
            cycles(200);
          end
          5: begin
            if (model.refresh_on) begin
              logic [31:0] saved;
              stop_traffic();
              saved = queue_mask;
              foreach (reg_threshold[q])
                if (reg_threshold[q].value != 32'h00FF_FFFF)
                  queue_mask[q] = 1'b0;
              traffic(enq_rate, deq_rate);
              cycles(pick(100, 300));
              accesses_done();
              axi_reset(pick(3, 20));
              reg_write(ADDR_IRQ_ENABLE, {29'd0, start_enable});
              reg_write(threshold_addr(30), 32'd1);
              reg_write(threshold_addr(31), 32'd1);
              cycles(20);
              queue_mask = saved;
            end
            cycles(pick(200, 600));
          end
          6: begin
            wait_quiet();
            check_all();
          end
          7: begin
            cycles(pick(100, 400));
            reg_write(ADDR_COUNTER_CLEAR, 32'd1);
            reg_write(ADDR_IRQ_STATUS, 32'(pick(1, 7)));
            check_all(1'b0);
          end
          8: begin
            reg_write(ADDR_CTRL, {31'd0, chance(60)});
            cycles(pick(300, 900));
          end
          default: begin
            int q;
            q = pick(0, 29);
            reg_write(threshold_addr(q), 32'(model.totals[q] + pick(1, 30000)));
            cycles(pick(300, 900));
          end
        endcase
      end
      reg_write(ADDR_CTRL, 32'd1);
      wait_quiet();
      check_all();
    endtask

  endclass

  // ==========================================================================
  // Run
  // ==========================================================================
  scenarios run;
  string    test;
  int       seed;
  int       limit;

  initial begin
    start_values();
    foreach (start_threshold[q])
      start_threshold[q] = 24'hFF_FFFF;
    start_enable = 3'b000;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("qot32_tb: test %s, seed %0d, period %0.4f ns", test, seed, period_ns);
    self_check();
    checks_on = 1'b1;
    run = new();
    case (test)
      "workload":   run.test_workload();
      "core_reset": run.test_core_reset();
      "axi_reset":  run.test_axi_reset();
      "tlm_cut":    run.test_tlm_cut();
      "list_order": run.test_list_order();
      "snapshot":   run.test_snapshot();
      "registers":  run.test_registers();
      "refresh":    run.test_refresh();
      "random":     run.test_random();
      "case":       run.test_case();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

  // Watchdog in core cycles
  initial begin
    limit = 120000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: %0d cycles, waiting for %s", limit, waiting_for));
    finish();
  end

  // The hash and header layout against the specification's worked examples
  function automatic void self_check();
    expect_that(hash(32'h0000_0401, 5'd0) == 10'h000, "bench: hash of example 1");
    expect_that(hash(32'h0000_0000, 5'd1) == 10'h004, "bench: hash of example 2");
    expect_that(hash(32'h1234_5678, 5'd3) == 10'h242, "bench: hash of example 3");
    expect_that(hash(32'hFFFF_FFFF, 5'd31) == 10'h380, "bench: hash of example 4");
    expect_that(hash(flow_on(777, 9, 5), 5'd9) == 10'd777, "bench: flow_on");
    expect_that(header_word(32, 31, 40'hFF_FFFF_FFFF) == 64'h8020_1FFF_FFFF_FFFF, "bench: header layout");
  endfunction

  task automatic finish();
    $display("qot32_tb: %0d cycles, %0d packets (%0d cut), %0d telemetry words",
             cycle, model.packets, model.cut, model.words_taken);
    $display("qot32_tb: crossings taken %0d, dropped %0d, open %0d (then taken %0d, dropped %0d)",
             model.verdicts[SURE_TAKEN], model.verdicts[SURE_DROPPED], model.verdicts[OPEN],
             model.settled_taken, model.settled_dropped);
    $display("qot32_tb: %0d register reads checked, %0d in a reset window; irq checked in %0d cycles (%0d high); ready in %0d",
             reads_checked, reads_skipped, irq_checked, irq_high, ready_checked);
    $display("qot32_tb: telemetry held on even words %0d cycles, on odd words %0d", stalls[0], stalls[1]);
    $display("FIGURE cycles %0d", cycle);
    if (order.violations != 0)
      fail($sformatf("%0d event-order violations", order.violations));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

endmodule
