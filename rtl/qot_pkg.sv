// ============================================================================
// qot_pkg.sv : widths and records shared by the tracker units
// ============================================================================

package qot_pkg;

  // ------------------------------------------------------------------------
  // Widths
  // ------------------------------------------------------------------------
  localparam int FLOW_W   = 32;
  localparam int QUEUE_W  = 5;
  localparam int LEN_W    = 14;
  localparam int COUNT_W  = 22;
  localparam int TOTAL_W  = 24;
  localparam int INDEX_W  = 10;
  localparam int ROW_W    = 7;
  localparam int BANK_W   = 3;
  localparam int BANKS    = 8;
  localparam int QUEUES   = 32;
  localparam int STAMP_W  = 40;
  localparam int WORD_W   = 64;
  localparam int RING_SLOTS = 10;

  // ------------------------------------------------------------------------
  // Port event
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [FLOW_W-1:0]  flow;
    logic [QUEUE_W-1:0] queue;
    logic [LEN_W-1:0]   len;
  } event_t;

  // ------------------------------------------------------------------------
  // Table entry, bits [59:0] of a table word
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic               valid;
    logic [FLOW_W-1:0]  flow;
    logic [QUEUE_W-1:0] queue;
    logic [COUNT_W-1:0] count;
  } entry_t;

  // ------------------------------------------------------------------------
  // Bank request, held in the issue cycle
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic               enq_valid;
    logic               deq_valid;
    logic               refresh;
    logic [ROW_W-1:0]   row;
    event_t             enq;
    event_t             deq;
  } bank_request_t;

  // ------------------------------------------------------------------------
  // Bank result, two cycles after issue
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic               enq_valid;
    logic               deq_valid;
    logic               refresh;
    logic [ROW_W-1:0]   row;
    entry_t             entry;
    logic [QUEUE_W-1:0] enq_queue;
    logic               enq_collision;
    logic               enq_saturation;
    logic [QUEUE_W-1:0] deq_queue;
    logic               deq_collision;
    logic               deq_saturation;
  } bank_result_t;

  // ------------------------------------------------------------------------
  // Result lane, three cycles after issue
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic               event_valid;
    logic [QUEUE_W-1:0] event_queue;
    logic               collision;
    logic               saturation;
    logic               list_valid;
    logic [INDEX_W-1:0] index;
    entry_t             entry;
  } lane_result_t;

  // ------------------------------------------------------------------------
  // List entry
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic               valid;
    logic [INDEX_W-1:0] index;
    logic [FLOW_W-1:0]  flow;
    logic [QUEUE_W-1:0] queue;
    logic [COUNT_W-1:0] count;
  } list_entry_t;

  // ------------------------------------------------------------------------
  // Issued step, as seen by the per-queue totals
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic               enq_valid;
    logic [QUEUE_W-1:0] enq_queue;
    logic [LEN_W-1:0]   enq_len;
    logic               deq_valid;
    logic [QUEUE_W-1:0] deq_queue;
    logic [LEN_W-1:0]   deq_len;
  } step_t;

  // ------------------------------------------------------------------------
  // Hash of {queue, flow} to a table index
  // ------------------------------------------------------------------------
  function automatic logic [INDEX_W-1:0] table_index(input logic [FLOW_W-1:0] flow,
                                                     input logic [QUEUE_W-1:0] queue);
    logic [36:0] key;
    key = {queue, flow};
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ {3'b000, key[36:30]};
  endfunction

endpackage
