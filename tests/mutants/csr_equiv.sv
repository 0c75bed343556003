// ============================================================================
// csr_equiv.sv : design and mutant register file under AXI rules
// ============================================================================

// Both register files share every input, and the master keeps to the AXI
// rules at each register clock edge.

module csr_equiv
  import qot_pkg::*;
(
  input  logic                           clk,
  input  logic                           axi_phase,
  input  logic                           axi_edge,
  input  logic                           core_reset,
  input  logic                           axi_reset,

  input  logic                           s_axi_awvalid,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic                           s_axi_wvalid,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  input  logic                           s_axi_bready,
  input  logic                           s_axi_arvalid,
  input  logic [11:0]                    s_axi_araddr,
  input  logic                           s_axi_rready,

  input  logic                           enq_accepted,
  input  logic                           deq_accepted,
  input  lane_result_t [1:0]             lane,
  input  logic [1:0]                     total_saturations,
  input  logic                           snapshot_taken,
  input  logic                           snapshot_dropped,
  input  logic                           operational,
  input  logic                           shadow_busy,
  input  logic [3:0]                     slots_used,
  input  logic [STAMP_W-1:0]             stamp,
  input  logic [QUEUES-1:0][TOTAL_W-1:0] total,
  input  logic [QUEUES-1:0][15:0]        queue_collisions
);

  // Held low in functional use and in capture
  localparam logic SCAN_EN = 1'b0;

  typedef struct packed {
    logic                           awready;
    logic                           wready;
    logic                           bvalid;
    logic [1:0]                     bresp;
    logic                           arready;
    logic                           rvalid;
    logic [31:0]                    rdata;
    logic [1:0]                     rresp;
    logic                           refresh_enable;
    logic [QUEUES-1:0][TOTAL_W-1:0] threshold;
    logic                           counter_clear;
    logic                           irq;
  } csr_outputs_t;

  logic         axi_clk;
  csr_outputs_t design_out;
  csr_outputs_t mutant_out;

  // ==========================================================================
  // Register clock
  // ==========================================================================
  // A register clock edge ends every core cycle with axi_edge high. Both it
  // and axi_phase are free, so that edges may come in every core cycle, as
  // in capture, or farther apart than two, as after a reset. The gate is
  // drawn as the core clock ANDed with a flop that loads axi_edge, which
  // formalff -declockgate turns into an enable of axi_edge itself. A latch
  // gate as in the block would be left behind as a latch, because the
  // register file's own gates sit on its output.
  logic edge_held;

  always_ff @(posedge clk) begin
    edge_held <= axi_edge;
  end

  assign axi_clk = clk & edge_held;

  // ==========================================================================
  // Register files
  // ==========================================================================
  qot_csr u_design (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .core_reset        (core_reset),
    .axi_reset         (axi_reset),
    .axi_phase         (axi_phase),
    .scan_en           (SCAN_EN),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (design_out.awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (design_out.wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (design_out.bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (design_out.bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (design_out.arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (design_out.rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (design_out.rdata),
    .s_axi_rresp       (design_out.rresp),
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
    .refresh_enable    (design_out.refresh_enable),
    .threshold         (design_out.threshold),
    .counter_clear     (design_out.counter_clear),
    .irq               (design_out.irq)
  );

  qot_csr_mutant u_mutant (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .core_reset        (core_reset),
    .axi_reset         (axi_reset),
    .axi_phase         (axi_phase),
    .scan_en           (SCAN_EN),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (mutant_out.awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (mutant_out.wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (mutant_out.bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (mutant_out.bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (mutant_out.arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (mutant_out.rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (mutant_out.rdata),
    .s_axi_rresp       (mutant_out.rresp),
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
    .refresh_enable    (mutant_out.refresh_enable),
    .threshold         (mutant_out.threshold),
    .counter_clear     (mutant_out.counter_clear),
    .irq               (mutant_out.irq)
  );

  // ==========================================================================
  // Master
  // ==========================================================================
  // Channel state as taken at the last register clock edge. The valids
  // start low, so the first edge is unconstrained.
  logic        last_awvalid = 1'b0;
  logic        last_awready;
  logic [11:0] last_awaddr;
  logic        last_wvalid = 1'b0;
  logic        last_wready;
  logic [31:0] last_wdata;
  logic [3:0]  last_wstrb;
  logic        last_arvalid = 1'b0;
  logic        last_arready;
  logic [11:0] last_araddr;

  always_ff @(posedge clk) begin
    if (axi_edge) begin
      last_awvalid <= s_axi_awvalid;
      last_awready <= design_out.awready;
      last_awaddr  <= s_axi_awaddr;
      last_wvalid  <= s_axi_wvalid;
      last_wready  <= design_out.wready;
      last_wdata   <= s_axi_wdata;
      last_wstrb   <= s_axi_wstrb;
      last_arvalid <= s_axi_arvalid;
      last_arready <= design_out.arready;
      last_araddr  <= s_axi_araddr;
    end
  end

  // A valid that waits for its ready stays high, with its payload stable
  always_comb begin
    if (axi_edge && last_awvalid && !last_awready) begin
      assume (s_axi_awvalid);
      assume (s_axi_awaddr == last_awaddr);
    end
    if (axi_edge && last_wvalid && !last_wready) begin
      assume (s_axi_wvalid);
      assume (s_axi_wdata == last_wdata);
      assume (s_axi_wstrb == last_wstrb);
    end
    if (axi_edge && last_arvalid && !last_arready) begin
      assume (s_axi_arvalid);
      assume (s_axi_araddr == last_araddr);
    end
  end

  // ==========================================================================
  // Start
  // ==========================================================================
  // Both copies power up in one arbitrary state with the slave idle, as a
  // register reset leaves it. The decode registers have no reset and
  // power up free in each copy.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!u_design.write_ready && !u_design.read_ready);
      assume (!u_design.write_pending && !u_design.read_pending);
      assume (u_design.axi_reset_late == u_mutant.axi_reset_late);
      assume (u_design.write_ready == u_mutant.write_ready);
      assume (u_design.read_ready == u_mutant.read_ready);
      assume (u_design.s_axi_bvalid == u_mutant.s_axi_bvalid);
      assume (u_design.s_axi_rvalid == u_mutant.s_axi_rvalid);
      assume (u_design.write_pending == u_mutant.write_pending);
      assume (u_design.read_pending == u_mutant.read_pending);
      assume (u_design.refresh_enable == u_mutant.refresh_enable);
      assume (u_design.irq_enable == u_mutant.irq_enable);
      assume (u_design.threshold == u_mutant.threshold);
      assume (u_design.counter_clear == u_mutant.counter_clear);
      assume (u_design.irq_clear == u_mutant.irq_clear);
      assume (u_design.irq_status == u_mutant.irq_status);
      assume (u_design.irq == u_mutant.irq);
      assume (u_design.counter == u_mutant.counter);
      assume (u_design.s_axi_rdata == u_mutant.s_axi_rdata);
    end
  end

  // ==========================================================================
  // Claim
  // ==========================================================================
  always_ff @(posedge clk) begin
    assert (design_out == mutant_out);
  end

  // ==========================================================================
  // Lemmas
  // ==========================================================================
  // They close the induction and hold for the design against itself. The
  // decode registers are read only in the register clock cycle after their
  // handshake. A copy that does not load at the handshake edge must hold the
  // bus of the edge before, which the master keeps until the handshake.
  logic [40:0] design_write;
  logic [40:0] mutant_write;
  logic [9:0]  design_read;
  logic [9:0]  mutant_read;

  function automatic logic [40:0] write_decode(logic [11:0] address, logic [31:0] data,
                                               logic [3:0] strobe);
    write_decode = {address[11:2] == u_design.CTRL_ADDRESS[11:2],
                    address[11:2] == u_design.IRQ_ENABLE_ADDRESS[11:2],
                    address[11:2] == u_design.IRQ_STATUS_ADDRESS[11:2],
                    address[11:2] == u_design.COUNTER_CLEAR_ADDRESS[11:2],
                    address[11:7] == u_design.THRESHOLD_BASE[11:7],
                    address[6:2], data[TOTAL_W-1:0], strobe[2:0]};
  endfunction

  function automatic logic [9:0] read_decode(logic [11:0] address);
    read_decode = {address[11:5] == u_design.CONTROL_BASE[11:5],
                   address[11:5] == u_design.EVENT_BASE[11:5],
                   address[11:7] == u_design.THRESHOLD_BASE[11:7],
                   address[11:7] == u_design.TOTAL_BASE[11:7],
                   address[11:7] == u_design.QUEUE_COLLISIONS_BASE[11:7], address[6:2]};
  endfunction

  assign design_write = {u_design.write_select_ctrl, u_design.write_select_irq_enable,
                         u_design.write_select_irq_status, u_design.write_select_counter_clear,
                         u_design.write_select_threshold, u_design.write_queue,
                         u_design.write_data, u_design.write_strobe};
  assign mutant_write = {u_mutant.write_select_ctrl, u_mutant.write_select_irq_enable,
                         u_mutant.write_select_irq_status, u_mutant.write_select_counter_clear,
                         u_mutant.write_select_threshold, u_mutant.write_queue,
                         u_mutant.write_data, u_mutant.write_strobe};
  assign design_read  = {u_design.read_select_control, u_design.read_select_events,
                         u_design.read_select_threshold, u_design.read_select_total,
                         u_design.read_select_queue_collisions, u_design.read_index};
  assign mutant_read  = {u_mutant.read_select_control, u_mutant.read_select_events,
                         u_mutant.read_select_threshold, u_mutant.read_select_total,
                         u_mutant.read_select_queue_collisions, u_mutant.read_index};

  always_ff @(posedge clk) begin
    // Handshake, configuration and core-domain registers
    assert (u_design.axi_reset_late == u_mutant.axi_reset_late);
    assert (u_design.write_ready == u_mutant.write_ready);
    assert (u_design.read_ready == u_mutant.read_ready);
    assert (u_design.write_pending == u_mutant.write_pending);
    assert (u_design.read_pending == u_mutant.read_pending);
    assert (u_design.irq_enable == u_mutant.irq_enable);
    assert (u_design.irq_clear == u_mutant.irq_clear);
    assert (u_design.irq_status == u_mutant.irq_status);
    assert (u_design.counter == u_mutant.counter);

    // Decode registers where they are read
    if (u_design.write_pending) begin
      assert (design_write == mutant_write);
    end
    if (u_design.read_pending) begin
      assert (design_read == mutant_read);
    end

    // Ready cycles
    if (u_design.write_ready) begin
      assert (last_awvalid && last_wvalid && !last_awready && !last_wready);
      assert (u_mutant.write_gate.enable
              || mutant_write == write_decode(last_awaddr, last_wdata, last_wstrb));
    end
    if (u_design.read_ready) begin
      assert (last_arvalid && !last_arready);
      assert (u_mutant.read_gate.enable || mutant_read == read_decode(last_araddr));
    end
  end

  // ==========================================================================
  // Mutant in effect
  // ==========================================================================
  // Reached when the decode registers part after a cycle in which they were
  // equal, which only a changed load can do.
  logic decode_equal_before = 1'b0;

  always_ff @(posedge clk) begin
    decode_equal_before <= {design_write, design_read} == {mutant_write, mutant_read};
    cover (decode_equal_before && {design_write, design_read} != {mutant_write, mutant_read});
  end

endmodule
