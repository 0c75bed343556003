// ============================================================================
// qot_topk.sv : sorted list of the largest occupants
// ============================================================================

module qot_topk
  import qot_pkg::*;
#(
  parameter int LIST_DEPTH = 24
) (
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           scan_en,
  input  lane_result_t [1:0]             lane,
  output list_entry_t  [LIST_DEPTH-1:0]  list
);

  localparam int ENTRY_W = 1 + INDEX_W + FLOW_W + QUEUE_W + COUNT_W;
  localparam int KEY_W   = COUNT_W + INDEX_W;

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------
  logic        [1:0]              remove;
  logic        [1:0]              insert;
  logic        [1:0][KEY_W-1:0]   result_key;
  list_entry_t [1:0]              result_entry;
  logic                           lane1_ahead;
  logic        [1:0]              second;

  // The key holds the inverted index to give ties on count to the lower index
  for (genvar j = 0; j < 2; j++) begin : g_result
    assign remove[j]             = lane[j].list_valid;
    assign insert[j]             = lane[j].list_valid & lane[j].entry.valid;
    assign result_key[j]         = {lane[j].entry.count, ~lane[j].index};
    assign result_entry[j].valid = 1'b1;
    assign result_entry[j].index = lane[j].index;
    assign result_entry[j].flow  = lane[j].entry.flow;
    assign result_entry[j].queue = lane[j].entry.queue;
    assign result_entry[j].count = lane[j].entry.count;
  end

  // Order of the two results
  assign lane1_ahead = result_key[1] > result_key[0];
  assign second[0]   = insert[1] & lane1_ahead;
  assign second[1]   = insert[0] & ~lane1_ahead;

  // ------------------------------------------------------------------------
  // Entry flags
  // ------------------------------------------------------------------------
  logic [1:0][LIST_DEPTH-1:0] hit;
  logic [1:0][LIST_DEPTH-1:0] beaten;
  logic [LIST_DEPTH-1:0]      keep;

  // An empty position counts as beaten, which stops every result at the tail
  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_flag
    logic [KEY_W-1:0] entry_key;

    assign entry_key = {list[i].count, ~list[i].index};

    for (genvar j = 0; j < 2; j++) begin : g_lane
      assign hit[j][i]    = remove[j] & list[i].valid & (list[i].index == lane[j].index);
      assign beaten[j][i] = ~list[i].valid | (result_key[j] > entry_key);
    end

    assign keep[i] = list[i].valid & ~hit[0][i] & ~hit[1][i];
  end

  // ------------------------------------------------------------------------
  // Removals ahead of each position
  // ------------------------------------------------------------------------
  logic [LIST_DEPTH:0] gone_one;
  logic [LIST_DEPTH:0] gone_two;

  // Each lane removes at most one entry because list indices are unique
  assign gone_one[0] = 1'b0;
  assign gone_two[0] = 1'b0;

  for (genvar k = 1; k <= LIST_DEPTH; k++) begin : g_gone
    logic [1:0] hit_ahead;

    for (genvar j = 0; j < 2; j++) begin : g_lane
      assign hit_ahead[j] = |hit[j][k-1:0];
    end

    assign gone_one[k] = hit_ahead[0] | hit_ahead[1];
    assign gone_two[k] = hit_ahead[0] & hit_ahead[1];
  end

  // ------------------------------------------------------------------------
  // Results and removals ahead of each entry
  // ------------------------------------------------------------------------
  logic [LIST_DEPTH-1:0] ahead_none;
  logic [LIST_DEPTH-1:0] ahead_single;
  logic [LIST_DEPTH-1:0] ahead_both;
  logic [LIST_DEPTH-1:0] gone_none;
  logic [LIST_DEPTH:0]   gone_single;

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_ahead
    logic [1:0] in_front;

    for (genvar j = 0; j < 2; j++) begin : g_lane
      assign in_front[j] = insert[j] & beaten[j][i];
    end

    assign ahead_none[i]   = ~in_front[0] & ~in_front[1];
    assign ahead_single[i] = in_front[0] ^ in_front[1];
    assign ahead_both[i]   = in_front[0] & in_front[1];
  end

  for (genvar k = 0; k < LIST_DEPTH; k++) begin : g_gone_none
    assign gone_none[k] = ~gone_one[k];
  end

  for (genvar k = 0; k <= LIST_DEPTH; k++) begin : g_gone_single
    assign gone_single[k] = gone_one[k] & ~gone_two[k];
  end

  // ------------------------------------------------------------------------
  // Place of each result
  // ------------------------------------------------------------------------
  logic [1:0][LIST_DEPTH:0]   edge_at;
  logic [1:0][LIST_DEPTH-1:0] place;

  // A result takes the position of the first entry that it beats, moved
  // forward by the removals ahead of that entry and back by one when the
  // other result is ahead of it
  for (genvar j = 0; j < 2; j++) begin : g_edge
    assign edge_at[j][0]          = insert[j] & beaten[j][0];
    assign edge_at[j][LIST_DEPTH] = insert[j] & ~beaten[j][LIST_DEPTH-1];

    for (genvar k = 1; k < LIST_DEPTH; k++) begin : g_inner
      assign edge_at[j][k] = insert[j] & beaten[j][k] & ~beaten[j][k-1];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_place
    for (genvar p = 0; p < LIST_DEPTH; p++) begin : g_position
      logic [3:0] term;

      if (p >= 1) begin : g_back
        assign term[0] = edge_at[j][p-1] & gone_none[p-1] & second[j];
      end else begin : g_front
        assign term[0] = 1'b0;
      end

      assign term[1] = edge_at[j][p] & ((gone_none[p] & ~second[j]) | (gone_single[p] & second[j]));
      assign term[2] = edge_at[j][p+1] & ((gone_single[p+1] & ~second[j]) | (gone_two[p+1] & second[j]));

      if (p + 2 <= LIST_DEPTH) begin : g_far
        assign term[3] = edge_at[j][p+2] & gone_two[p+2] & ~second[j];
      end else begin : g_last
        assign term[3] = 1'b0;
      end

      assign place[j][p] = |term;
    end
  end

  // ------------------------------------------------------------------------
  // Next list
  // ------------------------------------------------------------------------
  list_entry_t [LIST_DEPTH-1:0] next_list;
  logic        [LIST_DEPTH-1:0] load;

  // A kept entry moves back by the results ahead of it and forward by the
  // removals ahead of it. Every source is gated by its own select, and a
  // position that nothing selects is zero.
  for (genvar p = 0; p < LIST_DEPTH; p++) begin : g_next
    logic [6:0]              select;
    logic [6:0][ENTRY_W-1:0] source;
    logic [ENTRY_W-1:0]      merged;

    if (p + 2 < LIST_DEPTH) begin : g_forward_two
      assign select[0] = keep[p+2] & ahead_none[p+2] & gone_two[p+2];
      assign source[0] = list[p+2];
    end else begin : g_no_forward_two
      assign select[0] = 1'b0;
      assign source[0] = '0;
    end

    if (p + 1 < LIST_DEPTH) begin : g_forward_one
      assign select[1] = keep[p+1] & ((ahead_none[p+1] & gone_single[p+1]) | (ahead_single[p+1] & gone_two[p+1]));
      assign source[1] = list[p+1];
    end else begin : g_no_forward_one
      assign select[1] = 1'b0;
      assign source[1] = '0;
    end

    assign select[2] = keep[p] & ((ahead_none[p] & gone_none[p]) | (ahead_single[p] & gone_single[p]) | (ahead_both[p] & gone_two[p]));
    assign source[2] = list[p];

    if (p >= 1) begin : g_back_one
      assign select[3] = keep[p-1] & ((ahead_single[p-1] & gone_none[p-1]) | (ahead_both[p-1] & gone_single[p-1]));
      assign source[3] = list[p-1];
    end else begin : g_no_back_one
      assign select[3] = 1'b0;
      assign source[3] = '0;
    end

    if (p >= 2) begin : g_back_two
      assign select[4] = keep[p-2] & ahead_both[p-2] & gone_none[p-2];
      assign source[4] = list[p-2];
    end else begin : g_no_back_two
      assign select[4] = 1'b0;
      assign source[4] = '0;
    end

    assign select[5] = place[0][p];
    assign source[5] = result_entry[0];
    assign select[6] = place[1][p];
    assign source[6] = result_entry[1];

    always_comb begin
      merged = '0;
      for (int n = 0; n < 7; n++) begin
        merged = merged | ({ENTRY_W{select[n]}} & source[n]);
      end
    end

    assign next_list[p] = merged;

    // A position holds when it keeps its own entry or stays empty, since an
    // empty position is all zeros
    assign load[p] = core_reset | ~((select == 7'b0000100) | ((select == '0) & ~list[p].valid));
  end

  // ------------------------------------------------------------------------
  // List register
  // ------------------------------------------------------------------------
  logic [LIST_DEPTH-1:0] list_clock;

  for (genvar p = 0; p < LIST_DEPTH; p++) begin : g_list
    qot_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (load[p]),
      .test_enable (scan_en),
      .gated_clk   (list_clock[p])
    );

    always_ff @(posedge list_clock[p]) begin
      if (core_reset) begin
        list[p] <= '0;
      end else begin
        list[p] <= next_list[p];
      end
    end
  end

endmodule
