// ============================================================================
// qot32_tb_pkg.sv : expected behaviour of qot32 for its testbench
// ============================================================================

`timescale 1ns/1ps

package qot32_tb_pkg;

  // ==========================================================================
  // Derivative
  // ==========================================================================
  localparam int          DEPTH        = 32;
  localparam int          WORDS        = DEPTH + 1;
  localparam int          SLOT_ROWS    = 17;
  localparam int          SLOTS        = 10;
  localparam logic [31:0] ID_QOT32     = 32'h5133_3201;
  localparam logic [31:0] PARAMS_QOT32 = 32'h0008_0A20;

  // Telemetry words that the reader may hold ahead of the port. The
  // specification leaves this open, and it only serves to call a full ring
  // certain.
  localparam int          READ_AHEAD   = 16;

  localparam int          QUEUE_COUNT  = 32;
  localparam int          TABLE_SIZE   = 1024;
  localparam int          CLEAR_CYCLES = 128;
  localparam int          FAR_PAST     = -1000000000;

  // Full scale
  localparam int          COUNT_FULL   = 22'h3F_FFFF;
  localparam int          TOTAL_FULL   = 24'hFF_FFFF;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_PARAMS            = 12'h004;
  localparam logic [11:0] ADDR_CTRL              = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_STATUS            = 12'h014;
  localparam logic [11:0] ADDR_COUNTER_CLEAR     = 12'h018;
  localparam logic [11:0] ADDR_ENQ_EVENTS        = 12'h020;
  localparam logic [11:0] ADDR_DEQ_EVENTS        = 12'h024;
  localparam logic [11:0] ADDR_COLLISIONS        = 12'h028;
  localparam logic [11:0] ADDR_COUNT_SATURATIONS = 12'h02C;
  localparam logic [11:0] ADDR_TOTAL_SATURATIONS = 12'h030;
  localparam logic [11:0] ADDR_SNAPSHOTS_TAKEN   = 12'h034;
  localparam logic [11:0] ADDR_SNAPSHOTS_DROPPED = 12'h038;
  localparam logic [11:0] ADDR_STAMP_LOW         = 12'h03C;
  localparam logic [11:0] ADDR_THRESHOLD         = 12'h100;
  localparam logic [11:0] ADDR_TOTAL             = 12'h200;
  localparam logic [11:0] ADDR_QUEUE_COLLISIONS  = 12'h300;

  function automatic logic [11:0] threshold_addr(int q);
    return ADDR_THRESHOLD + 12'(4 * q);
  endfunction

  function automatic logic [11:0] total_addr(int q);
    return ADDR_TOTAL + 12'(4 * q);
  endfunction

  function automatic logic [11:0] queue_collisions_addr(int q);
    return ADDR_QUEUE_COLLISIONS + 12'(4 * q);
  endfunction

  // Counters in the order of the map, then the per-queue collisions
  localparam int ENQ_EVENTS        = 0;
  localparam int DEQ_EVENTS        = 1;
  localparam int COLLISIONS        = 2;
  localparam int COUNT_SATURATIONS = 3;
  localparam int TOTAL_SATURATIONS = 4;
  localparam int SNAPSHOTS_TAKEN   = 5;
  localparam int SNAPSHOTS_DROPPED = 6;
  localparam int QUEUE_BASE        = 7;
  localparam int COUNTER_COUNT     = QUEUE_BASE + QUEUE_COUNT;

  // IRQ_STATUS bits
  localparam int DROPPED   = 0;
  localparam int TAKEN     = 1;
  localparam int SATURATED = 2;

  // Register name for messages and case files
  function automatic string register_name(logic [11:0] addr);
    string names [16] = '{"ID", "PARAMS", "CTRL", "IRQ_ENABLE", "IRQ_STATUS", "STATUS",
                          "COUNTER_CLEAR", "0x01C", "ENQ_EVENTS", "DEQ_EVENTS", "COLLISIONS",
                          "COUNT_SATURATIONS", "TOTAL_SATURATIONS", "SNAPSHOTS_TAKEN",
                          "SNAPSHOTS_DROPPED", "STAMP_LOW"};
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word < 12'h040)
      return names[word[5:2]];
    if (word[11:8] == 4'h1 && word[7] == 1'b0)
      return $sformatf("THRESHOLD[%0d]", word[6:2]);
    if (word[11:8] == 4'h2 && word[7] == 1'b0)
      return $sformatf("TOTAL[%0d]", word[6:2]);
    if (word[11:8] == 4'h3 && word[7] == 1'b0)
      return $sformatf("QUEUE_COLLISIONS[%0d]", word[6:2]);
    return $sformatf("0x%03h", word);
  endfunction

  function automatic bit register_by_name(string name, output logic [11:0] addr);
    int open;
    int q;
    for (int a = 0; a < 12'h040; a += 4)
      if (register_name(12'(a)) == name && name[0] != "0") begin
        addr = 12'(a);
        return 1'b1;
      end
    open = -1;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "[")
        open = i;
    if (open < 1 || name[name.len() - 1] != "]")
      return 1'b0;
    q = name.substr(open + 1, name.len() - 2).atoi();
    if (q < 0 || q >= QUEUE_COUNT)
      return 1'b0;
    case (name.substr(0, open - 1))
      "THRESHOLD":        addr = threshold_addr(q);
      "TOTAL":            addr = total_addr(q);
      "QUEUE_COLLISIONS": addr = queue_collisions_addr(q);
      default:            return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // ==========================================================================
  // Events, hash and words
  // ==========================================================================
  typedef struct packed {
    logic [31:0] flow;
    logic [4:0]  queue;
    logic [13:0] len;
  } packet_t;

  function automatic packet_t packet(logic [31:0] flow, int queue, int len);
    packet_t p;
    p.flow  = flow;
    p.queue = 5'(queue);
    p.len   = 14'(len);
    return p;
  endfunction

  function automatic logic [9:0] hash(logic [31:0] flow, logic [4:0] queue);
    logic [36:0] key;
    key = {queue, flow};
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ {3'b000, key[36:30]};
  endfunction

  // Flow of queue q whose key lands on index, with bits 31:10 from tag
  function automatic logic [31:0] flow_on(int index, int q, int tag);
    logic [31:0] flow;
    logic [9:0]  rest;
    flow       = {22'(tag * 40503 + 977), 10'd0};
    rest       = hash(flow, 5'(q));
    flow[9:0]  = rest ^ 10'(index);
    return flow;
  endfunction

  function automatic packet_t packet_on(int index, int q, int tag, int len);
    return packet(flow_on(index, q, tag), q, len);
  endfunction

  function automatic logic [63:0] header_word(int n, int q, longint stamp);
    return {1'b1, 9'd0, 6'(n), 3'd0, 5'(q), 40'(stamp)};
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================
  int    errors      = 0;
  string first_error = "";
  int    error_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 50)
      $display("ERROR [%0d] %s", error_cycle, message);
  endfunction

  function automatic void expect_that(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Random numbers (splitmix64), the same in every simulator
  // ==========================================================================
  longint unsigned rng = 64'd0;

  function automatic void seed_random(int unsigned seed);
    rng = 64'h5DEE_CE66_D1CE_4E5B + 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
  endfunction

  function automatic int unsigned random32();
    longint unsigned z;
    rng += 64'h9E37_79B9_7F4A_7C15;
    z = rng;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return 32'(z ^ (z >> 31));
  endfunction

  function automatic int pick(int low, int high);
    return (high <= low) ? low : low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Ledger: counters and IRQ_STATUS by the cycle of each change
  // ==========================================================================
  // Every count and status set carries the operational cycle in which the
  // specification makes it, and every clear the cycle of its pulse. Cycles
  // older than HISTORY are folded into a settled value.
  class ledger;

    localparam int HISTORY = 1024;

    longint     settled [COUNTER_COUNT];
    logic [2:0] status;
    int         horizon;
    int         adds    [HISTORY][COUNTER_COUNT];
    logic [2:0] sets    [HISTORY];
    logic [2:0] clears  [HISTORY];
    bit         wipes   [HISTORY];
    int         last_wipe;
    int         last_clear [3];
    int         last_set [3];
    int         last_saturation;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (settled[k])
        settled[k] = 0;
      status  = '0;
      horizon = 0;
      for (int c = 0; c < HISTORY; c++) begin
        for (int k = 0; k < COUNTER_COUNT; k++)
          adds[c][k] = 0;
        sets[c]   = '0;
        clears[c] = '0;
        wipes[c]  = 1'b0;
      end
      last_wipe  = FAR_PAST;
      last_clear = '{FAR_PAST, FAR_PAST, FAR_PAST};
      last_set   = '{FAR_PAST, FAR_PAST, FAR_PAST};
      last_saturation = FAR_PAST;
    endfunction

    static function longint top(int k);
      return (k >= QUEUE_BASE) ? 64'hFFFF : 64'hFFFF_FFFF;
    endfunction

    function void add(int k, int cycle, int amount = 1);
      if (k == COUNT_SATURATIONS && cycle > last_saturation)
        last_saturation = cycle;
      if (cycle >= horizon + HISTORY) begin
        fail($sformatf("bench: count in cycle %0d beyond the ledger", cycle));
      end else if (cycle >= horizon) begin
        adds[cycle % HISTORY][k] += amount;
      end else if (last_wipe <= cycle) begin
        settled[k] += amount;
        if (settled[k] > top(k))
          settled[k] = top(k);
      end
    endfunction

    function void set(int b, int cycle);
      if (cycle > last_set[b])
        last_set[b] = cycle;
      if (cycle >= horizon + HISTORY)
        fail($sformatf("bench: status set in cycle %0d beyond the ledger", cycle));
      else if (cycle >= horizon)
        sets[cycle % HISTORY][b] = 1'b1;
      else if (last_clear[b] <= cycle)
        status[b] = 1'b1;
    endfunction

    // COUNTER_CLEAR and IRQ_STATUS pulses in cycle
    function void clear_counters(int cycle);
      if (cycle < horizon) begin
        fail($sformatf("bench: counter clear in cycle %0d already folded", cycle));
        return;
      end
      wipes[cycle % HISTORY] = 1'b1;
      last_wipe = cycle;
    endfunction

    function void clear_status(logic [2:0] bits, int cycle);
      if (cycle < horizon) begin
        fail($sformatf("bench: status clear in cycle %0d already folded", cycle));
        return;
      end
      clears[cycle % HISTORY] |= bits;
      for (int b = 0; b < 3; b++)
        if (bits[b])
          last_clear[b] = cycle;
    endfunction

    // Anything counted or set in cycles from to to
    function bit moves(int from, int to);
      for (int c = (from < horizon ? horizon : from); c <= to; c++) begin
        if (sets[c % HISTORY] != 0)
          return 1'b1;
        for (int k = 0; k < COUNTER_COUNT; k++)
          if (adds[c % HISTORY][k] != 0)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    function void fold(int now);
      while (horizon < now - HISTORY / 2) begin
        int slot;
        slot = horizon % HISTORY;
        if (wipes[slot])
          foreach (settled[k])
            settled[k] = 0;
        foreach (settled[k]) begin
          settled[k] += adds[slot][k];
          if (settled[k] > top(k))
            settled[k] = top(k);
          adds[slot][k] = 0;
        end
        status       = (status & ~clears[slot]) | sets[slot];
        sets[slot]   = '0;
        clears[slot] = '0;
        wipes[slot]  = 1'b0;
        horizon++;
      end
    endfunction

    // Register value in cycle x: everything made in cycles before x
    function longint counter(int k, int x);
      longint value;
      value = settled[k];
      for (int c = horizon; c < x; c++) begin
        if (wipes[c % HISTORY])
          value = 0;
        value += adds[c % HISTORY][k];
        if (value > top(k))
          value = top(k);
      end
      return value;
    endfunction

    function logic [2:0] status_in(int x);
      logic [2:0] value;
      value = status;
      for (int c = horizon; c < x; c++)
        value = (value & ~clears[c % HISTORY]) | sets[c % HISTORY];
      return value;
    endfunction

    // Cycles from the last clear of bit b before x
    function int cleared_before(int b, int x);
      for (int c = x - 1; c >= horizon; c--)
        if (clears[c % HISTORY][b])
          return c;
      return (last_clear[b] < x) ? last_clear[b] : FAR_PAST;
    endfunction

    function int wiped_before(int x);
      for (int c = x - 1; c >= horizon; c--)
        if (wipes[c % HISTORY])
          return c;
      return (last_wipe < x) ? last_wipe : FAR_PAST;
    endfunction

  endclass

  // ==========================================================================
  // Tracker: table, list, totals and snapshots by the specification
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic [31:0] flow;
    logic [4:0]  queue;
    logic [21:0] count;
  } entry_t;

  typedef struct packed {
    logic [9:0]  index;
    logic [31:0] flow;
    logic [4:0]  queue;
    logic [21:0] count;
  } listed_t;

  typedef struct {
    int      cycle;
    bit      has_enq;
    packet_t enq;
    bit      has_deq;
    packet_t deq;
  } step_t;

  typedef enum int {
    SURE_TAKEN,
    SURE_DROPPED,
    OPEN
  } verdict_e;

  typedef struct {
    int          t;
    int          queue;
    int          n;
    logic [WORDS-1:0][63:0] words;
    verdict_e    verdict;
    bit          settled;
    bit          taken;
    int          delivered;
    bit          tail_read;
  } crossing_t;

  class tracker;

    // Configuration as the core holds it
    bit          refresh_on;
    logic [23:0] threshold       [QUEUE_COUNT];
    logic [23:0] threshold_other [QUEUE_COUNT];
    int          other_until     [QUEUE_COUNT];

    // Tracking state
    ledger       counts;
    entry_t      table_words [TABLE_SIZE];
    listed_t     list [$];
    logic [23:0] totals [QUEUE_COUNT];
    int          refresh_pointer;
    step_t       steps [$];
    int          next_issue;
    int          last_step;
    int          last_late;

    // Totals after each step, for TOTAL reads of earlier cycles
    localparam int TOTAL_HISTORY = 256;
    logic [23:0] totals_after [TOTAL_HISTORY][QUEUE_COUNT];

    // Crossings waiting for their list cycle, then each decision
    crossing_t   waiting [$];
    crossing_t   crossings [$];
    int          head;
    int          taken_in_ring;

    // Telemetry port
    bit          in_packet;
    int          current;
    int          word_index;
    int          delivered;
    int          delivered_at [$];
    int          packets;
    int          cut;
    int          words_taken;
    int          verdicts [3];
    int          settled_taken;
    int          settled_dropped;

    function new();
      refresh_on = 1'b1;
      foreach (threshold[q]) begin
        threshold[q]       = 24'hFF_FFFF;
        threshold_other[q] = 24'hFF_FFFF;
        other_until[q]     = FAR_PAST;
      end
      counts          = new();
      packets         = 0;
      cut             = 0;
      words_taken     = 0;
      verdicts        = '{0, 0, 0};
      settled_taken   = 0;
      settled_dropped = 0;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void core_reset();
      if (in_packet)
        cut++;
      counts.reset();
      foreach (table_words[i])
        table_words[i] = '0;
      list.delete();
      foreach (totals[q]) begin
        totals[q]      = '0;
        other_until[q] = FAR_PAST;
      end
      for (int s = 0; s < TOTAL_HISTORY; s++)
        for (int q = 0; q < QUEUE_COUNT; q++)
          totals_after[s][q] = '0;
      refresh_pointer = 0;
      steps.delete();
      next_issue    = 0;
      last_step     = -1;
      last_late     = FAR_PAST;
      waiting.delete();
      crossings.delete();
      head          = 0;
      taken_in_ring = 0;
      in_packet     = 1'b0;
      current       = 0;
      word_index    = 0;
      delivered     = 0;
      delivered_at.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Groups accepted at the ports, and their steps
    // ------------------------------------------------------------------------
    function void accept(int a, bit has_enq, packet_t enq, bit has_deq, packet_t deq);
      step_t      first;
      step_t      second;
      int         x;
      logic [9:0] enq_index;
      logic [9:0] deq_index;

      if (has_enq)
        counts.add(ENQ_EVENTS, a + 1);
      if (has_deq)
        counts.add(DEQ_EVENTS, a + 1);
      x = (next_issue > a + 3) ? next_issue : a + 3;
      if (x > a + 3)
        last_late = a;
      enq_index = hash(enq.flow, enq.queue);
      deq_index = hash(deq.flow, deq.queue);

      first.cycle   = x;
      first.has_enq = has_enq;
      first.enq     = enq;
      first.has_deq = has_deq;
      first.deq     = deq;
      if (has_enq && has_deq && enq_index[2:0] == deq_index[2:0] && enq_index != deq_index) begin
        second         = first;
        second.cycle   = x + 1;
        second.has_enq = 1'b0;
        first.has_deq  = 1'b0;
        steps.push_back(first);
        steps.push_back(second);
        next_issue = x + 2;
      end else begin
        steps.push_back(first);
        next_issue = x + 1;
      end
    endfunction

    function bit idle(int now);
      return steps.size() == 0 && waiting.size() == 0 && now > next_issue + 6;
    endfunction

    // ------------------------------------------------------------------------
    // Table operations
    // ------------------------------------------------------------------------
    function bit owns(entry_t e, packet_t p);
      return e.valid && e.flow == p.flow && e.queue == p.queue;
    endfunction

    function entry_t enqueue(entry_t e, packet_t p, int s);
      if (!e.valid) begin
        e = {1'b1, p.flow, p.queue, 22'(p.len)};
      end else if (owns(e, p)) begin
        if (int'(e.count) + int'(p.len) > COUNT_FULL) begin
          e.count = 22'(COUNT_FULL);
          saturation(COUNT_SATURATIONS, s + 3);
        end else begin
          e.count += 22'(p.len);
        end
      end else begin
        collision(p.queue, s + 3);
      end
      return e;
    endfunction

    function entry_t dequeue(entry_t e, packet_t p, int s);
      if (!owns(e, p)) begin
        collision(p.queue, s + 3);
        return e;
      end
      if (int'(p.len) > int'(e.count)) begin
        e.count = '0;
        saturation(COUNT_SATURATIONS, s + 3);
      end else begin
        e.count -= 22'(p.len);
      end
      return (e.count == 0) ? entry_t'('0) : e;
    endfunction

    function void collision(logic [4:0] q, int cycle);
      counts.add(COLLISIONS, cycle);
      counts.add(QUEUE_BASE + int'(q), cycle);
    endfunction

    function void saturation(int k, int cycle);
      counts.add(k, cycle);
      counts.set(SATURATED, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // List rule of one step
    // ------------------------------------------------------------------------
    static function bit ranks_above(listed_t a, listed_t b);
      return a.count > b.count || (a.count == b.count && a.index < b.index);
    endfunction

    function void list_update(logic [9:0] index [$], entry_t word [$]);
      listed_t kept [$];
      foreach (list[i]) begin
        bit hit;
        hit = 1'b0;
        foreach (index[r])
          hit |= list[i].index == index[r];
        if (!hit)
          kept.push_back(list[i]);
      end
      foreach (index[r])
        if (word[r].valid) begin
          listed_t item;
          int      at;
          item = {index[r], word[r].flow, word[r].queue, word[r].count};
          at   = 0;
          while (at < kept.size() && ranks_above(kept[at], item))
            at++;
          kept.insert(at, item);
        end
      while (kept.size() > DEPTH)
        void'(kept.pop_back());
      list = kept;
    endfunction

    function bit listed(logic [31:0] flow, logic [4:0] queue);
      foreach (list[i])
        if (list[i].flow == flow && list[i].queue == queue)
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Crossing against the threshold held in cycle s
    // ------------------------------------------------------------------------
    function bit crosses(int q, logic [23:0] total_was, logic [23:0] after_total, int s);
      bit now_rule;
      bit other_rule;
      now_rule = total_was < threshold[q] && after_total >= threshold[q];
      if (s <= other_until[q]) begin
        other_rule = total_was < threshold_other[q] && after_total >= threshold_other[q];
        if (other_rule != now_rule)
          fail($sformatf("bench: enqueue of queue %0d in step %0d while THRESHOLD[%0d] may be either of 0x%06h and 0x%06h",
                         q, s, q, threshold[q], threshold_other[q]));
      end
      return now_rule;
    endfunction

    // ------------------------------------------------------------------------
    // Step issued in operational cycle s
    // ------------------------------------------------------------------------
    function void run_step(int s);
      step_t       step;
      bit          busy;
      logic [9:0]  index [$];
      entry_t      word [$];
      bit          crossing;
      int          crossing_queue;
      logic [9:0]  enq_index;
      logic [9:0]  deq_index;

      busy = steps.size() > 0 && steps[0].cycle == s;
      if (steps.size() > 0 && steps[0].cycle < s)
        fail($sformatf("bench: step of cycle %0d missed", steps[0].cycle));
      if (busy)
        step = steps.pop_front();
      else begin
        step.has_enq = 1'b0;
        step.has_deq = 1'b0;
      end
      enq_index = hash(step.enq.flow, step.enq.queue);
      deq_index = hash(step.deq.flow, step.deq.queue);
      crossing  = 1'b0;
      crossing_queue = 0;

      // Totals, enqueue first
      if (step.has_enq) begin
        int          q;
        logic [23:0] was;
        q   = step.enq.queue;
        was = totals[q];
        if (int'(was) + int'(step.enq.len) > TOTAL_FULL) begin
          totals[q] = 24'(TOTAL_FULL);
          saturation(TOTAL_SATURATIONS, s + 1);
        end else begin
          totals[q] = was + 24'(step.enq.len);
        end
        crossing       = crosses(q, was, totals[q], s);
        crossing_queue = q;
      end
      if (step.has_deq) begin
        int q;
        q = step.deq.queue;
        if (int'(step.deq.len) > int'(totals[q])) begin
          totals[q] = '0;
          saturation(TOTAL_SATURATIONS, s + 1);
        end else begin
          totals[q] = totals[q] - 24'(step.deq.len);
        end
      end
      foreach (totals[q])
        totals_after[s % TOTAL_HISTORY][q] = totals[q];

      // Table, with a merged pair as one operation
      if (step.has_enq && step.has_deq && enq_index == deq_index) begin
        table_words[enq_index] = dequeue(enqueue(table_words[enq_index], step.enq, s), step.deq, s);
        index.push_back(enq_index);
        word.push_back(table_words[enq_index]);
      end else begin
        if (step.has_enq) begin
          table_words[enq_index] = enqueue(table_words[enq_index], step.enq, s);
          index.push_back(enq_index);
          word.push_back(table_words[enq_index]);
        end
        if (step.has_deq) begin
          table_words[deq_index] = dequeue(table_words[deq_index], step.deq, s);
          index.push_back(deq_index);
          word.push_back(table_words[deq_index]);
        end
      end

      // Refresh rides in a free dequeue lane
      if (refresh_on && !step.has_deq &&
          !(step.has_enq && enq_index[2:0] == 3'(refresh_pointer))) begin
        index.push_back(10'(refresh_pointer));
        word.push_back(table_words[refresh_pointer]);
        refresh_pointer = (refresh_pointer + 1) % TABLE_SIZE;
      end

      list_update(index, word);
      last_step = s;

      if (crossing) begin
        crossing_t c;
        c.t        = s + 4;
        c.queue    = crossing_queue;
        c.n        = list.size();
        c.words[0] = header_word(list.size(), crossing_queue, s + 4);
        for (int i = 0; i < DEPTH; i++)
          c.words[i + 1] = (i < list.size()) ? {5'd0, list[i].flow, list[i].queue, list[i].count}
                                             : 64'd0;
        c.settled  = 1'b0;
        c.taken    = 1'b0;
        waiting.push_back(c);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Snapshot decision in list cycle t
    // ------------------------------------------------------------------------
    // A slot is surely free once its packet has left the port, and surely in
    // use while the reader can't have reached its last word. An open
    // decision is settled by the packets that follow.
    function void decide(int t);
      crossing_t c;
      bit        busy_sure;
      bit        busy_maybe;
      int        possible;
      bit        tail_read;

      if (waiting.size() > 0 && waiting[0].t < t)
        fail($sformatf("bench: crossing of cycle %0d never decided", waiting[0].t));
      if (waiting.size() == 0 || waiting[0].t != t)
        return;
      c = waiting.pop_front();

      busy_sure  = 1'b0;
      busy_maybe = 1'b0;
      for (int i = crossings.size() - 1; i >= 0 && t - crossings[i].t <= SLOT_ROWS; i--) begin
        busy_sure  |= crossings[i].verdict == SURE_TAKEN || (crossings[i].settled && crossings[i].taken);
        busy_maybe |= !crossings[i].settled && crossings[i].verdict == OPEN;
      end
      possible = taken_in_ring;
      for (int i = head; i < crossings.size(); i++)
        possible += int'(crossings[i].verdict == SURE_TAKEN || !crossings[i].settled ||
                         crossings[i].taken);
      tail_read = in_packet && word_index >= WORDS - READ_AHEAD;

      c.delivered = delivered;
      c.tail_read = tail_read;
      if (busy_sure || sure_in_ring() - delivered - int'(tail_read) >= SLOTS)
        c.verdict = SURE_DROPPED;
      else if (!busy_maybe && possible - delivered < SLOTS)
        c.verdict = SURE_TAKEN;
      else
        c.verdict = OPEN;
      verdicts[c.verdict]++;

      if (c.verdict == SURE_TAKEN) begin
        counts.add(SNAPSHOTS_TAKEN, t);
        counts.set(TAKEN, t);
      end else if (c.verdict == SURE_DROPPED) begin
        c.settled = 1'b1;
        counts.add(SNAPSHOTS_DROPPED, t);
        counts.set(DROPPED, t);
      end
      crossings.push_back(c);
      advance_head();
    endfunction

    function int sure_in_ring();
      int sure;
      sure = taken_in_ring;
      for (int i = head; i < crossings.size(); i++)
        if (crossings[i].verdict == SURE_TAKEN || (crossings[i].settled && crossings[i].taken))
          sure++;
      return sure;
    endfunction

    function void advance_head();
      while (head < crossings.size() && crossings[head].settled) begin
        if (crossings[head].taken)
          taken_in_ring++;
        head++;
      end
    endfunction

    // An open decision, once every earlier one is settled
    function void settle(int i, bit taken);
      crossing_t c;
      bit        busy;
      int        earlier;
      c       = crossings[i];
      busy    = 1'b0;
      earlier = 0;
      for (int j = 0; j < i; j++)
        if (crossings[j].taken) begin
          earlier++;
          if (c.t - crossings[j].t <= SLOT_ROWS)
            busy = 1'b1;
        end
      if (taken) begin
        if (busy)
          fail($sformatf("snapshot of cycle %0d taken while the shadow was busy", c.t));
        if (earlier - c.delivered - int'(c.tail_read) >= SLOTS)
          fail($sformatf("snapshot of cycle %0d taken with all %0d ring slots in use", c.t, SLOTS));
        counts.add(SNAPSHOTS_TAKEN, c.t);
        counts.set(TAKEN, c.t);
        settled_taken++;
      end else begin
        if (!busy && earlier - c.delivered < SLOTS)
          fail($sformatf("crossing of cycle %0d dropped with the shadow free and at most %0d slots in use",
                         c.t, earlier - c.delivered));
        counts.add(SNAPSHOTS_DROPPED, c.t);
        counts.set(DROPPED, c.t);
        settled_dropped++;
      end
      crossings[i].settled = 1'b1;
      crossings[i].taken   = taken;
    endfunction

    // Snapshot counters and status may still move for cycles up to x
    function bit open_before(int x);
      for (int i = head; i < crossings.size(); i++)
        if (crossings[i].verdict == OPEN && !crossings[i].settled && crossings[i].t < x)
          return 1'b1;
      return 1'b0;
    endfunction

    function int open_count(int from, int x);
      int n;
      n = 0;
      for (int i = head; i < crossings.size(); i++)
        if (crossings[i].verdict == OPEN && !crossings[i].settled && crossings[i].t >= from &&
            crossings[i].t < x)
          n++;
      return n;
    endfunction

    // SHADOW_BUSY in cycle x: 0, 1, or 2 when an open decision decides it
    function int shadow_busy(int x);
      int value;
      value = 0;
      for (int i = crossings.size() - 1; i >= 0 && i >= crossings.size() - 8; i--)
        if (x - crossings[i].t >= 1 && x - crossings[i].t <= SLOT_ROWS) begin
          if (crossings[i].verdict == SURE_TAKEN || (crossings[i].settled && crossings[i].taken))
            return 1;
          if (!crossings[i].settled)
            value = 2;
        end
      return value;
    endfunction

    // Ring slots in use in cycle x, within bounds
    function void slots_in_use(int x, output int low, output int high);
      int sure;
      int maybe;
      int gone_early;
      int gone_late;
      sure  = 0;
      maybe = 0;
      foreach (crossings[i]) begin
        bit is_taken;
        is_taken = crossings[i].verdict == SURE_TAKEN || (crossings[i].settled && crossings[i].taken);
        if (is_taken && crossings[i].t <= x - 3)
          sure++;
        if ((is_taken || !crossings[i].settled) && crossings[i].t <= x)
          maybe++;
      end
      gone_early = 0;
      gone_late  = 0;
      foreach (delivered_at[i]) begin
        if (delivered_at[i] <= x + 3)
          gone_early++;
        if (delivered_at[i] <= x - 3)
          gone_late++;
      end
      low  = sure - gone_early - 1;
      high = maybe - gone_late;
      if (low < 0)
        low = 0;
      if (high > SLOTS)
        high = SLOTS;
    endfunction

    // ------------------------------------------------------------------------
    // Telemetry word taken at the port
    // ------------------------------------------------------------------------
    function void telemetry(logic [63:0] data, bit last, int now);
      words_taken++;
      if (in_packet) begin
        logic [63:0] expected;
        expected = crossings[current].words[word_index];
        if (data !== expected)
          fail($sformatf("word %0d of the packet of cycle %0d is 0x%016h, expected 0x%016h",
                         word_index, crossings[current].t, data, expected));
        if (last !== (word_index == WORDS - 1))
          fail($sformatf("tlm_last %b on word %0d of a packet", last, word_index));
        word_index++;
        if (word_index == WORDS) begin
          in_packet = 1'b0;
          delivered++;
          delivered_at.push_back(now);
        end
        return;
      end

      if (data[63] !== 1'b1) begin
        fail($sformatf("word 0x%016h outside a packet is not a header", data));
        return;
      end
      if (last)
        fail($sformatf("tlm_last on the header 0x%016h", data));
      for (int i = head; i < crossings.size(); i++) begin
        if (crossings[i].settled && !crossings[i].taken)
          continue;
        if (crossings[i].settled && crossings[i].taken)
          continue;
        if (crossings[i].words[0][39:0] == data[39:0]) begin
          for (int j = head; j < i; j++)
            if (!crossings[j].settled)
              settle(j, 1'b0);
          if (crossings[i].verdict == OPEN)
            settle(i, 1'b1);
          crossings[i].settled = 1'b1;
          crossings[i].taken   = 1'b1;
          if (data !== crossings[i].words[0])
            fail($sformatf("header 0x%016h, expected 0x%016h", data, crossings[i].words[0]));
          current    = i;
          word_index = 1;
          in_packet  = 1'b1;
          packets++;
          advance_head();
          return;
        end
        if (crossings[i].verdict == SURE_TAKEN) begin
          fail($sformatf("header 0x%016h where the packet of cycle %0d (0x%016h) is due",
                         data, crossings[i].t, crossings[i].words[0]));
          return;
        end
      end
      fail($sformatf("header 0x%016h matches no snapshot", data));
    endfunction

    // Index of the next word the port will give
    function int next_word();
      return in_packet ? word_index : 0;
    endfunction

    // Every taken snapshot has been sent once the port has drained
    function void drained();
      if (in_packet)
        fail($sformatf("packet of cycle %0d stopped after %0d words", crossings[current].t,
                       word_index));
      for (int i = head; i < crossings.size(); i++)
        if (!crossings[i].settled) begin
          if (crossings[i].verdict == SURE_TAKEN) begin
            fail($sformatf("snapshot of cycle %0d (header 0x%016h) never sent", crossings[i].t,
                           crossings[i].words[0]));
            crossings[i].settled = 1'b1;
            crossings[i].taken   = 1'b1;
          end else begin
            settle(i, 1'b0);
          end
        end
      advance_head();
    endfunction

    function bit owes_packets();
      if (in_packet || waiting.size() > 0)
        return 1'b1;
      for (int i = head; i < crossings.size(); i++)
        if (!crossings[i].settled && crossings[i].verdict == SURE_TAKEN)
          return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
