// ============================================================================
// qot_event_order_check.sv : dequeue never presented before its enqueue
// ============================================================================

`timescale 1ns/1ps

module qot_event_order_check (
  input  logic        clk,
  input  logic        enq_valid,
  input  logic        enq_ready,
  input  logic [31:0] enq_flow,
  input  logic [4:0]  enq_queue,
  input  logic [13:0] enq_len,
  input  logic        deq_valid,
  input  logic        deq_ready,
  input  logic [31:0] deq_flow,
  input  logic [4:0]  deq_queue,
  input  logic [13:0] deq_len
);

  // Packets accepted as enqueues and not yet taken as dequeues, by
  // {flow, queue, len}. A core reset clears nothing here: the packets stay
  // in the buffer and their dequeues may follow the reset.
  int unsigned waiting [logic [50:0]];
  logic [50:0] enq_packet;
  logic [50:0] deq_packet;
  int unsigned violations;

  initial
    violations = 0;

  assign enq_packet = {enq_flow, enq_queue, enq_len};
  assign deq_packet = {deq_flow, deq_queue, deq_len};

  // Ports are sampled in the middle of the cycle, after the inputs settle
  always @(negedge clk) begin

    // Dequeue presented
    if (deq_valid === 1'b1) begin
      assert (waiting.exists(deq_packet))
        else begin
          violations++;
          $display("ERROR event order: dequeue of flow 0x%08h queue %0d length %0d presented before its enqueue was accepted",
                   deq_flow, deq_queue, deq_len);
        end
    end

    // Dequeue taken
    if (deq_valid === 1'b1 && deq_ready === 1'b1 && waiting.exists(deq_packet)) begin
      if (waiting[deq_packet] == 1)
        waiting.delete(deq_packet);
      else
        waiting[deq_packet] = waiting[deq_packet] - 1;
    end

    // Enqueue taken, visible from the next cycle on
    if (enq_valid === 1'b1 && enq_ready === 1'b1) begin
      if (waiting.exists(enq_packet))
        waiting[enq_packet] = waiting[enq_packet] + 1;
      else
        waiting[enq_packet] = 1;
    end

  end

endmodule
