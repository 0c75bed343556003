// ============================================================================
// qot_tb_pkg.sv : reference model of the tracker for the testbench
// ============================================================================

`timescale 1ns/1ps

package qot_tb_pkg;

  import qot_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int MAX_DEPTH   = 24;
  localparam int MAX_WORDS   = MAX_DEPTH + 1;
  localparam int CANDIDATES  = 1024;
  localparam int NEVER       = -1000000000;

  // A register write reaches the core within this many cycles of its
  // handshake. The rise of bvalid places a clear exactly; thresholds and a
  // clear whose response a register reset withdrew keep the whole window.
  localparam int WRITE_SPAN  = 16;

  // Words the telemetry reader may have taken from the ring ahead of the port.
  // Only used to decide that a full ring is certainly still full.
  localparam int PREFETCH    = 12;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_PARAMS            = 12'h004;
  localparam logic [11:0] REG_CTRL              = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE        = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS        = 12'h010;
  localparam logic [11:0] REG_STATUS            = 12'h014;
  localparam logic [11:0] REG_COUNTER_CLEAR     = 12'h018;
  localparam logic [11:0] REG_ENQ_EVENTS        = 12'h020;
  localparam logic [11:0] REG_DEQ_EVENTS        = 12'h024;
  localparam logic [11:0] REG_COLLISIONS        = 12'h028;
  localparam logic [11:0] REG_COUNT_SATURATIONS = 12'h02C;
  localparam logic [11:0] REG_TOTAL_SATURATIONS = 12'h030;
  localparam logic [11:0] REG_SNAPSHOTS_TAKEN   = 12'h034;
  localparam logic [11:0] REG_SNAPSHOTS_DROPPED = 12'h038;
  localparam logic [11:0] REG_STAMP_LOW         = 12'h03C;
  localparam logic [11:0] REG_THRESHOLD         = 12'h100;
  localparam logic [11:0] REG_TOTAL             = 12'h200;
  localparam logic [11:0] REG_QUEUE_COLLISIONS  = 12'h300;

  localparam logic [31:0] ID_VALUE              = 32'h514F_5402;

  // ==========================================================================
  // Counters
  // ==========================================================================
  localparam int CNT_ENQ         = 0;
  localparam int CNT_DEQ         = 1;
  localparam int CNT_COLLISION   = 2;
  localparam int CNT_COUNT_SAT   = 3;
  localparam int CNT_TOTAL_SAT   = 4;
  localparam int CNT_TAKEN       = 5;
  localparam int CNT_DROPPED     = 6;
  localparam int CNT_QUEUE       = 7;
  localparam int COUNTERS        = CNT_QUEUE + QUEUES;

  // Sticky status bits
  localparam int STATUS_DROPPED   = 0;
  localparam int STATUS_TAKEN     = 1;
  localparam int STATUS_SATURATED = 2;
  localparam int STATUS_BITS      = 3;

  // Set cycles kept per status bit for reads of an earlier cycle
  localparam int STATUS_RECENT    = 64;

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef struct packed {
    int          cycle;
    logic        enq_valid;
    event_t      enq;
    logic [9:0]  enq_index;
    logic        deq_valid;
    event_t      deq;
    logic [9:0]  deq_index;
  } model_step_t;

  typedef enum int {
    OUTCOME_TAKEN,
    OUTCOME_DROPPED,
    OUTCOME_EITHER
  } outcome_e;

  // ==========================================================================
  // Error log
  // ==========================================================================
  int    error_count = 0;
  string first_error = "";
  int    now_cycle   = 0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", now_cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers, identical in every simulator
  // ==========================================================================
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random_word() % limit;
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Flow whose key {queue, flow} hashes to the given index
  function automatic logic [31:0] flow_for_index(logic [9:0] index, logic [4:0] queue,
                                                 logic [21:0] tag);
    logic [31:0] flow;
    flow       = {tag, 10'd0};
    flow[9:0]  = index ^ flow[19:10] ^ flow[29:20] ^ {3'b000, queue, flow[31:30]};
    return flow;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class qot_model;

    // Configuration as the core sees it
    int          depth;
    bit          refresh_enable;
    logic [23:0] threshold      [QUEUES];
    logic [23:0] threshold_old  [QUEUES];
    int          threshold_from [QUEUES];
    int          threshold_to   [QUEUES];

    // Tracking state
    entry_t      table_word [1024];
    list_entry_t list [MAX_DEPTH];
    int          list_n;
    logic [23:0] total [QUEUES];
    int          refresh_pointer;
    model_step_t steps [$];
    int          next_issue;

    // Counters and their clear
    longint      counter [COUNTERS];
    int          counter_clear_at;
    bit          clear_pending;
    int          clear_from;
    longint      clear_log   [COUNTERS][WRITE_SPAN];
    longint      clear_after [COUNTERS];
    int unsigned clear_feasible;
    bit          clear_placed;
    int unsigned clear_delay_seen;

    // Sticky status and its write-one-to-clear
    int          status_set_tag    [STATUS_BITS];
    int          status_clear_tag  [STATUS_BITS];
    int          status_clear_prev [STATUS_BITS];
    int          status_recent     [STATUS_BITS][STATUS_RECENT];
    int          status_written    [STATUS_BITS];
    int          status_aged       [STATUS_BITS];
    bit          w1c_pending;
    int          w1c_from;
    logic [2:0]  w1c_bits;
    int unsigned w1c_feasible;
    bit          w1c_placed;
    int unsigned w1c_delay_seen;

    // Saturation events by source, and the cycle of the last one
    int          saturations_seen [2];
    int          last_saturation;

    // Crossings in order, with their snapshot words
    int          cand_total;
    int          cand_head;
    int          cand_cycle     [CANDIDATES];
    outcome_e    cand_outcome   [CANDIDATES];
    bit          cand_resolved  [CANDIDATES];
    bit          cand_taken     [CANDIDATES];
    int          cand_delivered [CANDIDATES];
    int          cand_partial   [CANDIDATES];
    logic [63:0] cand_word      [CANDIDATES][MAX_WORDS];
    int          last_resolved_taken_cycle;
    int          taken_behind_head;
    int          crossings;

    // Telemetry stream
    bit          in_packet;
    int          packet_id;
    int          packet_word;
    int          delivered;
    int          packets_seen;
    int          words_seen;
    int          outcomes [3];
    int          settled_taken;
    int          settled_dropped;

    function new(int list_depth);
      depth                = list_depth;
      refresh_enable       = 1'b1;
      packets_seen         = 0;
      words_seen           = 0;
      outcomes             = '{0, 0, 0};
      settled_taken        = 0;
      settled_dropped      = 0;
      clear_delay_seen     = 0;
      w1c_delay_seen       = 0;
      saturations_seen     = '{0, 0};
      for (int q = 0; q < QUEUES; q++) begin
        threshold[q]      = 24'hFF_FFFF;
        threshold_old[q]  = 24'hFF_FFFF;
        threshold_from[q] = NEVER;
        threshold_to[q]   = NEVER;
      end
      wipe();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void wipe();
      for (int i = 0; i < 1024; i++)
        table_word[i] = '0;
      for (int i = 0; i < MAX_DEPTH; i++)
        list[i] = '0;
      list_n = 0;
      for (int q = 0; q < QUEUES; q++) begin
        total[q]          = '0;
        threshold_from[q] = NEVER;
        threshold_to[q]   = NEVER;
      end
      refresh_pointer  = 0;
      steps.delete();
      next_issue       = 0;
      for (int k = 0; k < COUNTERS; k++)
        counter[k] = 0;
      counter_clear_at = NEVER;
      clear_pending    = 1'b0;
      for (int b = 0; b < STATUS_BITS; b++) begin
        status_set_tag[b]    = NEVER;
        status_clear_tag[b]  = NEVER + 1;
        status_clear_prev[b] = NEVER + 1;
        status_written[b]    = 0;
        status_aged[b]       = NEVER;
      end
      last_saturation  = NEVER;
      w1c_pending      = 1'b0;
      cand_total       = 0;
      cand_head        = 0;
      last_resolved_taken_cycle = NEVER;
      taken_behind_head         = 0;
      crossings                 = 0;
      in_packet        = 1'b0;
      packet_id        = 0;
      packet_word      = 0;
      delivered        = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    function void count(int k, int tag, int amount = 1);
      // SATURATED follows the events, not the counters, so a counter clear
      // or a counter held at its top changes nothing here
      if (k == CNT_COUNT_SAT || k == CNT_TOTAL_SAT) begin
        status_set(STATUS_SATURATED, tag);
        saturations_seen[k == CNT_TOTAL_SAT] += amount;
        if (tag > last_saturation)
          last_saturation = tag;
      end
      if (clear_pending) begin
        if (tag < clear_from)
          return;
        if (tag < clear_from + WRITE_SPAN)
          clear_log[k][tag - clear_from] += amount;
        else
          clear_after[k] += amount;
      end else if (tag >= counter_clear_at) begin
        counter[k] += amount;
      end
    endfunction

    function longint counter_if_cleared(int k, int clear_cycle);
      longint value;
      value = clear_after[k];
      for (int i = clear_cycle - clear_from; i < WRITE_SPAN; i++)
        value += clear_log[k][i];
      return value;
    endfunction

    function longint counter_limit(int k);
      return (k >= CNT_QUEUE) ? 64'hFFFF : 64'hFFFF_FFFF;
    endfunction

    // Counter clear written at the end of cycle request
    function void counter_clear(int request);
      if (clear_pending) begin
        bench_error("bench: second counter clear before the first was resolved");
        return;
      end
      clear_pending  = 1'b1;
      clear_placed   = 1'b0;
      clear_from     = request + 1;
      clear_feasible = (32'd1 << WRITE_SPAN) - 1;
      for (int k = 0; k < COUNTERS; k++) begin
        clear_after[k] = 0;
        for (int i = 0; i < WRITE_SPAN; i++)
          clear_log[k][i] = 0;
      end
    endfunction

    // Value read from a counter; narrows the cycle of a pending clear
    function void counter_observed(int k, longint value, string name);
      int unsigned fit;
      if (!clear_pending) begin
        if (value != ((counter[k] > counter_limit(k)) ? counter_limit(k) : counter[k]))
          bench_error($sformatf("%s read 0x%0h, expected 0x%0h", name, value,
                                (counter[k] > counter_limit(k)) ? counter_limit(k) : counter[k]));
        return;
      end
      fit = 0;
      for (int i = 0; i < WRITE_SPAN; i++) begin
        longint expected;
        expected = counter_if_cleared(k, clear_from + i);
        if (expected > counter_limit(k))
          expected = counter_limit(k);
        if (expected == value)
          fit |= 32'd1 << i;
      end
      if ((clear_feasible & fit) == 0)
        bench_error($sformatf("%s read 0x%0h after a counter clear: no clear cycle in %0d..%0d gives it together with the counters read before (range 0x%0h..0x%0h)",
                              name, value, clear_from, clear_from + WRITE_SPAN - 1,
                              counter_if_cleared(k, clear_from + WRITE_SPAN - 1),
                              counter_if_cleared(k, clear_from)));
      else
        clear_feasible &= fit;
    endfunction

    // Takes the earliest clear cycle that fits every counter read
    function void counter_clear_resolve();
      int first;
      if (!clear_pending)
        return;
      if (!clear_placed && clear_delay_seen != 0) begin
        if ((clear_delay_seen & clear_feasible) == 0)
          bench_error($sformatf("counter clear without a response reached the core at none of the delays that responses placed (mask 0x%0h, reads allow 0x%0h)",
                                clear_delay_seen, clear_feasible));
        else
          clear_feasible &= clear_delay_seen;
      end
      first = -1;
      for (int i = WRITE_SPAN - 1; i >= 0; i--)
        if (clear_feasible[i])
          first = i;
      if (first < 0)
        first = 0;
      for (int k = 0; k < COUNTERS; k++)
        counter[k] = counter_if_cleared(k, clear_from + first);
      counter_clear_at = clear_from + first;
      clear_pending    = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Sticky status
    // ------------------------------------------------------------------------
    function void status_set(int b, int tag);
      bit known;
      int slot;
      if (tag > status_set_tag[b])
        status_set_tag[b] = tag;

      // Sets arrive a few cycles out of order, so duplicates sit near the end.
      // The ring drops the oldest set into status_aged, which keeps the latest.
      known = 1'b0;
      for (int i = 1; i <= 8 && i <= status_written[b]; i++)
        if (status_recent[b][(status_written[b] - i) % STATUS_RECENT] == tag)
          known = 1'b1;
      if (known)
        return;
      slot = status_written[b] % STATUS_RECENT;
      if (status_written[b] >= STATUS_RECENT && status_recent[b][slot] > status_aged[b])
        status_aged[b] = status_recent[b][slot];
      status_recent[b][slot] = tag;
      status_written[b]++;
    endfunction

    // A set of bit b in cycles low to high
    function bit status_set_between(int b, int low, int high);
      if (status_aged[b] >= low && status_aged[b] <= high)
        return 1'b1;
      for (int i = 0; i < status_written[b] && i < STATUS_RECENT; i++)
        if (status_recent[b][i] >= low && status_recent[b][i] <= high)
          return 1'b1;
      return 1'b0;
    endfunction

    // Last resolved clear of bit b that acted before cycle c
    function int status_clear_before(int b, int c);
      return (status_clear_tag[b] <= c - 1) ? status_clear_tag[b] : status_clear_prev[b];
    endfunction

    // Bit b as read in cycle c: 0, 1, or 2 while a clear or a crossing is
    // open. Sets up to cycle c - 1 must be known, later ones are ignored.
    function int status_at(int b, int c);
      int value;
      if (!(w1c_pending && w1c_bits[b])) begin
        value = status_set_between(b, status_clear_before(b, c), c - 1);
      end else begin
        value = -1;
        for (int i = 0; i < WRITE_SPAN; i++)
          if (w1c_feasible[i]) begin
            int clear_cycle;
            int candidate;
            clear_cycle = (w1c_from + i <= c - 1) ? w1c_from + i : status_clear_before(b, c);
            candidate   = status_set_between(b, clear_cycle, c - 1);
            if (value < 0)
              value = candidate;
            else if (candidate != value)
              value = 2;
          end
        if (value < 0)
          value = 2;
      end
      if (value == 0 && b != STATUS_SATURATED && crossing_open_before(c))
        value = 2;
      return value;
    endfunction

    // Value after cycle now: 0, 1, or 2 while the cycle of a pending
    // write-one-to-clear is still open. A clear that has not yet reached the
    // core leaves the bit as it was, including a set that comes after the
    // write but ahead of the clear.
    function int status_window_bit(int b, int now);
      int value;
      if (!(w1c_pending && w1c_bits[b]))
        return (status_set_tag[b] >= status_clear_tag[b]) ? 1 : 0;
      value = -1;
      for (int i = 0; i < WRITE_SPAN; i++)
        if (w1c_feasible[i]) begin
          int candidate;
          if (w1c_from + i > now)
            candidate = (status_set_tag[b] >= status_clear_tag[b]) ? 1 : 0;
          else
            candidate = (status_set_tag[b] >= w1c_from + i) ? 1 : 0;
          if (value < 0)
            value = candidate;
          else if (candidate != value)
            value = 2;
        end
      return (value < 0) ? 2 : value;
    endfunction

    // As above, and open while an undecided crossing may still set the bit
    function int status_bit(int b, int now);
      int value;
      value = status_window_bit(b, now);
      if (value == 0 && b != STATUS_SATURATED && crossing_open())
        value = 2;
      return value;
    endfunction

    function bit crossing_open();
      for (int c = cand_head; c < cand_total; c++)
        if (!cand_resolved[c % CANDIDATES] && cand_outcome[c % CANDIDATES] == OUTCOME_EITHER)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit crossing_open_before(int cycle);
      for (int c = cand_head; c < cand_total; c++)
        if (!cand_resolved[c % CANDIDATES] && cand_outcome[c % CANDIDATES] == OUTCOME_EITHER &&
            cand_cycle[c % CANDIDATES] <= cycle - 1)
          return 1'b1;
      return 1'b0;
    endfunction

    function void status_clear(int request, logic [2:0] bits, int now);
      status_clear_settle(now);
      if (w1c_pending) begin
        bench_error("bench: second status clear before the first was resolved");
        return;
      end
      if (bits == 3'b000)
        return;
      w1c_pending  = 1'b1;
      w1c_placed   = 1'b0;
      w1c_from     = request + 1;
      w1c_bits     = bits;
      w1c_feasible = (32'd1 << WRITE_SPAN) - 1;
    endfunction

    // The write of cycle request was performed at the edge that begins cycle
    // at, where its bvalid rose; a clear that it carries acts in that cycle
    function void write_performed(int request, int at);
      int delay;
      delay = at - request - 1;
      if (w1c_pending && !w1c_placed && w1c_from == request + 1) begin
        if (delay < 0 || delay >= WRITE_SPAN || !w1c_feasible[delay])
          bench_error($sformatf("IRQ_STATUS write of cycle %0d answered from cycle %0d, outside the clear cycles that fit the reads (mask 0x%0h)",
                                request, at, w1c_feasible));
        else begin
          w1c_feasible    = 32'd1 << delay;
          w1c_placed      = 1'b1;
          w1c_delay_seen |= 32'd1 << delay;
        end
      end
      if (clear_pending && !clear_placed && clear_from == request + 1) begin
        if (delay < 0 || delay >= WRITE_SPAN || !clear_feasible[delay])
          bench_error($sformatf("COUNTER_CLEAR write of cycle %0d answered from cycle %0d, outside the clear cycles that fit the reads (mask 0x%0h)",
                                request, at, clear_feasible));
        else begin
          clear_feasible    = 32'd1 << delay;
          clear_placed      = 1'b1;
          clear_delay_seen |= 32'd1 << delay;
        end
      end
    endfunction

    // Value read in cycle sample, compared once every set up to it is known
    function void status_observed(logic [2:0] value, int sample);
      int unsigned fit;
      if (!w1c_pending) begin
        logic [2:0] expected;
        bit         wrong;
        wrong = 1'b0;
        for (int b = 0; b < STATUS_BITS; b++) begin
          int bit_value;
          bit_value   = status_at(b, sample);
          expected[b] = bit_value == 1;
          if (bit_value != 2 && value[b] != bit_value)
            wrong = 1'b1;
        end
        if (wrong)
          bench_error($sformatf("IRQ_STATUS read 0x%0h in cycle %0d, expected 0x%0h", value, sample,
                                expected));
        return;
      end
      fit = 0;
      for (int i = 0; i < WRITE_SPAN; i++) begin
        bit ok;
        ok = 1'b1;
        for (int b = 0; b < STATUS_BITS; b++) begin
          bit expected;
          int clear_cycle;
          clear_cycle = status_clear_before(b, sample);
          if (w1c_bits[b] && w1c_from + i <= sample - 1)
            clear_cycle = w1c_from + i;
          expected = status_set_between(b, clear_cycle, sample - 1);
          if (expected != value[b] &&
              !(!expected && b != STATUS_SATURATED && crossing_open_before(sample)))
            ok = 1'b0;
        end
        if (ok)
          fit |= 32'd1 << i;
      end
      if ((fit & w1c_feasible) == 0)
        bench_error($sformatf("IRQ_STATUS read 0x%0h in cycle %0d after a clear: no clear cycle in %0d..%0d gives it (last sets at %0d, %0d and %0d, clear cycles mask 0x%0h)",
                              value, sample, w1c_from, w1c_from + WRITE_SPAN - 1,
                              status_set_tag[0], status_set_tag[1], status_set_tag[2], w1c_feasible));
      else
        w1c_feasible &= fit;
      status_clear_resolve();
    endfunction

    function void status_clear_resolve();
      int first;
      if (!w1c_placed && w1c_delay_seen != 0) begin
        if ((w1c_delay_seen & w1c_feasible) == 0)
          bench_error($sformatf("status clear without a response reached the core at none of the delays that responses placed (mask 0x%0h, reads allow 0x%0h)",
                                w1c_delay_seen, w1c_feasible));
        else
          w1c_feasible &= w1c_delay_seen;
      end
      first = -1;
      for (int i = WRITE_SPAN - 1; i >= 0; i--)
        if (w1c_feasible[i])
          first = i;
      if (first < 0)
        first = 0;
      for (int b = 0; b < STATUS_BITS; b++)
        if (w1c_bits[b]) begin
          status_clear_prev[b] = status_clear_tag[b];
          status_clear_tag[b]  = w1c_from + first;
        end
      w1c_pending = 1'b0;
    endfunction

    // A clear whose window holds no set needs no read to resolve
    function void status_clear_settle(int now);
      if (!w1c_pending || now < w1c_from + WRITE_SPAN + 8)
        return;
      for (int b = 0; b < STATUS_BITS; b++)
        if (w1c_bits[b] && status_window_bit(b, now) == 2)
          return;
      status_clear_resolve();
    endfunction

    // ------------------------------------------------------------------------
    // Thresholds
    // ------------------------------------------------------------------------
    function void threshold_write(int q, logic [23:0] value, int request);
      threshold_old[q]  = threshold[q];
      threshold[q]      = value;
      threshold_from[q] = request + 1;
      threshold_to[q]   = request + WRITE_SPAN;
    endfunction

    function bit crosses(int q, logic [23:0] total_old, logic [23:0] total_new, int s);
      bit with_new;
      bit with_old;
      with_new = (total_old < threshold[q]) && (total_new >= threshold[q]);
      with_old = (total_old < threshold_old[q]) && (total_new >= threshold_old[q]);
      if (s > threshold_to[q])
        return with_new;
      if (s < threshold_from[q])
        return with_old;
      if (with_new != with_old)
        bench_error($sformatf("bench: enqueue on queue %0d issued while THRESHOLD[%0d] changes", q, q));
      return with_new;
    endfunction

    // ------------------------------------------------------------------------
    // Acceptance and issue schedule
    // ------------------------------------------------------------------------
    function int accept(int a, bit enq_valid, event_t enq, bit deq_valid, event_t deq);
      model_step_t step;
      int          issue;
      step           = '0;
      step.enq_valid = enq_valid;
      step.enq       = enq;
      step.enq_index = table_index(enq.flow, enq.queue);
      step.deq_valid = deq_valid;
      step.deq       = deq;
      step.deq_index = table_index(deq.flow, deq.queue);
      if (enq_valid)
        count(CNT_ENQ, a + 1);
      if (deq_valid)
        count(CNT_DEQ, a + 1);
      issue = (a + 3 > next_issue) ? a + 3 : next_issue;
      if (enq_valid && deq_valid && step.enq_index[2:0] == step.deq_index[2:0] &&
          step.enq_index != step.deq_index) begin
        model_step_t second;
        second           = step;
        step.deq_valid   = 1'b0;
        second.enq_valid = 1'b0;
        step.cycle       = issue;
        second.cycle     = issue + 1;
        steps.push_back(step);
        steps.push_back(second);
        next_issue = issue + 2;
      end else begin
        step.cycle = issue;
        steps.push_back(step);
        next_issue = issue + 1;
      end
      return issue;
    endfunction

    function bit idle(int now);
      return steps.size() == 0 && next_issue + 6 < now;
    endfunction

    // ------------------------------------------------------------------------
    // Table operations
    // ------------------------------------------------------------------------
    function void apply_enqueue(ref entry_t entry, input event_t e, input int s);
      if (!entry.valid) begin
        entry.valid = 1'b1;
        entry.flow  = e.flow;
        entry.queue = e.queue;
        entry.count = COUNT_W'(e.len);
      end else if (entry.flow == e.flow && entry.queue == e.queue) begin
        if (int'(entry.count) + int'(e.len) > (1 << COUNT_W) - 1) begin
          entry.count = '1;
          count(CNT_COUNT_SAT, s + 3);
        end else begin
          entry.count = entry.count + COUNT_W'(e.len);
        end
      end else begin
        count(CNT_COLLISION, s + 3);
        count(CNT_QUEUE + e.queue, s + 3);
      end
    endfunction

    function void apply_dequeue(ref entry_t entry, input event_t e, input int s);
      if (entry.valid && entry.flow == e.flow && entry.queue == e.queue) begin
        if (int'(e.len) > int'(entry.count)) begin
          entry.count = '0;
          count(CNT_COUNT_SAT, s + 3);
        end else begin
          entry.count = entry.count - COUNT_W'(e.len);
        end
        if (entry.count == 0)
          entry = '0;
      end else begin
        count(CNT_COLLISION, s + 3);
        count(CNT_QUEUE + e.queue, s + 3);
      end
    endfunction

    // ------------------------------------------------------------------------
    // List update of one step
    // ------------------------------------------------------------------------
    function void list_update(int results, logic [9:0] index [2], entry_t word [2]);
      list_entry_t work [MAX_DEPTH + 2];
      int          m;
      m = 0;
      for (int i = 0; i < list_n; i++) begin
        bit hit;
        hit = 1'b0;
        for (int r = 0; r < results; r++)
          if (list[i].index == index[r])
            hit = 1'b1;
        if (!hit) begin
          work[m] = list[i];
          m++;
        end
      end
      for (int r = 0; r < results; r++)
        if (word[r].valid) begin
          work[m]       = '0;
          work[m].valid = 1'b1;
          work[m].index = index[r];
          work[m].flow  = word[r].flow;
          work[m].queue = word[r].queue;
          work[m].count = word[r].count;
          m++;
        end
      for (int i = 1; i < m; i++) begin
        list_entry_t item;
        int          j;
        item = work[i];
        j    = i - 1;
        while (j >= 0 && (work[j].count < item.count ||
                          (work[j].count == item.count && work[j].index > item.index))) begin
          work[j + 1] = work[j];
          j--;
        end
        work[j + 1] = item;
      end
      list_n = (m < depth) ? m : depth;
      for (int i = 0; i < MAX_DEPTH; i++)
        list[i] = (i < list_n) ? work[i] : '0;
    endfunction

    // ------------------------------------------------------------------------
    // One issue step in operational cycle s
    // ------------------------------------------------------------------------
    function void run_step(int s);
      model_step_t step;
      bit          have;
      int          results;
      logic [9:0]  index [2];
      entry_t      word [2];
      bit          crossing;
      logic [4:0]  crossing_queue;

      step = '0;
      have = 1'b0;
      if (steps.size() > 0 && steps[0].cycle < s)
        bench_error($sformatf("bench: step for cycle %0d was skipped", steps[0].cycle));
      if (steps.size() > 0 && steps[0].cycle == s) begin
        step = steps.pop_front();
        have = 1'b1;
      end
      results         = 0;
      crossing        = 1'b0;
      crossing_queue  = '0;

      // Totals, enqueue first
      if (have && step.enq_valid) begin
        logic [4:0]  q;
        logic [23:0] total_old;
        int          sum;
        q      = step.enq.queue;
        total_old = total[q];
        sum    = int'(total_old) + int'(step.enq.len);
        if (sum > 24'hFF_FFFF) begin
          sum = 24'hFF_FFFF;
          count(CNT_TOTAL_SAT, s + 1);
        end
        total[q] = 24'(sum);
        if (crosses(q, total_old, total[q], s)) begin
          crossing       = 1'b1;
          crossing_queue = q;
        end
      end
      if (have && step.deq_valid) begin
        logic [4:0] q;
        q = step.deq.queue;
        if (int'(step.deq.len) > int'(total[q])) begin
          total[q] = '0;
          count(CNT_TOTAL_SAT, s + 1);
        end else begin
          total[q] = total[q] - 24'(step.deq.len);
        end
      end

      // Table
      if (have && step.enq_valid && step.deq_valid && step.enq_index == step.deq_index) begin
        entry_t entry;
        entry = table_word[step.enq_index];
        apply_enqueue(entry, step.enq, s);
        apply_dequeue(entry, step.deq, s);
        table_word[step.enq_index] = entry;
        index[results] = step.enq_index;
        word[results]  = entry;
        results++;
      end else begin
        if (have && step.enq_valid) begin
          entry_t entry;
          entry = table_word[step.enq_index];
          apply_enqueue(entry, step.enq, s);
          table_word[step.enq_index] = entry;
          index[results] = step.enq_index;
          word[results]  = entry;
          results++;
        end
        if (have && step.deq_valid) begin
          entry_t entry;
          entry = table_word[step.deq_index];
          apply_dequeue(entry, step.deq, s);
          table_word[step.deq_index] = entry;
          index[results] = step.deq_index;
          word[results]  = entry;
          results++;
        end
      end

      // Refresh in the dequeue lane
      if (refresh_enable && !(have && step.deq_valid) &&
          (!(have && step.enq_valid) || step.enq_index[2:0] != 3'(refresh_pointer))) begin
        index[results] = 10'(refresh_pointer);
        word[results]  = table_word[refresh_pointer];
        results++;
        refresh_pointer = (refresh_pointer + 1) % 1024;
      end

      list_update(results, index, word);

      if (crossing)
        decide(s + 4, crossing_queue);
    endfunction

    // ------------------------------------------------------------------------
    // Snapshot decision in list cycle t
    // ------------------------------------------------------------------------
    // Ring slots are bounded from the stream: a slot is surely free once its
    // last word left the port, and surely in use while more than PREFETCH of
    // its words are still to be sent. A crossing that falls between the
    // bounds, or behind an open one, is settled by the packets that follow.
    function void decide(int t, logic [4:0] q);
      int id;
      bit surely_busy;
      bit maybe_busy;
      int possible;
      int definite;
      int partial;

      crossings++;
      if (cand_total - cand_head >= CANDIDATES) begin
        bench_error("bench: too many snapshots waiting");
        return;
      end

      surely_busy = (t - last_resolved_taken_cycle) <= depth + 1;
      maybe_busy  = 1'b0;
      possible    = taken_behind_head;
      definite    = taken_behind_head;
      for (int c = cand_head; c < cand_total; c++) begin
        int k;
        k = c % CANDIDATES;
        if (cand_outcome[k] == OUTCOME_TAKEN || (cand_resolved[k] && cand_taken[k])) begin
          definite++;
          possible++;
          if (t - cand_cycle[k] <= depth + 1)
            surely_busy = 1'b1;
        end else if (!cand_resolved[k] && cand_outcome[k] == OUTCOME_EITHER) begin
          possible++;
          if (t - cand_cycle[k] <= depth + 1)
            maybe_busy = 1'b1;
        end
      end
      partial = (in_packet && packet_word >= depth + 1 - PREFETCH) ? 1 : 0;

      id = cand_total % CANDIDATES;
      cand_total++;
      cand_cycle[id]     = t;
      cand_resolved[id]  = 1'b0;
      cand_taken[id]     = 1'b0;
      cand_delivered[id] = delivered;
      cand_partial[id]   = partial;
      if (surely_busy || definite - delivered - partial >= RING_SLOTS)
        cand_outcome[id] = OUTCOME_DROPPED;
      else if (!maybe_busy && possible - delivered < RING_SLOTS)
        cand_outcome[id] = OUTCOME_TAKEN;
      else
        cand_outcome[id] = OUTCOME_EITHER;
      outcomes[cand_outcome[id]]++;

      cand_word[id][0] = {1'b1, 10'd0, 5'(list_n), 3'd0, q, 40'(t)};
      for (int i = 0; i < MAX_DEPTH; i++)
        cand_word[id][i + 1] = (i < list_n) ?
                               {5'd0, list[i].flow, list[i].queue, list[i].count} : 64'd0;

      if (cand_outcome[id] == OUTCOME_TAKEN) begin
        count(CNT_TAKEN, t);
        status_set(STATUS_TAKEN, t);
      end else if (cand_outcome[id] == OUTCOME_DROPPED) begin
        cand_resolved[id] = 1'b1;
        count(CNT_DROPPED, t);
        status_set(STATUS_DROPPED, t);
      end
      retire_head();
    endfunction

    // Settles an open crossing once every earlier one is settled
    function void resolve_either(int k, bit taken);
      int in_use;
      int t;
      t      = cand_cycle[k];
      in_use = taken_behind_head - cand_delivered[k];
      if (taken) begin
        if (t - last_resolved_taken_cycle <= depth + 1)
          bench_error($sformatf("snapshot at %0d taken %0d cycles after the one at %0d, while the shadow was busy",
                                t, t - last_resolved_taken_cycle, last_resolved_taken_cycle));
        if (in_use - cand_partial[k] >= RING_SLOTS)
          bench_error($sformatf("snapshot at %0d taken while %0d ring slots were in use", t, in_use));
        count(CNT_TAKEN, t);
        status_set(STATUS_TAKEN, t);
        settled_taken++;
      end else begin
        settled_dropped++;
        if (t - last_resolved_taken_cycle > depth + 1 && in_use < RING_SLOTS)
          bench_error($sformatf("snapshot at %0d dropped with the shadow free and %0d ring slots in use",
                                t, in_use));
        count(CNT_DROPPED, t);
        status_set(STATUS_DROPPED, t);
      end
      cand_resolved[k] = 1'b1;
      cand_taken[k]    = taken;
    endfunction

    function void retire_head();
      while (cand_head < cand_total && cand_resolved[cand_head % CANDIDATES]) begin
        if (cand_taken[cand_head % CANDIDATES])
          taken_behind_head++;
        cand_head++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Telemetry word taken at the port
    // ------------------------------------------------------------------------
    function void telemetry_word(logic [63:0] data, bit last);
      words_seen++;
      if (!in_packet) begin
        int found;
        int first_open;
        found = -1;
        if (!data[63]) begin
          bench_error($sformatf("telemetry word 0x%016h outside a packet has no header bit", data));
          return;
        end
        first_open = -1;
        for (int c = cand_head; c < cand_total; c++) begin
          int k;
          k = c % CANDIDATES;
          if (cand_resolved[k])
            continue;
          if (first_open < 0)
            first_open = k;
          if (40'(cand_cycle[k]) == data[39:0]) begin
            found = k;
            break;
          end
          if (cand_outcome[k] == OUTCOME_TAKEN)
            break;
        end

        // An unknown header is compared as the packet that was due
        if (found < 0) begin
          if (first_open < 0) begin
            bench_error($sformatf("telemetry header 0x%016h with no snapshot due", data));
            return;
          end
          bench_error($sformatf("telemetry header 0x%016h, expected 0x%016h",
                                data, cand_word[first_open][0]));
          found = first_open;
        end else if (data != cand_word[found][0]) begin
          bench_error($sformatf("telemetry header 0x%016h, expected 0x%016h", data, cand_word[found][0]));
        end
        for (int c = cand_head; c < cand_total; c++) begin
          int k;
          k = c % CANDIDATES;
          if (k == found)
            break;
          if (!cand_resolved[k])
            resolve_either(k, 1'b0);
        end
        if (cand_outcome[found] == OUTCOME_EITHER)
          resolve_either(found, 1'b1);
        cand_resolved[found]      = 1'b1;
        cand_taken[found]         = 1'b1;
        last_resolved_taken_cycle = cand_cycle[found];
        retire_head();
        if (last)
          bench_error("tlm_last set on a header");
        in_packet   = 1'b1;
        packet_id   = found;
        packet_word = 1;
        packets_seen++;
        return;
      end
      if (data != cand_word[packet_id][packet_word])
        bench_error($sformatf("telemetry word %0d of the packet stamped %0d is 0x%016h, expected 0x%016h",
                              packet_word, cand_cycle[packet_id], data, cand_word[packet_id][packet_word]));
      if (last != (packet_word == depth))
        bench_error($sformatf("tlm_last is %0b on word %0d of a packet", last, packet_word));
      packet_word++;
      if (packet_word > depth) begin
        in_packet   = 1'b0;
        packet_word = 0;
        delivered++;
      end
    endfunction

    // Every crossing is settled once the stream has drained
    function void telemetry_drained();
      if (in_packet)
        bench_error($sformatf("telemetry packet stamped %0d stopped after %0d words",
                              cand_cycle[packet_id], packet_word));
      for (int c = cand_head; c < cand_total; c++) begin
        int k;
        k = c % CANDIDATES;
        if (cand_resolved[k])
          continue;
        if (cand_outcome[k] == OUTCOME_TAKEN)
          bench_error($sformatf("snapshot stamped %0d (header 0x%016h) never sent",
                                cand_cycle[k], cand_word[k][0]));
        else
          resolve_either(k, 1'b0);
        cand_resolved[k] = 1'b1;
      end
      retire_head();
    endfunction

    function bit snapshots_owed();
      for (int c = cand_head; c < cand_total; c++)
        if (!cand_resolved[c % CANDIDATES] && cand_outcome[c % CANDIDATES] == OUTCOME_TAKEN)
          return 1'b1;
      return in_packet;
    endfunction

    // ------------------------------------------------------------------------
    // Shadow over a span of cycles: 1 busy throughout, 0 idle throughout, 2 open
    // ------------------------------------------------------------------------
    function int shadow_busy_over(int from, int to);
      bit covered;
      bit touched;
      covered = 1'b0;
      touched = 1'b0;
      for (int c = cand_total - 1; c >= 0 && c >= cand_total - 32; c--) begin
        int k;
        bit taken;
        bit open;
        k     = c % CANDIDATES;
        taken = cand_outcome[k] == OUTCOME_TAKEN || (cand_resolved[k] && cand_taken[k]);
        open  = !cand_resolved[k] && cand_outcome[k] == OUTCOME_EITHER;
        if (!(taken || open))
          continue;
        if (taken && from >= cand_cycle[k] + 1 && to <= cand_cycle[k] + depth + 1)
          covered = 1'b1;
        if (to >= cand_cycle[k] + 1 && from <= cand_cycle[k] + depth + 1)
          touched = 1'b1;
      end
      if (covered)
        return 1;
      return touched ? 2 : 0;
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the tests
    // ------------------------------------------------------------------------
    function bit list_holds(logic [9:0] index);
      for (int i = 0; i < list_n; i++)
        if (list[i].index == index)
          return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
