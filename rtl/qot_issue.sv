// ============================================================================
// qot_issue.sv : group buffer, bank split and request crossbar
// ============================================================================

module qot_issue
  import qot_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,
  input  logic                      refresh_enable,
  input  logic                      enq_event_valid,
  input  event_t                    enq_event,
  input  logic [INDEX_W-1:0]        enq_index,
  input  logic                      deq_event_valid,
  input  event_t                    deq_event,
  input  logic [INDEX_W-1:0]        deq_index,
  output logic                      accept_ready,
  output logic                      operational,
  output logic                      clear_active,
  output logic [ROW_W-1:0]          clear_row,
  output bank_request_t [BANKS-1:0] bank_request,
  output step_t                     step,
  output logic                      enq_accepted,
  output logic                      deq_accepted
);

  // ==========================================================================
  // Group record
  // ==========================================================================
  typedef struct packed {
    logic               enq_valid;
    event_t             enq;
    logic [INDEX_W-1:0] enq_index;
    logic               deq_valid;
    event_t             deq;
    logic [INDEX_W-1:0] deq_index;
    logic               split;
  } group_t;

  // Two entries keep the issue busy at full rate behind the registered ready.
  // The third is margin for bursty ports.
  localparam int               GROUP_DEPTH   = 3;
  localparam int               GROUP_COUNT_W = 2;
  localparam logic [ROW_W-1:0] LAST_ROW      = '1;

  // One-hot entry select, advanced by one entry
  function automatic logic [GROUP_DEPTH-1:0] next_select(input logic [GROUP_DEPTH-1:0] select);
    return {select[GROUP_DEPTH-2:0], select[GROUP_DEPTH-1]};
  endfunction

  logic                     clearing;
  logic                     clear_done;
  logic                     operational_next;
  logic                     ready;
  logic                     ready_next;

  group_t                   incoming;
  logic                     incoming_valid;
  group_t [GROUP_DEPTH-1:0] group_buffer;
  logic [GROUP_DEPTH-1:0]   entry_clk;
  logic [GROUP_DEPTH-1:0]   write_select;
  logic [GROUP_DEPTH-1:0]   read_select;
  logic [GROUP_COUNT_W-1:0] group_count;
  logic [GROUP_COUNT_W-1:0] count_next;

  group_t                   head;
  logic                     head_valid;
  logic                     head_done;
  logic                     dequeue_pending;
  logic                     issue_enq;
  logic                     issue_deq;

  logic [INDEX_W-1:0]       refresh_pointer;
  logic [INDEX_W-1:0]       refresh_pointer_next;
  logic                     refresh_issued;
  logic                     refresh_candidate;
  logic [ROW_W-1:0]         lane1_row;

  logic [BANKS-1:0]         enq_hit;
  logic [BANKS-1:0]         deq_hit;
  logic [BANKS-1:0]         refresh_hit;
  logic [BANKS-1:0]         request_enq_valid;
  logic [BANKS-1:0]         request_deq_valid;
  logic [BANKS-1:0]         request_refresh;
  logic [ROW_W-1:0]         request_row [BANKS];
  logic                     step_enq_valid;
  logic                     step_deq_valid;
  event_t                   step_enq;
  event_t                   step_deq;
  logic                     step_enq_clk;
  logic                     step_deq_clk;
  logic                     refresh_clk;

  // ==========================================================================
  // Table clearing and operational state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing  <= ~clear_done;
      clear_row <= clear_row + 1'b1;
    end
  end

  assign clear_done       = clearing & (clear_row == LAST_ROW);
  assign clear_active     = clearing & ~core_reset;
  assign operational      = ~clearing;
  assign operational_next = ~clearing | clear_done;

  // ==========================================================================
  // Incoming group
  // ==========================================================================
  assign incoming_valid     = enq_event_valid | deq_event_valid;
  assign enq_accepted       = enq_event_valid;
  assign deq_accepted       = deq_event_valid;

  assign incoming.enq_valid = enq_event_valid;
  assign incoming.enq       = enq_event;
  assign incoming.enq_index = enq_index;
  assign incoming.deq_valid = deq_event_valid;
  assign incoming.deq       = deq_event;
  assign incoming.deq_index = deq_index;
  assign incoming.split     = enq_event_valid
                            & deq_event_valid
                            & (enq_index[BANK_W-1:0] == deq_index[BANK_W-1:0])
                            & (enq_index[INDEX_W-1:BANK_W] != deq_index[INDEX_W-1:BANK_W]);

  // ==========================================================================
  // Group buffer
  // ==========================================================================
  for (genvar entry = 0; entry < GROUP_DEPTH; entry++) begin : group_entry
    qot_clock_gate entry_gate (
      .clk         (clk),
      .enable      (incoming_valid & write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      group_buffer[entry] <= incoming;
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < GROUP_DEPTH; entry++) begin
      head = head | (read_select[entry] ? group_buffer[entry] : '0);
    end
  end

  assign head_valid = group_count != '0;

  // Split groups issue the enqueue step first
  assign issue_enq  = head_valid & head.enq_valid & ~dequeue_pending;
  assign issue_deq  = head_valid & head.deq_valid & (~head.split | dequeue_pending);
  assign head_done  = head_valid & (~head.split | dequeue_pending);
  assign count_next = group_count + GROUP_COUNT_W'(incoming_valid) - GROUP_COUNT_W'(head_done);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_select    <= GROUP_DEPTH'(1);
      read_select     <= GROUP_DEPTH'(1);
      group_count     <= '0;
      dequeue_pending <= 1'b0;
    end else begin
      if (incoming_valid) begin
        write_select <= next_select(write_select);
      end
      if (head_done) begin
        read_select <= next_select(read_select);
      end
      group_count     <= count_next;
      dequeue_pending <= head_valid & head.split & ~dequeue_pending;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  // A buffered group is gone within two cycles. Ready therefore closes only
  // when the buffer fills while an acceptance may still be in flight.
  assign ready_next = operational_next & ~(ready & (count_next == GROUP_COUNT_W'(GROUP_DEPTH)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign accept_ready = ready & ~core_reset;

  // ==========================================================================
  // Refresh pointer
  // ==========================================================================
  assign refresh_issued       = refresh_enable & (|request_refresh);
  assign refresh_pointer_next = refresh_pointer + INDEX_W'(refresh_issued);

  qot_clock_gate refresh_gate (
    .clk         (clk),
    .enable      (core_reset | refresh_issued),
    .test_enable (scan_en),
    .gated_clk   (refresh_clk)
  );

  always_ff @(posedge refresh_clk) begin
    if (core_reset) begin
      refresh_pointer <= '0;
    end else begin
      refresh_pointer <= refresh_pointer_next;
    end
  end

  // Refresh in lane 1, never on the enqueue bank
  assign refresh_candidate = operational_next
                           & ~issue_deq
                           & ~(issue_enq & (refresh_pointer_next[BANK_W-1:0] == head.enq_index[BANK_W-1:0]));

  // ==========================================================================
  // Bank crossbar
  // ==========================================================================
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      enq_hit[bank]     = issue_enq & (head.enq_index[BANK_W-1:0] == BANK_W'(bank));
      deq_hit[bank]     = issue_deq & (head.deq_index[BANK_W-1:0] == BANK_W'(bank));
      refresh_hit[bank] = refresh_candidate & (refresh_pointer_next[BANK_W-1:0] == BANK_W'(bank));
    end
  end

  assign lane1_row = issue_deq ? head.deq_index[INDEX_W-1:BANK_W] : refresh_pointer_next[INDEX_W-1:BANK_W];

  // ==========================================================================
  // Bank request and step registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_enq_valid <= '0;
      request_deq_valid <= '0;
      request_refresh   <= '0;
      step_enq_valid    <= 1'b0;
      step_deq_valid    <= 1'b0;
    end else begin
      request_enq_valid <= enq_hit;
      request_deq_valid <= deq_hit;
      request_refresh   <= refresh_hit;
      step_enq_valid    <= issue_enq;
      step_deq_valid    <= issue_deq;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (enq_hit[bank]) begin
        request_row[bank] <= head.enq_index[INDEX_W-1:BANK_W];
      end else if (deq_hit[bank] | refresh_hit[bank]) begin
        request_row[bank] <= lane1_row;
      end
    end
  end

  // Event fields are shared by all banks and the step
  qot_clock_gate step_enq_gate (
    .clk         (clk),
    .enable      (issue_enq),
    .test_enable (scan_en),
    .gated_clk   (step_enq_clk)
  );

  qot_clock_gate step_deq_gate (
    .clk         (clk),
    .enable      (issue_deq),
    .test_enable (scan_en),
    .gated_clk   (step_deq_clk)
  );

  always_ff @(posedge step_enq_clk) begin
    step_enq <= head.enq;
  end

  always_ff @(posedge step_deq_clk) begin
    step_deq <= head.deq;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // REFRESH_EN acts in the issue cycle itself, after the request register
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_request[bank].enq_valid = request_enq_valid[bank];
      bank_request[bank].deq_valid = request_deq_valid[bank];
      bank_request[bank].refresh   = request_refresh[bank] & refresh_enable;
      bank_request[bank].row       = request_row[bank];
      bank_request[bank].enq       = step_enq;
      bank_request[bank].deq       = step_deq;
    end
  end

  assign step.enq_valid = step_enq_valid;
  assign step.enq_queue = step_enq.queue;
  assign step.enq_len   = step_enq.len;
  assign step.deq_valid = step_deq_valid;
  assign step.deq_queue = step_deq.queue;
  assign step.deq_len   = step_deq.len;

endmodule
