// ============================================================================
// qot_ingress.sv : event port register and table index hash
// ============================================================================

module qot_ingress
  import qot_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               port_valid,
  input  logic [FLOW_W-1:0]  port_flow,
  input  logic [QUEUE_W-1:0] port_queue,
  input  logic [LEN_W-1:0]   port_len,
  input  logic               accept_ready,
  output logic               event_valid,
  output event_t             event_data,
  output logic [INDEX_W-1:0] event_index
);

  logic accept;
  logic event_clk;

  assign accept = port_valid & accept_ready;

  // Port register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= accept;
    end
  end

  qot_clock_gate event_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data.flow  <= port_flow;
    event_data.queue <= port_queue;
    event_data.len   <= port_len;
  end

  // Table index
  assign event_index = table_index(event_data.flow, event_data.queue);

endmodule
