// ============================================================================
// bank_equiv.sv : design and mutant table bank behind one front end
// ============================================================================

// Both banks take their requests and clearing from the block's own ingress
// and issue units, under a free core reset. The macro is cut out of each
// bank, and both banks read the same free data. That stands for two macros
// with equal contents, which they keep for as long as every read and write
// command asserted below is equal.

module bank_equiv
  import qot_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               test_mode,
  input  logic               refresh_enable,
  input  logic               enq_valid,
  input  logic [FLOW_W-1:0]  enq_flow,
  input  logic [QUEUE_W-1:0] enq_queue,
  input  logic [LEN_W-1:0]   enq_len,
  input  logic               deq_valid,
  input  logic [FLOW_W-1:0]  deq_flow,
  input  logic [QUEUE_W-1:0] deq_queue,
  input  logic [LEN_W-1:0]   deq_len,
  input  logic [WORD_W-1:0]  table_read_data
);

  // Held low in functional use and in capture
  localparam logic SCAN_EN = 1'b0;

  logic                      accept_ready;
  logic                      enq_event_valid;
  event_t                    enq_event;
  logic [INDEX_W-1:0]        enq_index;
  logic                      deq_event_valid;
  event_t                    deq_event;
  logic [INDEX_W-1:0]        deq_index;
  logic                      operational;
  logic                      clear_active;
  logic [ROW_W-1:0]          clear_row;
  bank_request_t [BANKS-1:0] bank_request;
  step_t                     step;
  logic                      enq_accepted;
  logic                      deq_accepted;
  bank_result_t              design_result;
  bank_result_t              mutant_result;

  // ==========================================================================
  // Front end, as in the block
  // ==========================================================================
  qot_ingress u_enq (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (SCAN_EN),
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
    .scan_en      (SCAN_EN),
    .port_valid   (deq_valid),
    .port_flow    (deq_flow),
    .port_queue   (deq_queue),
    .port_len     (deq_len),
    .accept_ready (accept_ready),
    .event_valid  (deq_event_valid),
    .event_data   (deq_event),
    .event_index  (deq_index)
  );

  qot_issue u_issue (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (SCAN_EN),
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

  // ==========================================================================
  // Banks
  // ==========================================================================
  qot_bank #(
    .BANK (BANK)
  ) u_design (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_mode    (test_mode),
    .scan_en      (SCAN_EN),
    .request      (bank_request[BANK]),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .result       (design_result)
  );

  qot_bank_mutant #(
    .BANK (BANK)
  ) u_mutant (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_mode    (test_mode),
    .scan_en      (SCAN_EN),
    .request      (bank_request[BANK]),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .result       (mutant_result)
  );

  // ==========================================================================
  // Result as the lanes read it
  // ==========================================================================
  // The data fields count only under the valids that qualify them in
  // qot_result, the bank's only reader.
  function automatic bank_result_t seen(input bank_result_t result);
    seen           = '0;
    seen.enq_valid = result.enq_valid;
    seen.deq_valid = result.deq_valid;
    seen.refresh   = result.refresh;
    if (result.enq_valid || result.deq_valid || result.refresh) begin
      seen.row   = result.row;
      seen.entry = result.entry;
    end
    if (result.enq_valid) begin
      seen.enq_queue      = result.enq_queue;
      seen.enq_collision  = result.enq_collision;
      seen.enq_saturation = result.enq_saturation;
    end
    if (result.deq_valid || result.refresh) begin
      seen.deq_queue      = result.deq_queue;
      seen.deq_collision  = result.deq_collision;
      seen.deq_saturation = result.deq_saturation;
    end
  endfunction

  // ==========================================================================
  // Start
  // ==========================================================================
  // Both banks power up in one arbitrary state, and every check holds from
  // then on, through any sequence of core resets. A register left out here
  // powers up free in each bank, which can only make the proof harder.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (u_design.operation == u_mutant.operation);
      assume (u_design.near_hit == u_mutant.near_hit);
      assume (u_design.far_hit == u_mutant.far_hit);
      assume (u_design.result == u_mutant.result);
      assume (u_design.result_write == u_mutant.result_write);
      assume (u_design.result_forward == u_mutant.result_forward);
      assume (u_design.written_entry == u_mutant.written_entry);
    end
  end

  // ==========================================================================
  // Claims
  // ==========================================================================
  always_ff @(posedge clk) begin
    // Lanes
    assert (seen(design_result) == seen(mutant_result));

    // Macro commands
    assert (u_design.table_ram.read_enable == u_mutant.table_ram.read_enable);
    assert (u_design.table_ram.write_enable == u_mutant.table_ram.write_enable);
    if (u_design.table_ram.read_enable) begin
      assert (u_design.table_ram.read_row == u_mutant.table_ram.read_row);
    end
    if (u_design.table_ram.write_enable) begin
      assert (u_design.table_ram.write_row == u_mutant.table_ram.write_row);
      assert (u_design.table_ram.write_data == u_mutant.table_ram.write_data);
    end
  end

  // ==========================================================================
  // Lemmas
  // ==========================================================================
  // They close the induction and hold for the design against itself. A core
  // reset may leave the forwarding registers apart for two cycles, while
  // the issue unit clears the table.
  logic [1:0] since_reset;
  logic       design_active;

  // Cycles since the last cycle with core_reset high, up to 3
  always_ff @(posedge clk) begin
    if (core_reset) begin
      since_reset <= 2'd0;
    end else if (since_reset != 2'd3) begin
      since_reset <= since_reset + 2'd1;
    end
  end

  assign design_active = u_design.operation.enq_valid | u_design.operation.deq_valid
                       | u_design.operation.refresh;

  always_ff @(posedge clk) begin
    assert (u_design.operation.enq_valid == u_mutant.operation.enq_valid);
    assert (u_design.operation.deq_valid == u_mutant.operation.deq_valid);
    assert (u_design.operation.refresh == u_mutant.operation.refresh);
    assert (u_design.result.enq_valid == u_mutant.result.enq_valid);
    assert (u_design.result.deq_valid == u_mutant.result.deq_valid);
    assert (u_design.result.refresh == u_mutant.result.refresh);
    assert (u_design.result_write == u_mutant.result_write);
    assert (u_design.near_hit == u_mutant.near_hit);
    if (design_active) begin
      assert (u_design.operation.row == u_mutant.operation.row);
      assert (u_design.operation.enq == u_mutant.operation.enq);
      assert (u_design.operation.deq == u_mutant.operation.deq);
      assert (u_design.current == u_mutant.current);
    end
    if (u_design.near_hit) begin
      assert (u_design.result.entry == u_mutant.result.entry);
    end
    if (since_reset >= 2'd1) begin
      assert (u_design.result_forward == u_mutant.result_forward);
      if (u_design.result_forward) begin
        assert (u_design.result.row == u_mutant.result.row);
        assert (u_design.result.entry == u_mutant.result.entry);
      end
    end
    if (since_reset >= 2'd2) begin
      assert (u_design.far_hit == u_mutant.far_hit);
      if (u_design.far_hit) begin
        assert (u_design.written_entry == u_mutant.written_entry);
      end
    end
  end

  // ==========================================================================
  // Mutant in effect
  // ==========================================================================
  // Reached when the banks' registers part in some cycle
  always_ff @(posedge clk) begin
    cover ({u_design.operation, u_design.near_hit, u_design.far_hit, u_design.result,
            u_design.result_write, u_design.result_forward, u_design.written_entry}
           != {u_mutant.operation, u_mutant.near_hit, u_mutant.far_hit, u_mutant.result,
               u_mutant.result_write, u_mutant.result_forward, u_mutant.written_entry});
  end

endmodule
