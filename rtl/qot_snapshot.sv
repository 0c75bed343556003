// ============================================================================
// qot_snapshot.sv : list snapshots, ring and telemetry stream
// ============================================================================

module qot_snapshot
  import qot_pkg::*;
#(
  parameter int LIST_DEPTH = 24,
  parameter int ROW_WORDS  = 1
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic                         crossing_valid,
  input  logic [QUEUE_W-1:0]           crossing_queue,
  input  list_entry_t [LIST_DEPTH-1:0] list,
  input  logic [STAMP_W-1:0]           stamp,
  input  logic                         tlm_ready,
  output logic                         tlm_valid,
  output logic                         tlm_last,
  output logic [WORD_W-1:0]            tlm_data,
  output logic                         snapshot_taken,
  output logic                         snapshot_dropped,
  output logic                         shadow_busy,
  output logic [3:0]                   slots_used
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int ADDRESS_W    = 8;
  localparam int WORD_COUNT_W = $clog2(LIST_DEPTH + 1);
  localparam int RING_DEPTH   = 256;
  localparam int SLOT_ROWS    = (LIST_DEPTH + ROW_WORDS) / ROW_WORDS;
  localparam int RING_ROWS    = RING_SLOTS * SLOT_ROWS;
  localparam int RING_W       = ROW_WORDS * WORD_W;

  localparam logic [ADDRESS_W-1:0]    LAST_ADDRESS = ADDRESS_W'(RING_ROWS - 1);
  localparam logic [WORD_COUNT_W-1:0] LAST_WORD    = WORD_COUNT_W'(LIST_DEPTH);
  localparam logic [WORD_COUNT_W-1:0] LAST_ROW     = WORD_COUNT_W'(SLOT_ROWS - 1);
  localparam bit                      HALF_ROW     = SLOT_ROWS * ROW_WORDS > LIST_DEPTH + 1;

  // Ten slots of SLOT_ROWS rows must fit the 256-row ring, which allows a
  // depth of 24 at one word a row and 32 at two. Outside that, outside 16 to
  // 32, or at another row width the count below is 0, and a replication of
  // count 0 outside a concatenation stops elaboration.
  localparam int   DEPTH_CHECK_COUNT = ((LIST_DEPTH >= 16) && (LIST_DEPTH <= 32) &&
                                        ((ROW_WORDS == 1) || (ROW_WORDS == 2)) &&
                                        (RING_ROWS <= RING_DEPTH)) ? 1 : 0;
  localparam logic DEPTH_CHECK       = {DEPTH_CHECK_COUNT{1'b1}};

  logic [2:0]                crossing_pending;
  logic [2:0][QUEUE_W-1:0]   crossing_pending_queue;
  logic                      crossing_load;
  logic                      crossing_clock;
  logic                      crossing;
  logic                      take;
  logic [WORD_COUNT_W-1:0]   list_count;

  entry_t [LIST_DEPTH:0]     shadow;
  logic [LIST_DEPTH:0]       shadow_load;
  logic [LIST_DEPTH:0]       shadow_clock;
  logic [59:0]               shadow_head;
  logic [WORD_COUNT_W-1:0]   write_word;
  logic                      header_cycle;
  logic [ADDRESS_W-1:0]      write_address;
  logic                      write_lap;
  logic                      write_pointer_load;
  logic                      write_pointer_clock;
  logic [RING_W-1:0]         ring_write_data;

  logic [ADDRESS_W-1:0]      read_address;
  logic                      read_lap;
  logic [WORD_COUNT_W-1:0]   read_word;
  logic                      words_waiting;
  logic                      room;
  logic                      read_issue;
  logic                      read_pending;
  logic                      read_pending_last;
  logic                      read_pointer_load;
  logic                      read_pointer_clock;
  logic                      slot_freed;
  logic                      fetch;
  logic                      row_end;

  logic                      ring_enable;
  logic [ADDRESS_W-1:0]      ring_address;
  logic [RING_W-1:0]         ring_read_data;
  logic [WORD_W-1:0]         ring_word;

  logic [1:0]                buffer_count;
  logic                      pop;
  logic [2:0][WORD_W:0]      buffer;
  logic [2:0]                buffer_load;
  logic [2:0]                buffer_clock;
  logic [WORD_W:0]           incoming;

  // ==========================================================================
  // Crossing to the list cycle
  // ==========================================================================
  always_ff @(posedge clk) begin
    crossing_pending <= {crossing_pending[1:0], crossing_valid};
    if (core_reset) begin
      crossing_pending <= '0;
    end
  end

  // The queue stages move only behind a crossing, because their one reader
  // is qualified by take
  assign crossing_load = crossing_valid | crossing_pending[0] | crossing_pending[1];

  qot_clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (crossing_load),
    .test_enable (scan_en),
    .gated_clk   (crossing_clock)
  );

  always_ff @(posedge crossing_clock) begin
    crossing_pending_queue <= {crossing_pending_queue[1:0], crossing_queue};
  end

  assign crossing         = crossing_pending[2];
  assign take             = crossing & ~shadow_busy & (slots_used < 4'(RING_SLOTS));
  assign snapshot_taken   = take;
  assign snapshot_dropped = crossing & ~take;

  // Valid entries
  always_comb begin
    list_count = '0;
    for (int position = 0; position < LIST_DEPTH; position++) begin
      list_count = list_count + WORD_COUNT_W'(list[position].valid);
    end
  end

  // ==========================================================================
  // Shadow
  // ==========================================================================
  // Position 0 holds the header, then each entry in turn, so the ring row is
  // always taken from the first ROW_WORDS positions. The shadow shifts by a
  // row only while it is busy, because the ring is written only then. The
  // last ROW_WORDS positions only load.
  for (genvar position = 0; position <= LIST_DEPTH; position++) begin : g_shadow
    entry_t taken;

    if (position == 0) begin : g_header
      assign taken = {6'b000000, 6'(list_count), 3'b000, crossing_pending_queue[2], stamp};
    end else begin : g_entry
      assign taken.valid = list[position-1].valid;
      assign taken.flow  = list[position-1].flow;
      assign taken.queue = list[position-1].queue;
      assign taken.count = list[position-1].count;
    end

    qot_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_load[position]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clock[position])
    );

    if (position + ROW_WORDS <= LIST_DEPTH) begin : g_shift
      assign shadow_load[position] = take | shadow_busy;

      always_ff @(posedge shadow_clock[position]) begin
        shadow[position] <= take ? taken : shadow[position+ROW_WORDS];
      end
    end else begin : g_tail
      assign shadow_load[position] = take;

      always_ff @(posedge shadow_clock[position]) begin
        shadow[position] <= taken;
      end
    end
  end

  // Busy window and row count
  always_ff @(posedge clk) begin
    if (take) begin
      shadow_busy <= 1'b1;
      write_word  <= '0;
    end else if (shadow_busy) begin
      write_word <= write_word + 1'b1;
      if (write_word == LAST_ROW) begin
        shadow_busy <= 1'b0;
      end
    end
    if (core_reset) begin
      shadow_busy <= 1'b0;
    end
  end

  // Even word: header with bit 63 set, entry words zero past the list
  assign shadow_head  = shadow[0];
  assign header_cycle = shadow_busy & (write_word == '0);

  assign ring_write_data[WORD_W-1:0] = {header_cycle, 4'b0000,
                                        shadow_head[58:0] & {59{header_cycle | shadow_head[59]}}};

  // Odd word: an entry, zero past the list. On a half last row the position
  // after the packet still holds an entry that was sent, so it is cut to zero.
  if (ROW_WORDS == 2) begin : g_odd_write
    entry_t odd_entry;
    logic   odd_kept;

    assign odd_entry = shadow[1];
    assign odd_kept  = odd_entry.valid & ~(HALF_ROW & (write_word == LAST_ROW));

    assign ring_write_data[2*WORD_W-1:WORD_W] = {5'b00000, odd_entry[58:0] & {59{odd_kept}}};
  end

  // Write pointer
  assign write_pointer_load = core_reset | shadow_busy;

  qot_clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (write_pointer_load),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (core_reset) begin
      write_address <= '0;
      write_lap     <= 1'b0;
    end else if (write_address == LAST_ADDRESS) begin
      write_address <= '0;
      write_lap     <= ~write_lap;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  // ==========================================================================
  // Ring reader
  // ==========================================================================
  // A read is issued only when its word will find space in the three-word
  // output buffer even if nothing is taken, so that tlm_ready does not reach
  // the ring's clock gate.
  assign words_waiting = (write_address != read_address) | (write_lap != read_lap);
  assign room          = (3'(buffer_count) + 3'(read_pending)) <= 3'd2;
  assign read_issue    = ~shadow_busy & words_waiting & room;
  assign slot_freed    = read_issue & (read_word == LAST_WORD);

  // Words of a row: the even word fetches the row, and the row ends with the
  // odd word or the last word of the packet
  if (ROW_WORDS == 2) begin : g_row_words
    assign fetch   = ~read_word[0];
    assign row_end = read_word[0] | (read_word == LAST_WORD);
  end else begin : g_row_word
    assign fetch   = 1'b1;
    assign row_end = 1'b1;
  end

  // Read pointer
  assign read_pointer_load = core_reset | read_issue;

  qot_clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (read_pointer_load),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock) begin
    if (core_reset) begin
      read_address <= '0;
      read_lap     <= 1'b0;
      read_word    <= '0;
    end else begin
      if (row_end) begin
        if (read_address == LAST_ADDRESS) begin
          read_address <= '0;
          read_lap     <= ~read_lap;
        end else begin
          read_address <= read_address + 1'b1;
        end
      end
      if (read_word == LAST_WORD) begin
        read_word <= '0;
      end else begin
        read_word <= read_word + 1'b1;
      end
    end
  end

  // Read in flight
  always_ff @(posedge clk) begin
    read_pending      <= read_issue;
    read_pending_last <= read_word == LAST_WORD;
    if (core_reset) begin
      read_pending <= 1'b0;
    end
  end

  // Slots in use
  always_ff @(posedge clk) begin
    if (take && !slot_freed) begin
      slots_used <= slots_used + 1'b1;
    end else if (slot_freed && !take) begin
      slots_used <= slots_used - 1'b1;
    end
    if (core_reset) begin
      slots_used <= '0;
    end
  end

  // ==========================================================================
  // Ring memory
  // ==========================================================================
  // Writes take the port first. A read fetches a whole row.
  assign ring_enable  = shadow_busy | read_issue & fetch;
  assign ring_address = shadow_busy ? write_address : read_address;

  qot_ring_ram #(
    .ROW_WORDS (ROW_WORDS)
  ) ring_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ring_enable),
    .write_enable (shadow_busy),
    .address      (ring_address),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data)
  );

  // ==========================================================================
  // Row buffer
  // ==========================================================================
  // The odd word of a row waits here from the cycle after the row is read,
  // and a read of the odd word takes it from here. The macro's read data
  // cannot stand in, because a ring write may come between the two words and
  // the macro reads out the written row.
  if (ROW_WORDS == 2) begin : g_row_buffer
    logic              read_pending_odd;
    logic              row_buffer_load;
    logic              row_buffer_clock;
    logic [WORD_W-1:0] row_buffer;

    always_ff @(posedge clk) begin
      read_pending_odd <= read_word[0];
    end

    assign row_buffer_load = read_pending & ~read_pending_odd;

    qot_clock_gate u_row_buffer_gate (
      .clk         (clk),
      .enable      (row_buffer_load),
      .test_enable (scan_en),
      .gated_clk   (row_buffer_clock)
    );

    always_ff @(posedge row_buffer_clock) begin
      row_buffer <= ring_read_data[2*WORD_W-1:WORD_W];
    end

    assign ring_word = read_pending_odd ? row_buffer : ring_read_data[WORD_W-1:0];
  end else begin : g_row_direct
    assign ring_word = ring_read_data;
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // Free places load the ring word, and a pop moves the others down.
  assign incoming = {read_pending_last, ring_word};
  assign pop      = tlm_valid & tlm_ready;

  for (genvar place = 0; place < 3; place++) begin : g_buffer
    assign buffer_load[place] = pop | (place >= buffer_count);

    qot_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load[place]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[place])
    );

    if (place < 2) begin : g_move
      always_ff @(posedge buffer_clock[place]) begin
        if (pop && (place + 1 < buffer_count))
          buffer[place] <= buffer[place+1];
        else
          buffer[place] <= incoming;
      end
    end else begin : g_top
      always_ff @(posedge buffer_clock[place]) begin
        buffer[place] <= incoming;
      end
    end
  end

  // Words held
  always_ff @(posedge clk) begin
    buffer_count <= buffer_count - 2'(pop) + 2'(read_pending);
    if (core_reset) begin
      buffer_count <= '0;
    end
  end

  assign tlm_valid = (buffer_count != 2'd0) & ~core_reset;
  assign tlm_last  = buffer[0][WORD_W];
  assign tlm_data  = buffer[0][WORD_W-1:0];

endmodule
