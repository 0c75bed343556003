// ============================================================================
// qot_result.sv : bank results to the two result lanes
// ============================================================================

module qot_result
  import qot_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  bank_result_t [BANKS-1:0] bank_result,
  output lane_result_t [1:0]       lane
);

  lane_result_t enqueue_lane;
  lane_result_t dequeue_lane;
  lane_result_t enqueue_candidate;
  lane_result_t dequeue_candidate;

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  // At most one bank drives each lane in a cycle, so the lanes are an OR of
  // the selected banks.
  always_comb begin
    enqueue_lane = '0;
    dequeue_lane = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      // Enqueue outcome
      enqueue_candidate.event_valid = 1'b1;
      enqueue_candidate.event_queue = bank_result[bank].enq_queue;
      enqueue_candidate.collision   = bank_result[bank].enq_collision;
      enqueue_candidate.saturation  = bank_result[bank].enq_saturation;
      enqueue_candidate.list_valid  = ~bank_result[bank].deq_valid;
      enqueue_candidate.index       = {bank_result[bank].row, BANK_W'(bank)};
      enqueue_candidate.entry       = bank_result[bank].entry;
      if (bank_result[bank].enq_valid)
        enqueue_lane = enqueue_lane | enqueue_candidate;

      // Dequeue outcome or refresh
      dequeue_candidate.event_valid = bank_result[bank].deq_valid;
      dequeue_candidate.event_queue = bank_result[bank].deq_queue;
      dequeue_candidate.collision   = bank_result[bank].deq_collision;
      dequeue_candidate.saturation  = bank_result[bank].deq_saturation;
      dequeue_candidate.list_valid  = 1'b1;
      dequeue_candidate.index       = {bank_result[bank].row, BANK_W'(bank)};
      dequeue_candidate.entry       = bank_result[bank].entry;
      if (bank_result[bank].deq_valid || bank_result[bank].refresh)
        dequeue_lane = dequeue_lane | dequeue_candidate;
    end
  end

  // ==========================================================================
  // Lane registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    lane[0] <= enqueue_lane;
    lane[1] <= dequeue_lane;
    if (core_reset) begin
      lane[0].event_valid <= 1'b0;
      lane[0].collision   <= 1'b0;
      lane[0].saturation  <= 1'b0;
      lane[0].list_valid  <= 1'b0;
      lane[1].event_valid <= 1'b0;
      lane[1].collision   <= 1'b0;
      lane[1].saturation  <= 1'b0;
      lane[1].list_valid  <= 1'b0;
    end
  end

endmodule
