// ============================================================================
// qot_bank.sv : table bank read, update and write-back
// ============================================================================

module qot_bank
  import qot_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_mode,
  input  logic             scan_en,
  input  bank_request_t    request,
  input  logic             clear_active,
  input  logic [ROW_W-1:0] clear_row,
  output bank_result_t     result
);

  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  bank_request_t      operation;
  logic               read_enable;
  logic [WORD_W-1:0]  read_data;
  logic               result_write;
  logic               result_forward;
  entry_t             written_entry;
  logic               operation_clk;
  logic               result_clk;
  logic               written_clk;

  logic [ROW_W-1:0]   next_row;
  logic               next_forward;
  logic               near_hit;
  logic               far_hit;
  entry_t             current;

  logic               enq_match;
  logic               enq_owned;
  logic [COUNT_W:0]   enq_sum;
  logic [COUNT_W-1:0] enq_count;
  entry_t             after_enqueue;

  logic               deq_match;
  logic               keys_equal;
  logic               deq_owned;
  logic               plain_underflow;
  logic               plain_empty;
  logic [COUNT_W-1:0] plain_count;
  logic               claim_underflow;
  logic               claim_empty;
  logic [COUNT_W-1:0] claim_count;
  logic               gap_positive;
  logic [LEN_W-1:0]   gap;
  logic               added_underflow;
  logic               added_empty;
  logic [COUNT_W-1:0] added_count;
  logic [COUNT_W-1:0] saturated_count;
  logic               deq_underflow;
  logic               deq_empty;
  logic [COUNT_W-1:0] deq_count;

  entry_t             next_entry;
  logic               enq_collision;
  logic               enq_saturation;
  logic               deq_collision;
  logic               deq_saturation;
  logic               changed;

  // ==========================================================================
  // Issue cycle: row read
  // ==========================================================================
  assign read_enable = request.enq_valid | request.deq_valid | request.refresh;

  // Macro, written from the new-word register
  qot_table_ram table_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable),
    .read_row     (request.row),
    .read_data    (read_data),
    .write_enable (result_write),
    .write_row    (result.row),
    .write_data   ({4'b0000, result.entry})
  );

  // Operation register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      operation.enq_valid <= 1'b0;
      operation.deq_valid <= 1'b0;
      operation.refresh   <= 1'b0;
    end else begin
      operation.enq_valid <= request.enq_valid;
      operation.deq_valid <= request.deq_valid;
      operation.refresh   <= request.refresh;
    end
  end

  // Operation data is used only with one of the operation valids
  qot_clock_gate operation_gate (
    .clk         (clk),
    .enable      (core_reset | read_enable),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation.row <= request.row;
    operation.enq <= request.enq;
    operation.deq <= request.deq;
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================
  // The word of the operation issued one cycle earlier is written after this
  // read, and the word of the one issued two cycles earlier is written on the
  // read edge itself, which the macro read does not see. Both are taken from
  // registers, the nearer first. The selects are decided in the issue cycle
  // to keep the row compares out of the read cycle.
  assign next_row     = clear_active ? clear_row : operation.row;
  assign next_forward = clear_active | operation.enq_valid | operation.deq_valid | operation.refresh;

  always_ff @(posedge clk) begin
    near_hit <= next_forward & (request.row == next_row);
    far_hit  <= result_forward & (request.row == result.row);
  end

  // Current word, bits [59:0] of the table word
  always_comb begin
    if (near_hit)
      current = result.entry;
    else if (far_hit)
      current = written_entry;
    else
      current = read_data[59:0];
  end

  // ==========================================================================
  // Read cycle: enqueue
  // ==========================================================================
  assign enq_match = (current.flow == operation.enq.flow) & (current.queue == operation.enq.queue);
  assign enq_owned = current.valid & enq_match;
  assign enq_sum   = {1'b0, current.count} + (COUNT_W + 1)'(operation.enq.len);

  always_comb begin
    if (!current.valid)
      enq_count = COUNT_W'(operation.enq.len);
    else if (!enq_match)
      enq_count = current.count;
    else if (enq_sum[COUNT_W])
      enq_count = COUNT_MAX;
    else
      enq_count = enq_sum[COUNT_W-1:0];
  end

  // Word after the enqueue
  always_comb begin
    after_enqueue       = current;
    after_enqueue.valid = 1'b1;
    after_enqueue.count = enq_count;
    if (!current.valid) begin
      after_enqueue.flow  = operation.enq.flow;
      after_enqueue.queue = operation.enq.queue;
    end
  end

  // ==========================================================================
  // Read cycle: dequeue
  // ==========================================================================
  // The dequeue of a merged pair acts on the word after the enqueue. Its
  // count is built from the read count for each enqueue outcome in parallel,
  // so that the add and the subtract are not in series.
  assign deq_match  = (current.flow == operation.deq.flow) & (current.queue == operation.deq.queue);
  assign keys_equal = (operation.enq.flow == operation.deq.flow) & (operation.enq.queue == operation.deq.queue);
  assign deq_owned  = current.valid ? deq_match : (operation.enq_valid & keys_equal);

  // Count as read
  assign plain_underflow = current.count < COUNT_W'(operation.deq.len);
  assign plain_empty     = current.count <= COUNT_W'(operation.deq.len);
  assign plain_count     = current.count - COUNT_W'(operation.deq.len);

  // Count claimed by the enqueue
  assign claim_underflow = operation.enq.len < operation.deq.len;
  assign claim_empty     = operation.enq.len <= operation.deq.len;
  assign claim_count     = COUNT_W'(operation.enq.len) - COUNT_W'(operation.deq.len);

  // Count raised by the enqueue
  assign gap_positive    = operation.deq.len >= operation.enq.len;
  assign gap             = operation.deq.len - operation.enq.len;
  assign added_underflow = gap_positive & (current.count < COUNT_W'(gap));
  assign added_empty     = gap_positive & (current.count <= COUNT_W'(gap));
  assign added_count     = current.count + COUNT_W'(operation.enq.len) - COUNT_W'(operation.deq.len);

  // Count saturated by the enqueue
  assign saturated_count = COUNT_MAX - COUNT_W'(operation.deq.len);

  always_comb begin
    if (!operation.enq_valid || (current.valid && !enq_match)) begin
      deq_underflow = plain_underflow;
      deq_empty     = plain_empty;
      deq_count     = plain_count;
    end else if (!current.valid) begin
      deq_underflow = claim_underflow;
      deq_empty     = claim_empty;
      deq_count     = claim_count;
    end else if (enq_sum[COUNT_W]) begin
      deq_underflow = 1'b0;
      deq_empty     = 1'b0;
      deq_count     = saturated_count;
    end else begin
      deq_underflow = added_underflow;
      deq_empty     = added_empty;
      deq_count     = added_count;
    end
  end

  // ==========================================================================
  // Read cycle: new word and events
  // ==========================================================================
  always_comb begin
    if (operation.deq_valid && deq_owned) begin
      if (deq_empty) begin
        next_entry = '0;
      end else begin
        next_entry.valid = 1'b1;
        next_entry.flow  = operation.deq.flow;
        next_entry.queue = operation.deq.queue;
        next_entry.count = deq_count;
      end
    end else if (operation.enq_valid) begin
      next_entry = after_enqueue;
    end else begin
      next_entry = current;
    end
  end

  assign enq_collision  = operation.enq_valid & current.valid & ~enq_match;
  assign enq_saturation = operation.enq_valid & enq_owned & enq_sum[COUNT_W];
  assign deq_collision  = operation.deq_valid & ~deq_owned;
  assign deq_saturation = operation.deq_valid & deq_owned & deq_underflow;
  assign changed        = (operation.enq_valid & ~enq_collision) | (operation.deq_valid & deq_owned);

  // ==========================================================================
  // New-word register
  // ==========================================================================
  // Clearing goes through this register too, so each clear write lands one
  // cycle after its clear cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      result.enq_valid <= 1'b0;
      result.deq_valid <= 1'b0;
      result.refresh   <= 1'b0;
      result_write     <= 1'b0;
      result_forward   <= 1'b0;
    end else begin
      result.enq_valid <= operation.enq_valid;
      result.deq_valid <= operation.deq_valid;
      result.refresh   <= operation.refresh;
      result_write     <= clear_active | changed;
      result_forward   <= next_forward;
    end
  end

  // The word and its events load only for a forwarded operation. Every
  // reader qualifies them by near_hit, result_forward, result_write or a
  // result valid, and none of these is set without that load.
  qot_clock_gate result_gate (
    .clk         (clk),
    .enable      (core_reset | next_forward),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result.row            <= next_row;
    result.entry          <= clear_active ? '0 : next_entry;
    result.enq_queue      <= operation.enq.queue;
    result.enq_collision  <= enq_collision;
    result.enq_saturation <= enq_saturation;
    result.deq_queue      <= operation.deq.queue;
    result.deq_collision  <= deq_collision;
    result.deq_saturation <= deq_saturation;
  end

  // Written word
  qot_clock_gate written_gate (
    .clk         (clk),
    .enable      (result_forward),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_entry <= result.entry;
  end

endmodule
