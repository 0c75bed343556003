// ============================================================================
// qot_top.svh : ports and body shared by the tracker tops
// ============================================================================

(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                s_axi_aresetn,

  // Enqueue events
  input  logic                enq_valid,
  output logic                enq_ready,
  input  logic [FLOW_W-1:0]   enq_flow,
  input  logic [QUEUE_W-1:0]  enq_queue,
  input  logic [LEN_W-1:0]    enq_len,

  // Dequeue events
  input  logic                deq_valid,
  output logic                deq_ready,
  input  logic [FLOW_W-1:0]   deq_flow,
  input  logic [QUEUE_W-1:0]  deq_queue,
  input  logic [LEN_W-1:0]    deq_len,

  // Registers
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                axi_phase,

  // Telemetry
  output logic                tlm_valid,
  input  logic                tlm_ready,
  output logic                tlm_last,
  output logic [WORD_W-1:0]   tlm_data,

  // Interrupt
  output logic                irq,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic                            core_reset;
  logic                            axi_reset;
  logic                            axi_clk;
  logic [STAMP_W-1:0]              stamp;

  logic                            accept_ready;
  logic                            enq_event_valid;
  event_t                          enq_event;
  logic [INDEX_W-1:0]              enq_index;
  logic                            deq_event_valid;
  event_t                          deq_event;
  logic [INDEX_W-1:0]              deq_index;

  logic                            operational;
  logic                            clear_active;
  logic [ROW_W-1:0]                clear_row;
  bank_request_t [BANKS-1:0]       bank_request;
  step_t                           step;
  logic                            enq_accepted;
  logic                            deq_accepted;

  bank_result_t [BANKS-1:0]        bank_result;
  lane_result_t [1:0]              lane;
  list_entry_t [LIST_DEPTH-1:0]    list;

  logic                            crossing_valid;
  logic [QUEUE_W-1:0]              crossing_queue;
  logic [QUEUES-1:0][TOTAL_W-1:0]  total;
  logic [QUEUES-1:0][15:0]         queue_collisions;
  logic [1:0]                      total_saturations;

  logic                            snapshot_taken;
  logic                            snapshot_dropped;
  logic                            shadow_busy;
  logic [3:0]                      slots_used;

  logic                            refresh_enable;
  logic [QUEUES-1:0][TOTAL_W-1:0]  threshold;
  logic                            counter_clear;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  qot_clkrst u_clkrst (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .test_mode     (test_mode),
    .stamp_enable  (operational),
    .core_reset    (core_reset),
    .axi_reset     (axi_reset),
    .axi_clk       (axi_clk),
    .axi_phase     (axi_phase),
    .stamp         (stamp)
  );

  // --------------------------------------------------------------------------
  // Event ports
  // --------------------------------------------------------------------------
  qot_ingress u_enq (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .port_valid   (enq_valid),
    .port_flow    (enq_flow),
    .port_queue   (enq_queue),
    .port_len     (enq_len),
    .accept_ready (accept_ready),
    .event_valid  (enq_event_valid),
    .event_data   (enq_event),
    .event_index  (enq_index)
  );

  qot_ingress u_deq (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .port_valid   (deq_valid),
    .port_flow    (deq_flow),
    .port_queue   (deq_queue),
    .port_len     (deq_len),
    .accept_ready (accept_ready),
    .event_valid  (deq_event_valid),
    .event_data   (deq_event),
    .event_index  (deq_index)
  );

  assign enq_ready = accept_ready;
  assign deq_ready = accept_ready;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  qot_issue u_issue (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .refresh_enable  (refresh_enable),
    .enq_event_valid (enq_event_valid),
    .enq_event       (enq_event),
    .enq_index       (enq_index),
    .deq_event_valid (deq_event_valid),
    .deq_event       (deq_event),
    .deq_index       (deq_index),
    .accept_ready    (accept_ready),
    .operational     (operational),
    .clear_active    (clear_active),
    .clear_row       (clear_row),
    .bank_request    (bank_request),
    .step            (step),
    .enq_accepted    (enq_accepted),
    .deq_accepted    (deq_accepted)
  );

  // --------------------------------------------------------------------------
  // Table banks
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < BANKS; i++) begin : bank
    qot_bank #(
      .BANK (i)
    ) u_bank (
      .clk          (clk),
      .core_reset   (core_reset),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .request      (bank_request[i]),
      .clear_active (clear_active),
      .clear_row    (clear_row),
      .result       (bank_result[i])
    );
  end

  // --------------------------------------------------------------------------
  // Results and list
  // --------------------------------------------------------------------------
  qot_result u_result (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .bank_result (bank_result),
    .lane        (lane)
  );

  qot_topk #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_topk (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .lane       (lane),
    .list       (list)
  );

  // --------------------------------------------------------------------------
  // Per-queue totals
  // --------------------------------------------------------------------------
  qot_qstats u_qstats (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .step              (step),
    .threshold         (threshold),
    .counter_clear     (counter_clear),
    .lane              (lane),
    .crossing_valid    (crossing_valid),
    .crossing_queue    (crossing_queue),
    .total             (total),
    .queue_collisions  (queue_collisions),
    .total_saturations (total_saturations)
  );

  // --------------------------------------------------------------------------
  // Snapshots and telemetry
  // --------------------------------------------------------------------------
  qot_snapshot #(
    .LIST_DEPTH (LIST_DEPTH),
    .ROW_WORDS  (ROW_WORDS)
  ) u_snapshot (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .crossing_valid   (crossing_valid),
    .crossing_queue   (crossing_queue),
    .list             (list),
    .stamp            (stamp),
    .tlm_ready        (tlm_ready),
    .tlm_valid        (tlm_valid),
    .tlm_last         (tlm_last),
    .tlm_data         (tlm_data),
    .snapshot_taken   (snapshot_taken),
    .snapshot_dropped (snapshot_dropped),
    .shadow_busy      (shadow_busy),
    .slots_used       (slots_used)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  qot_csr #(
    .LIST_DEPTH (LIST_DEPTH),
    .ID         (ID)
  ) u_csr (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .core_reset        (core_reset),
    .axi_reset         (axi_reset),
    .axi_phase         (axi_phase),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .enq_accepted      (enq_accepted),
    .deq_accepted      (deq_accepted),
    .lane              (lane),
    .total_saturations (total_saturations),
    .snapshot_taken    (snapshot_taken),
    .snapshot_dropped  (snapshot_dropped),
    .operational       (operational),
    .shadow_busy       (shadow_busy),
    .slots_used        (slots_used),
    .stamp             (stamp),
    .total             (total),
    .queue_collisions  (queue_collisions),
    .refresh_enable    (refresh_enable),
    .threshold         (threshold),
    .counter_clear     (counter_clear),
    .irq               (irq)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;
