// ============================================================================
// qot_result.sv : bank results to the two result lanes
// ============================================================================

module qot_result
  import qot_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,
  input  bank_result_t [BANKS-1:0] bank_result,
  output lane_result_t [1:0]       lane
);

  lane_result_t       enqueue_lane;
  lane_result_t       dequeue_lane;
  lane_result_t       enqueue_candidate;
  lane_result_t       dequeue_candidate;
  lane_result_t [1:0] lane_next;
  logic [1:0]         lane_clk;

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
  assign lane_next[0] = enqueue_lane;
  assign lane_next[1] = dequeue_lane;

  // The data of a lane holds while both of its valids are low. Every reader
  // qualifies the queue by event_valid, and the index and entry by
  // list_valid.
  for (genvar j = 0; j < 2; j++) begin : lane_register
    always_ff @(posedge clk) begin
      if (core_reset) begin
        lane[j].event_valid <= 1'b0;
        lane[j].collision   <= 1'b0;
        lane[j].saturation  <= 1'b0;
        lane[j].list_valid  <= 1'b0;
      end else begin
        lane[j].event_valid <= lane_next[j].event_valid;
        lane[j].collision   <= lane_next[j].collision;
        lane[j].saturation  <= lane_next[j].saturation;
        lane[j].list_valid  <= lane_next[j].list_valid;
      end
    end

    qot_clock_gate data_gate (
      .clk         (clk),
      .enable      (core_reset | lane_next[j].event_valid | lane_next[j].list_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[j])
    );

    always_ff @(posedge lane_clk[j]) begin
      lane[j].event_queue <= lane_next[j].event_queue;
      lane[j].index       <= lane_next[j].index;
      lane[j].entry       <= lane_next[j].entry;
    end
  end

endmodule
