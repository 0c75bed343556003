// ============================================================================
// qot_csr.sv : AXI4-Lite register file, counters and interrupt
// ============================================================================

module qot_csr
  import qot_pkg::*;
#(
  parameter int          LIST_DEPTH = 24,
  parameter logic [31:0] ID         = 32'h514F_5402
) (
  input  logic                           clk,
  input  logic                           axi_clk,
  input  logic                           core_reset,
  input  logic                           axi_reset,
  input  logic                           axi_phase,
  input  logic                           scan_en,

  // AXI4-Lite slave
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [11:0]                    s_axi_araddr,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,

  // Events and status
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
  input  logic [QUEUES-1:0][15:0]        queue_collisions,

  // Configuration
  output logic                           refresh_enable,
  output logic [QUEUES-1:0][TOTAL_W-1:0] threshold,
  output logic                           counter_clear,
  output logic                           irq
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(BANKS), 8'(RING_SLOTS), 8'(LIST_DEPTH)};

  localparam logic [11:0] CTRL_ADDRESS          = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS    = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDRESS    = 12'h010;
  localparam logic [11:0] COUNTER_CLEAR_ADDRESS = 12'h018;

  // Blocks of eight words, indexed by address [4:2]
  localparam logic [11:0] CONTROL_BASE = 12'h000;
  localparam logic [11:0] EVENT_BASE   = 12'h020;

  // Blocks of one word per queue, indexed by address [6:2]
  localparam logic [11:0] THRESHOLD_BASE        = 12'h100;
  localparam logic [11:0] TOTAL_BASE            = 12'h200;
  localparam logic [11:0] QUEUE_COLLISIONS_BASE = 12'h300;

  localparam int COUNTERS = 7;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic                     axi_reset_late;
  logic                     slave_idle;
  logic                     write_request;
  logic                     write_ready;
  logic                     read_ready;
  logic                     write_pending;
  logic                     read_pending;

  logic                     write_select_ctrl;
  logic                     write_select_irq_enable;
  logic                     write_select_irq_status;
  logic                     write_select_counter_clear;
  logic                     write_select_threshold;
  logic [QUEUE_W-1:0]       write_queue;
  logic [TOTAL_W-1:0]       write_data;
  logic [2:0]               write_strobe;
  logic [QUEUES-1:0]        threshold_write;
  logic                     write_in_phase;

  logic                     read_select_control;
  logic                     read_select_events;
  logic                     read_select_threshold;
  logic                     read_select_total;
  logic                     read_select_queue_collisions;
  logic [QUEUE_W-1:0]       read_index;
  logic [31:0]              read_data;
  logic                     write_clk;
  logic                     read_clk;
  logic                     read_data_clk;

  logic [2:0]               irq_enable;
  logic [2:0]               irq_clear;
  logic [2:0]               irq_status;
  logic                     saturation_event;
  logic                     core_visible;
  logic [7:0]               status_word;
  logic [31:0]              control_word [8];
  logic [31:0]              event_word [8];

  logic [1:0]               counter_increment [COUNTERS];
  logic [32:0]              counter_plus_one [COUNTERS];
  logic [32:0]              counter_plus_two [COUNTERS];

  logic [COUNTERS-1:0][31:0] counter;

  // --------------------------------------------------------------------------
  // AXI handshake
  // --------------------------------------------------------------------------

  // The handshake outputs clear at the first register clock edge of a
  // register reset and the slave state one edge later, so that a transfer
  // accepted at that first edge is still performed.
  always_ff @(posedge axi_clk) begin
    axi_reset_late <= axi_reset;
  end

  // One transaction at a time, a write ahead of a read
  assign slave_idle    = ~(write_ready | read_ready | write_pending | read_pending
                           | s_axi_bvalid | s_axi_rvalid);
  assign write_request = s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready  <= 1'b0;
      read_ready   <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready  <= slave_idle & write_request;
      read_ready   <= slave_idle & s_axi_arvalid & ~write_request;
      s_axi_bvalid <= write_pending | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid <= read_pending | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // Accepted transfers
  always_ff @(posedge axi_clk) begin
    if (axi_reset_late) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      write_pending <= write_ready & write_request;
      read_pending  <= read_ready & s_axi_arvalid;
    end
  end

  // Write address decode and data
  qot_clock_gate write_gate (
    .clk         (axi_clk),
    .enable      (write_ready),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_select_ctrl          <= s_axi_awaddr[11:2] == CTRL_ADDRESS[11:2];
    write_select_irq_enable    <= s_axi_awaddr[11:2] == IRQ_ENABLE_ADDRESS[11:2];
    write_select_irq_status    <= s_axi_awaddr[11:2] == IRQ_STATUS_ADDRESS[11:2];
    write_select_counter_clear <= s_axi_awaddr[11:2] == COUNTER_CLEAR_ADDRESS[11:2];
    write_select_threshold     <= s_axi_awaddr[11:7] == THRESHOLD_BASE[11:7];
    write_queue                <= s_axi_awaddr[6:2];
    write_data                 <= s_axi_wdata[TOTAL_W-1:0];
    write_strobe               <= s_axi_wstrb[2:0];
  end

  // Read address decode
  qot_clock_gate read_gate (
    .clk         (axi_clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_select_control          <= s_axi_araddr[11:5] == CONTROL_BASE[11:5];
    read_select_events           <= s_axi_araddr[11:5] == EVENT_BASE[11:5];
    read_select_threshold        <= s_axi_araddr[11:7] == THRESHOLD_BASE[11:7];
    read_select_total            <= s_axi_araddr[11:7] == TOTAL_BASE[11:7];
    read_select_queue_collisions <= s_axi_araddr[11:7] == QUEUE_COLLISIONS_BASE[11:7];
    read_index                   <= s_axi_araddr[6:2];
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (axi_reset_late) begin
      refresh_enable <= 1'b1;
      irq_enable     <= 3'b000;
    end else if (write_pending && write_strobe[0]) begin
      if (write_select_ctrl) begin
        refresh_enable <= write_data[0];
      end
      if (write_select_irq_enable) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  // Thresholds, by byte
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      threshold_write[q] = write_pending & write_select_threshold & (write_queue == QUEUE_W'(q));
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : threshold_queue
    for (genvar b = 0; b < 3; b++) begin : threshold_byte
      logic byte_clk;

      qot_clock_gate byte_gate (
        .clk         (axi_clk),
        .enable      (axi_reset_late | threshold_write[q] & write_strobe[b]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (axi_reset_late) begin
          threshold[q][8*b +: 8] <= 8'hFF;
        end else begin
          threshold[q][8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write pulses into the core domain
  // --------------------------------------------------------------------------

  // A register clock cycle spans two core cycles. A write is passed on only
  // in the second, where axi_phase is high.
  assign write_in_phase = write_pending & axi_phase;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      counter_clear <= 1'b0;
      irq_clear     <= 3'b000;
    end else begin
      counter_clear <= write_in_phase & write_select_counter_clear & write_strobe[0] & write_data[0];
      irq_clear     <= {3{write_in_phase & write_select_irq_status & write_strobe[0]}} & write_data[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  // Saturations that the two saturation counters count in this cycle
  assign saturation_event = (|counter_increment[3]) | (|counter_increment[4]);

  // Status bits, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      irq_status <= 3'b000;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {saturation_event, snapshot_taken, snapshot_dropped};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Increments, in register order from ENQ_EVENTS
  assign counter_increment[0] = {1'b0, enq_accepted};
  assign counter_increment[1] = {1'b0, deq_accepted};
  assign counter_increment[2] = {1'b0, lane[0].event_valid & lane[0].collision}
                              + {1'b0, lane[1].event_valid & lane[1].collision};
  assign counter_increment[3] = {1'b0, lane[0].event_valid & lane[0].saturation}
                              + {1'b0, lane[1].event_valid & lane[1].saturation};
  assign counter_increment[4] = total_saturations;
  assign counter_increment[5] = {1'b0, snapshot_taken};
  assign counter_increment[6] = {1'b0, snapshot_dropped};

  // Both sums are formed from the registers alone, so the increments,
  // which arrive late in the cycle, only select among them.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_plus_one[i] = {1'b0, counter[i]} + 33'd1;
      counter_plus_two[i] = {1'b0, counter[i]} + 33'd2;
    end
  end

  // Saturating counters. A clear keeps the increments of its own cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : event_counter
    logic counter_clk;

    qot_clock_gate counter_gate (
      .clk         (clk),
      .enable      (core_reset | counter_clear | (|counter_increment[i])),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        counter[i] <= '0;
      end else if (counter_clear) begin
        counter[i] <= {30'd0, counter_increment[i]};
      end else if (counter_increment[i][1]) begin
        counter[i] <= counter_plus_two[i][32] ? '1 : counter_plus_two[i][31:0];
      end else begin
        counter[i] <= counter_plus_one[i][32] ? '1 : counter_plus_one[i][31:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Core registers read as zero from the first cycle of a core reset
  assign core_visible = ~core_reset;

  assign status_word = {slots_used, 2'b00, shadow_busy, operational};

  assign control_word[0] = ID;
  assign control_word[1] = PARAMS_VALUE;
  assign control_word[2] = {31'd0, refresh_enable};
  assign control_word[3] = {29'd0, irq_enable};
  assign control_word[4] = {29'd0, irq_status & {3{core_visible}}};
  assign control_word[5] = {24'd0, status_word & {8{core_visible}}};
  assign control_word[6] = '0;
  assign control_word[7] = '0;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      event_word[i] = counter[i];
    end
    event_word[7] = stamp[31:0];
  end

  // Core registers reach the read data register in one core cycle. The
  // selects and index are registered, so each data bit passes one
  // multiplexer and an OR.
  assign read_data = ({32{read_select_control}} & control_word[read_index[2:0]])
                   | ({32{read_select_events & core_visible}} & event_word[read_index[2:0]])
                   | ({32{read_select_threshold}} & {8'd0, threshold[read_index]})
                   | ({32{read_select_total & core_visible}} & {8'd0, total[read_index]})
                   | ({32{read_select_queue_collisions & core_visible}}
                      & {16'd0, queue_collisions[read_index]});

  qot_clock_gate read_data_gate (
    .clk         (axi_clk),
    .enable      (axi_reset_late | read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (axi_reset_late) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= read_data;
    end
  end

endmodule
