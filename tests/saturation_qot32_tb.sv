// ============================================================================
// saturation_qot32_tb.sv : qot32 counters held at their largest values
// ============================================================================

`timescale 1ns/1ps

module saturation_qot32_tb;

  // ==========================================================================
  // Settings and clock
  // ==========================================================================
  localparam real PERIOD_NS    = 1.1765;
  localparam int  RESET_CYCLES = 8;
  localparam int  CLEAR_LIMIT  = 400;
  localparam int  READY_LIMIT  = 64;
  localparam int  AXI_LIMIT    = 32;
  localparam int  SETTLE       = 24;
  localparam int  CYCLE_LIMIT  = 100000;

  localparam logic [11:0] ID                = 12'h000;
  localparam logic [11:0] IRQ_ENABLE        = 12'h00C;
  localparam logic [11:0] IRQ_STATUS        = 12'h010;
  localparam logic [11:0] COUNTER_CLEAR     = 12'h018;
  localparam logic [11:0] COLLISIONS        = 12'h028;
  localparam logic [11:0] COUNT_SATURATIONS = 12'h02C;
  localparam logic [11:0] TOTAL_SATURATIONS = 12'h030;
  localparam logic [11:0] THRESHOLD         = 12'h100;
  localparam logic [11:0] TOTAL             = 12'h200;
  localparam logic [11:0] QUEUE_COLLISIONS  = 12'h300;

  localparam logic [31:0] QOT32_ID   = 32'h5133_3201;
  localparam logic [31:0] FULL       = 32'hFFFF_FFFF;
  localparam logic [31:0] QUEUE_FULL = 32'h0000_FFFF;
  localparam logic [31:0] SATURATED  = 32'h0000_0004;
  localparam logic [31:0] ALL_IRQS   = 32'h0000_0007;
  localparam int          COUNT_SLOT = 3;
  localparam int          TOTAL_SLOT = 4;

  // Queue of the collision run, and its three flows of one table index
  localparam logic [4:0]  HIT_QUEUE  = 5'd12;
  localparam logic [31:0] OWNER_FLOW = 32'h0000_0123;
  localparam logic [31:0] FIRST_FLOW = 32'h0000_0522;
  localparam logic [31:0] OTHER_FLOW = 32'h0000_0921;

  // 1 + 2 x 32,766 collisions leave the queue's counter at 0xFFFD
  localparam int COLLISION_PAIRS = 32766;

  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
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

  qot32 dut (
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
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failures and watchdog
  // ==========================================================================
  int    errors;
  int    cycle;
  string step;
  logic  irq_allowed;
  logic  irq_last;

  function automatic void fail(string message);
    errors++;
    $error("saturation-qot32: %s: %s", step, message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT)
      $fatal(1, "saturation-qot32: no end within %0d cycles, at %s", CYCLE_LIMIT, step);
  end

  // Where irq must stay low it is sampled in every cycle, so that a pulse of
  // one cycle between two register reads is caught
  always @(negedge clk) begin
    if (!irq_allowed && irq !== 1'b0 && irq_last === 1'b0)
      fail($sformatf("irq is %b from cycle %0d, expected 0", irq, cycle));
    irq_last = irq_allowed ? 1'b0 : irq;
  end

  // ==========================================================================
  // Register access on axi_phase
  // ==========================================================================
  logic        awready_seen;
  logic        bvalid_seen;
  logic        arready_seen;
  logic        rvalid_seen;
  logic [31:0] rdata_seen;

  // Samples the slave in the core cycle that ends at an axi_clk edge, then
  // returns a quarter period after that edge
  task automatic axi_edge();
    do
      @(negedge clk);
    while (axi_phase !== 1'b1);
    awready_seen = s_axi_awready;
    bvalid_seen  = s_axi_bvalid;
    arready_seen = s_axi_arready;
    rvalid_seen  = s_axi_rvalid;
    rdata_seen   = s_axi_rdata;
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int edges;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    edges = 0;
    do begin
      axi_edge();
      if (++edges > AXI_LIMIT)
        $fatal(1, "saturation-qot32: %s: write of 0x%03h not taken", step, address);
    end while (awready_seen !== 1'b1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      axi_edge();
      if (++edges > AXI_LIMIT)
        $fatal(1, "saturation-qot32: %s: no response to the write of 0x%03h", step, address);
    end while (bvalid_seen !== 1'b1);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int edges;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    edges = 0;
    do begin
      axi_edge();
      if (++edges > AXI_LIMIT)
        $fatal(1, "saturation-qot32: %s: read of 0x%03h not taken", step, address);
    end while (arready_seen !== 1'b1);
    s_axi_arvalid = 1'b0;
    do begin
      axi_edge();
      if (++edges > AXI_LIMIT)
        $fatal(1, "saturation-qot32: %s: no data for the read of 0x%03h", step, address);
    end while (rvalid_seen !== 1'b1);
    data = rdata_seen;
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  // SATURATED is compared on its own first, so that a failure names the bit
  task automatic expect_status(logic [31:0] expected);
    logic [31:0] data;
    reg_read(IRQ_STATUS, data);
    if (data[2] !== expected[2])
      fail($sformatf("IRQ_STATUS.SATURATED %s", expected[2] ? "not set" : "set"));
    else if (data !== expected)
      fail($sformatf("IRQ_STATUS reads 0x%08h, expected 0x%08h", data, expected));
  endtask

  task automatic expect_irq(logic expected);
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b", irq, expected));
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================
  function automatic logic [9:0] table_index(logic [31:0] flow, logic [4:0] queue);
    logic [36:0] key;
    key = {queue, flow};
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ {3'b000, key[36:30]};
  endfunction

  // One group, held until it is taken. Every task starts and ends a quarter
  // period after a rising edge, so groups sent back to back take one cycle
  // each while ready stays high.
  task automatic send(logic enq, logic [31:0] eflow, logic [4:0] equeue, logic [13:0] elen,
                      logic deq, logic [31:0] dflow, logic [4:0] dqueue, logic [13:0] dlen);
    logic ready;
    int   waited;
    enq_valid = enq;
    enq_flow  = eflow;
    enq_queue = equeue;
    enq_len   = elen;
    deq_valid = deq;
    deq_flow  = dflow;
    deq_queue = dqueue;
    deq_len   = dlen;
    waited    = 0;
    do begin
      @(negedge clk);
      ready = enq_ready;
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      if (++waited > READY_LIMIT)
        $fatal(1, "saturation-qot32: %s: group not taken within %0d cycles", step, READY_LIMIT);
    end while (ready !== 1'b1);
    enq_valid = 1'b0;
    deq_valid = 1'b0;
  endtask

  task automatic enqueue(logic [31:0] flow, logic [4:0] queue, logic [13:0] len);
    send(1'b1, flow, queue, len, 1'b0, '0, '0, '0);
  endtask

  task automatic dequeue(logic [31:0] flow, logic [4:0] queue, logic [13:0] len);
    send(1'b0, '0, '0, '0, 1'b1, flow, queue, len);
  endtask

  // Both saturations must fall in one cycle, which a split group would not
  // give, so the two events must lie in different banks
  task automatic send_pair(logic [31:0] eflow, logic [4:0] equeue, logic [13:0] elen,
                           logic [31:0] dflow, logic [4:0] dqueue, logic [13:0] dlen);
    if (table_index(eflow, equeue) % 8 == table_index(dflow, dqueue) % 8)
      $fatal(1, "saturation-qot32: %s: pair shares bank %0d", step, table_index(eflow, equeue) % 8);
    send(1'b1, eflow, equeue, elen, 1'b1, dflow, dqueue, dlen);
  endtask

  task automatic settle();
    repeat (SETTLE) @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  // ==========================================================================
  // Counter deposit
  // ==========================================================================
  // A 32-bit saturation counter can't be filled by events in simulation, so
  // it is set by forcing the counter array for an eighth of a period in an
  // idle cycle. The array is forced whole because a force can't select part
  // of a variable, and every other counter keeps its value.
  logic [6:0][31:0] counters;

  task automatic deposit(int slot, logic [31:0] value);
    @(negedge clk);
    counters       = dut.u_csr.counter;
    counters[slot] = value;
    force dut.u_csr.counter = counters;
    #(PERIOD_NS / 8.0);
    release dut.u_csr.counter;
    if (dut.u_csr.counter[slot] !== value)
      $fatal(1, "saturation-qot32: %s: deposit of 0x%08h into counter %0d did not hold",
             step, value, slot);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  // ==========================================================================
  // Saturation events
  // ==========================================================================
  // On queue 3 a dequeue of twice an owned count takes the count below zero
  // while the total stays above it, a count saturation alone. A dequeue on
  // the empty queue 5 finds no owner and takes the total below zero, a total
  // saturation alone that is also a collision.
  logic [31:0] count_expected;
  logic [31:0] total_expected;

  task automatic count_saturation(logic [31:0] flow);
    enqueue(flow, 5'd3, 14'h0040);
    dequeue(flow, 5'd3, 14'h0080);
    settle();
  endtask

  task automatic total_saturation(logic [31:0] flow);
    dequeue(flow, 5'd5, 14'h0010);
    settle();
  endtask

  task automatic expect_counters();
    expect_register("COUNT_SATURATIONS", COUNT_SATURATIONS, count_expected);
    expect_register("TOTAL_SATURATIONS", TOTAL_SATURATIONS, total_expected);
  endtask

  task automatic clear_status();
    reg_write(IRQ_STATUS, SATURATED);
    settle();
    expect_status('0);
  endtask

  // ==========================================================================
  // Collisions on one queue
  // ==========================================================================
  // The owner claims the entry, and the other two flows of the same index
  // collide with it on every event. Their events have length 0, so no count
  // or total is held and every collision is one of HIT_QUEUE alone. Each
  // dequeue is that of a packet whose enqueue was taken in an earlier cycle.
  logic [31:0] collisions_expected;
  logic [31:0] queue_expected;

  task automatic collide_enqueue(logic [31:0] flow);
    enqueue(flow, HIT_QUEUE, 14'd0);
    collisions_expected += 1;
  endtask

  task automatic collide_dequeue(logic [31:0] flow);
    dequeue(flow, HIT_QUEUE, 14'd0);
    collisions_expected += 1;
  endtask

  // Both events on one entry form a merged pair of one step
  task automatic collide_pair(logic [31:0] eflow, logic [31:0] dflow);
    send(1'b1, eflow, HIT_QUEUE, 14'd0, 1'b1, dflow, HIT_QUEUE, 14'd0);
    collisions_expected += 2;
  endtask

  task automatic expect_collisions();
    expect_register($sformatf("QUEUE_COLLISIONS[%0d]", HIT_QUEUE),
                    QUEUE_COLLISIONS + 12'(4 * HIT_QUEUE), queue_expected);
    expect_register("COLLISIONS", COLLISIONS, collisions_expected);
  endtask

  task automatic expect_quiet();
    expect_register("COUNT_SATURATIONS", COUNT_SATURATIONS, '0);
    expect_register("TOTAL_SATURATIONS", TOTAL_SATURATIONS, '0);
    expect_status('0);
    expect_irq(1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    errors        = 0;
    cycle         = 0;
    step          = "reset";
    irq_allowed   = 1'b1;
    enq_valid     = 1'b0;
    deq_valid     = 1'b0;
    enq_flow      = '0;
    enq_queue     = '0;
    enq_len       = '0;
    deq_flow      = '0;
    deq_queue     = '0;
    deq_len       = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_araddr  = '0;

    if (table_index(FIRST_FLOW, HIT_QUEUE) != table_index(OWNER_FLOW, HIT_QUEUE)
        || table_index(OTHER_FLOW, HIT_QUEUE) != table_index(OWNER_FLOW, HIT_QUEUE))
      $fatal(1, "saturation-qot32: the collision flows do not share the owner's index");

    // ------------------------------------------------------------------------
    // Both resets and the table clearing
    // ------------------------------------------------------------------------
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    begin
      int waited;
      waited = 0;
      while (enq_ready !== 1'b1) begin
        @(negedge clk);
        if (++waited > CLEAR_LIMIT)
          $fatal(1, "saturation-qot32: enq_ready not high within %0d cycles of the reset", CLEAR_LIMIT);
      end
    end
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    irq_allowed = 1'b0;

    step = "identity";
    expect_register("ID", ID, QOT32_ID);

    // Queue 7 is taken to full scale later and must not cross
    reg_write(THRESHOLD + 12'(4 * 7), '0);

    count_expected = '0;
    total_expected = '0;
    expect_counters();
    expect_status('0);

    // ------------------------------------------------------------------------
    // Collision counter of one queue up to and at its largest value
    // ------------------------------------------------------------------------
    // Every interrupt is enabled and irq must stay low, because a collision
    // counter held at its top sets no status bit.
    step = "collision start";
    reg_write(IRQ_ENABLE, ALL_IRQS);
    enqueue(OWNER_FLOW, HIT_QUEUE, 14'h0010);
    settle();
    collisions_expected = '0;
    queue_expected      = '0;
    expect_collisions();
    expect_quiet();

    step = "collisions below the queue's largest value";
    collide_enqueue(FIRST_FLOW);
    for (int i = 0; i < COLLISION_PAIRS; i++)
      collide_pair(FIRST_FLOW, FIRST_FLOW);
    settle();
    queue_expected = 32'h0000_FFFD;
    if (collisions_expected != queue_expected)
      $fatal(1, "saturation-qot32: %s: %0d collisions sent, planned %0d",
             step, collisions_expected, queue_expected);
    expect_collisions();
    expect_quiet();

    step = "one collision to one below the queue's largest value";
    collide_enqueue(OTHER_FLOW);
    settle();
    queue_expected = 32'h0000_FFFE;
    expect_collisions();
    expect_quiet();

    // One of the two collisions is lost to the hold
    step = "two collisions one below the queue's largest value";
    collide_pair(FIRST_FLOW, OTHER_FLOW);
    settle();
    queue_expected = QUEUE_FULL;
    expect_collisions();
    expect_quiet();

    step = "one collision at the queue's largest value";
    collide_dequeue(FIRST_FLOW);
    settle();
    expect_collisions();
    expect_quiet();

    step = "two collisions at the queue's largest value";
    collide_pair(FIRST_FLOW, FIRST_FLOW);
    settle();
    expect_collisions();
    expect_quiet();

    step = "last collision at the queue's largest value";
    collide_dequeue(FIRST_FLOW);
    settle();
    expect_collisions();
    expect_quiet();
    expect_register("TOTAL[12]", TOTAL + 12'(4 * HIT_QUEUE), 32'h0000_0010);
    expect_register("QUEUE_COLLISIONS[11]", QUEUE_COLLISIONS + 12'(4 * (HIT_QUEUE - 1)), '0);
    expect_register("QUEUE_COLLISIONS[13]", QUEUE_COLLISIONS + 12'(4 * (HIT_QUEUE + 1)), '0);

    // A counter clear restarts the held counter
    step = "counter clear of the held collision counter";
    reg_write(COUNTER_CLEAR, 32'h0000_0001);
    settle();
    collisions_expected = '0;
    queue_expected      = '0;
    expect_collisions();
    collide_enqueue(FIRST_FLOW);
    collide_dequeue(FIRST_FLOW);
    settle();
    queue_expected = 32'd2;
    expect_collisions();
    expect_quiet();
    reg_write(IRQ_ENABLE, '0);
    reg_write(COUNTER_CLEAR, 32'h0000_0001);
    settle();

    // ------------------------------------------------------------------------
    // Single saturations below full scale
    // ------------------------------------------------------------------------
    step = "count saturation below full scale";
    enqueue(32'h0000_0021, 5'd3, 14'h0100);
    count_saturation(32'h0000_0010);
    count_expected = 32'd1;
    expect_counters();
    expect_status(SATURATED);
    clear_status();

    step = "total saturation below full scale";
    total_saturation(32'h0000_0030);
    total_expected = 32'd1;
    expect_counters();
    expect_register("COLLISIONS", COLLISIONS, 32'd1);
    expect_status(SATURATED);
    clear_status();

    // ------------------------------------------------------------------------
    // Single saturations at full scale
    // ------------------------------------------------------------------------
    step = "deposit of full scale";
    deposit(COUNT_SLOT, FULL);
    deposit(TOTAL_SLOT, FULL);
    count_expected = FULL;
    total_expected = FULL;
    settle();
    expect_counters();
    expect_status('0);
    expect_irq(1'b0);

    reg_write(IRQ_ENABLE, 32'h0000_0003);

    step = "count saturation at full scale, SATURATED masked";
    count_saturation(32'h0000_0012);
    expect_counters();
    expect_status(SATURATED);
    expect_irq(1'b0);
    clear_status();

    step = "total saturation at full scale, SATURATED masked";
    total_saturation(32'h0000_0031);
    expect_counters();
    expect_status(SATURATED);
    expect_irq(1'b0);
    clear_status();

    reg_write(IRQ_ENABLE, SATURATED);
    settle();
    expect_irq(1'b0);

    step = "count saturation at full scale, SATURATED enabled";
    irq_allowed = 1'b1;
    count_saturation(32'h0000_0013);
    expect_counters();
    expect_status(SATURATED);
    expect_irq(1'b1);
    clear_status();
    expect_irq(1'b0);
    irq_allowed = 1'b0;

    // The bit stays set while irq follows its enable
    step = "total saturation at full scale, SATURATED enabled";
    irq_allowed = 1'b1;
    total_saturation(32'h0000_0032);
    expect_counters();
    expect_status(SATURATED);
    expect_irq(1'b1);
    reg_write(IRQ_ENABLE, '0);
    settle();
    expect_irq(1'b0);
    irq_allowed = 1'b0;
    settle();
    expect_status(SATURATED);
    irq_allowed = 1'b1;
    reg_write(IRQ_ENABLE, SATURATED);
    settle();
    expect_irq(1'b1);
    clear_status();
    expect_irq(1'b0);
    irq_allowed = 1'b0;

    // A counter clear restarts held counters and leaves SATURATED alone
    step = "counter clear of held counters";
    reg_write(COUNTER_CLEAR, 32'h0000_0001);
    settle();
    count_expected = '0;
    total_expected = '0;
    expect_counters();
    expect_status('0);
    reg_write(IRQ_ENABLE, '0);

    // ------------------------------------------------------------------------
    // Two count saturations in one cycle
    // ------------------------------------------------------------------------
    // 257 enqueues of 0x3FFF take flow 0x14 past the count's full scale, so
    // each further enqueue of it saturates. Flows 0x15 to 0x17 own small
    // counts in other banks, and a dequeue of twice such a count saturates.
    step = "count fill";
    for (int i = 0; i < 257; i++)
      enqueue(32'h0000_0014, 5'd3, 14'h3FFF);
    for (int flow = 'h15; flow <= 'h17; flow++)
      enqueue(32'(flow), 5'd3, 14'h0010);
    settle();
    count_expected = 32'd1;
    expect_counters();
    expect_status(SATURATED);
    clear_status();

    step = "two count saturations below full scale";
    deposit(COUNT_SLOT, 32'h0000_0100);
    send_pair(32'h0000_0014, 5'd3, 14'h3FFF, 32'h0000_0015, 5'd3, 14'h0020);
    settle();
    count_expected = 32'h0000_0102;
    expect_counters();
    expect_status(SATURATED);
    clear_status();

    step = "two count saturations one below full scale";
    deposit(COUNT_SLOT, 32'hFFFF_FFFE);
    send_pair(32'h0000_0014, 5'd3, 14'h3FFF, 32'h0000_0016, 5'd3, 14'h0020);
    settle();
    count_expected = FULL;
    expect_counters();
    expect_status(SATURATED);
    clear_status();

    step = "two count saturations at full scale";
    send_pair(32'h0000_0014, 5'd3, 14'h3FFF, 32'h0000_0017, 5'd3, 14'h0020);
    settle();
    expect_counters();
    expect_status(SATURATED);
    clear_status();

    // ------------------------------------------------------------------------
    // Two total saturations in one cycle
    // ------------------------------------------------------------------------
    // 1,025 enqueues of distinct flows take queue 7 past full scale with no
    // count saturation. An enqueue on queue 7 then overflows its total while
    // a dequeue on the empty queue 9 underflows its own.
    step = "total fill";
    for (int flow = 0; flow < 1025; flow++)
      enqueue(32'h0001_0000 + 32'(flow), 5'd7, 14'h3FFF);
    settle();
    total_expected = 32'd1;
    expect_counters();
    expect_register("TOTAL[7]", TOTAL + 12'(4 * 7), 32'h00FF_FFFF);
    expect_status(SATURATED);
    clear_status();

    step = "two total saturations below full scale";
    deposit(TOTAL_SLOT, 32'h0000_0100);
    send_pair(32'h0001_0005, 5'd7, 14'h0001, 32'h0000_0206, 5'd9, 14'h0001);
    settle();
    total_expected = 32'h0000_0102;
    expect_counters();
    expect_status(SATURATED);
    clear_status();

    step = "two total saturations one below full scale";
    deposit(TOTAL_SLOT, 32'hFFFF_FFFE);
    send_pair(32'h0001_0005, 5'd7, 14'h0001, 32'h0000_0207, 5'd9, 14'h0001);
    settle();
    total_expected = FULL;
    expect_counters();
    expect_status(SATURATED);
    clear_status();

    step = "two total saturations at full scale";
    send_pair(32'h0001_0005, 5'd7, 14'h0001, 32'h0000_0200, 5'd9, 14'h0001);
    settle();
    expect_counters();
    expect_status(SATURATED);
    clear_status();

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    if (errors != 0)
      $fatal(1, "SATURATION-QOT32 FAIL, %0d errors", errors);
    $display("SATURATION-QOT32 PASS");
    $finish;
  end

endmodule
