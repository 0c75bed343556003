// ============================================================================
// qot_qstats.sv : per-queue totals, crossings and collision counters
// ============================================================================

module qot_qstats
  import qot_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           scan_en,
  input  step_t                          step,
  input  logic [QUEUES-1:0][TOTAL_W-1:0] threshold,
  input  logic                           counter_clear,
  input  lane_result_t [1:0]             lane,
  output logic                           crossing_valid,
  output logic [QUEUE_W-1:0]             crossing_queue,
  output logic [QUEUES-1:0][TOTAL_W-1:0] total,
  output logic [QUEUES-1:0][15:0]        queue_collisions,
  output logic [1:0]                     total_saturations
);

  localparam int                 COLLISION_W = 16;
  localparam logic [TOTAL_W-1:0] TOTAL_MAX   = '1;

  // Saturating collision count, cleared first
  function automatic logic [COLLISION_W-1:0] collision_next(input logic                   clear,
                                                            input logic [COLLISION_W-1:0] count,
                                                            input logic                   first,
                                                            input logic                   second);
    logic [COLLISION_W:0] sum;
    sum = (clear ? '0 : {1'b0, count}) + (COLLISION_W+1)'(first) + (COLLISION_W+1)'(second);
    return sum[COLLISION_W] ? '1 : sum[COLLISION_W-1:0];
  endfunction

  logic [TOTAL_W-1:0]   enq_base;
  logic [TOTAL_W-1:0]   deq_base;
  logic [TOTAL_W-1:0]   enq_threshold;
  logic                 same_queue;

  logic [TOTAL_W:0]     enq_sum;
  logic                 enq_overflow;
  logic [TOTAL_W-1:0]   enq_total;
  logic [TOTAL_W:0]     deq_difference;
  logic                 deq_underflow;
  logic [TOTAL_W-1:0]   deq_total;
  logic [TOTAL_W+1:0]   pair_difference;
  logic                 pair_underflow;
  logic [TOTAL_W-1:0]   pair_total;

  logic                 enq_saturation;
  logic                 deq_saturation;
  logic [TOTAL_W+1:0]   enq_reach;
  logic                 crossing;

  logic [QUEUES-1:0]    enq_hit;
  logic [QUEUES-1:0]    deq_hit;
  logic [QUEUES-1:0]    lane0_hit;
  logic [QUEUES-1:0]    lane1_hit;
  logic [QUEUES-1:0]    total_load;
  logic [QUEUES-1:0]    total_clock;
  logic [QUEUES-1:0]    collision_load;
  logic [QUEUES-1:0]    collision_clock;

  // ==========================================================================
  // Totals of the step's queues
  // ==========================================================================
  assign enq_base      = total[step.enq_queue];
  assign deq_base      = total[step.deq_queue];
  assign enq_threshold = threshold[step.enq_queue];
  assign same_queue    = step.enq_valid & step.deq_valid & (step.enq_queue == step.deq_queue);

  // Enqueue
  assign enq_sum      = {1'b0, enq_base} + (TOTAL_W+1)'(step.enq_len);
  assign enq_overflow = enq_sum[TOTAL_W];
  assign enq_total    = enq_overflow ? TOTAL_MAX : enq_sum[TOTAL_W-1:0];

  // Dequeue
  assign deq_difference = {1'b0, deq_base} - (TOTAL_W+1)'(step.deq_len);
  assign deq_underflow  = deq_difference[TOTAL_W];
  assign deq_total      = deq_underflow ? '0 : deq_difference[TOTAL_W-1:0];

  // With both events on one queue the enqueue is applied first. Sum and
  // difference are formed side by side to keep one carry chain in the loop.
  // After an overflow the result is full scale less the dequeue.
  assign pair_difference = {2'b00, enq_base} + (TOTAL_W+2)'(step.enq_len) - (TOTAL_W+2)'(step.deq_len);
  assign pair_underflow  = ~enq_overflow & pair_difference[TOTAL_W+1];

  always_comb begin
    if (enq_overflow) begin
      pair_total = TOTAL_MAX - TOTAL_W'(step.deq_len);
    end else if (pair_underflow) begin
      pair_total = '0;
    end else begin
      pair_total = pair_difference[TOTAL_W-1:0];
    end
  end

  // ==========================================================================
  // Saturations and crossing
  // ==========================================================================
  // The threshold is compared with the sum before saturation to keep the add
  // and the compare in one carry chain. No threshold exceeds full scale, so
  // the outcome is the same.
  assign enq_reach = {2'b00, enq_base} + (TOTAL_W+2)'(step.enq_len) - {2'b00, enq_threshold};

  assign enq_saturation = step.enq_valid & enq_overflow;
  assign deq_saturation = step.deq_valid & (same_queue ? pair_underflow : deq_underflow);
  assign crossing       = step.enq_valid & (enq_base < enq_threshold) & ~enq_reach[TOTAL_W+1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      crossing_valid    <= 1'b0;
      total_saturations <= '0;
    end else begin
      crossing_valid    <= crossing;
      total_saturations <= {1'b0, enq_saturation} + {1'b0, deq_saturation};
    end
  end

  always_ff @(posedge clk) begin
    crossing_queue <= step.enq_queue;
  end

  // ==========================================================================
  // Total registers
  // ==========================================================================
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      enq_hit[queue] = step.enq_valid & (step.enq_queue == QUEUE_W'(queue));
      deq_hit[queue] = step.deq_valid & (step.deq_queue == QUEUE_W'(queue));
    end
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_total
    assign total_load[queue] = core_reset | enq_hit[queue] | deq_hit[queue];

    qot_clock_gate u_total_gate (
      .clk         (clk),
      .enable      (total_load[queue]),
      .test_enable (scan_en),
      .gated_clk   (total_clock[queue])
    );

    always_ff @(posedge total_clock[queue]) begin
      if (core_reset) begin
        total[queue] <= '0;
      end else if (enq_hit[queue] & deq_hit[queue]) begin
        total[queue] <= pair_total;
      end else if (enq_hit[queue]) begin
        total[queue] <= enq_total;
      end else begin
        total[queue] <= deq_total;
      end
    end
  end

  // ==========================================================================
  // Per-queue collision counters
  // ==========================================================================
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      lane0_hit[queue] = lane[0].event_valid & lane[0].collision & (lane[0].event_queue == QUEUE_W'(queue));
      lane1_hit[queue] = lane[1].event_valid & lane[1].collision & (lane[1].event_queue == QUEUE_W'(queue));
    end
  end

  // A clear in the same cycle as increments keeps the increments
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_collision
    assign collision_load[queue] = core_reset | counter_clear | lane0_hit[queue] | lane1_hit[queue];

    qot_clock_gate u_collision_gate (
      .clk         (clk),
      .enable      (collision_load[queue]),
      .test_enable (scan_en),
      .gated_clk   (collision_clock[queue])
    );

    always_ff @(posedge collision_clock[queue]) begin
      if (core_reset) begin
        queue_collisions[queue] <= '0;
      end else begin
        queue_collisions[queue] <= collision_next(counter_clear, queue_collisions[queue], lane0_hit[queue], lane1_hit[queue]);
      end
    end
  end

endmodule
