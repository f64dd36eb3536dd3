package sf_ref_pkg;

  import sf_pkg::*;

  localparam int INIT_CYCLES = 256;

  // a lone fabric snoop to a set with a bad way is decided well within this many cycles of its acceptance
  localparam int FORWARD_DECIDED_CYCLES = 24;

  // bound of a done miss entry's wait, from the snoop-done's acceptance to the completion at its root port, in
  // cycles in which every root port holds a completion credit, which the bench takes as completion room in the slice
  // update guard, in write slots from the done mark to the update's start: the aging snapshot without the entry and
  // the one with it each reach the age limit, and their holds start the updates of at most every miss entry of the
  // table and those opened while the second one ages, one every other slot when all write one macro; two slots
  // cover the snapshot loads
  // the slice's UPDATE_AGE_LIMIT, repeated so that the bench also builds on release 1.0
  localparam int GUARD_AGE_LIMIT = 32;
  localparam int MISS_ENTRIES = PT_DEPTH - 2;
  localparam int UPDATE_SLOTS = 2 * GUARD_AGE_LIMIT + 2 * (MISS_ENTRIES + GUARD_AGE_LIMIT + 1) + 2;
  // snoop-done to the done mark: three cycles, behind at most three snoop-dones in the fabric input FIFO
  localparam int DONE_PATH = 6;
  // update start to the root port: seven cycles, behind five completions in the slice and the top's FIFO;
  // a head waits for the other eight requesters of its port and reloads in one cycle
  localparam int CPL_AHEAD = 5 + TOP_CPL_FIFO_DEPTH;
  localparam int CPL_PATH = 7 + CPL_AHEAD * (SLICES + 2) + SLICES;
  localparam int UPDATE_WAIT_BOUND = DONE_PATH + 2 * UPDATE_SLOTS + CPL_PATH;

  typedef enum logic [1:0] {
    ROLE_NONE,
    ROLE_HIT,
    ROLE_MISS
  } role_t;

  typedef struct {
    logic [REQ_W-1:0] data;
    int               port;
    longint           accepted;
    bit               mem_sent;
    longint           mem_time;
    role_t            role;
    int               set_key;
    int               blocker;
    longint           blocker_accepted;
  } request_t;

  typedef struct {
    bit     valid;
    int     entries;
    int     unknown_victims;
    longint cover_since;
    longint cover_end;
    longint valid_end;
    int     outstanding;
    longint request_end;
    int     undone_misses;
  } line_t;

  typedef struct {
    logic [LINE_W-1:0] line;
    int                tag;
    bit                write;
    bit                done;
    longint            done_time;
    bit                has_way;
    bit                bad;
    bit                beside;
    bit                beside_sure;
    longint            forward_accepted;
    longint            done_open;
  } miss_t;

  typedef struct {
    logic [LINE_W-1:0] line;
    bit                forward;
  } binv_t;

  typedef struct {
    logic [LINE_W-1:0] line;
    longint            accepted;
    bit                counted;
  } snoop_t;

  // way states of the model; reserved marks a way freed by a victim whose allocation is not yet seen
  localparam logic [1:0] M_INVALID = 2'd0;
  localparam logic [1:0] M_PENDING = 2'd1;
  localparam logic [1:0] M_VALID = 2'd2;
  localparam logic [1:0] M_RESERVED = 2'd3;

  typedef struct {
    logic [WAYS-1:0][LINE_W-1:0] way_line;
    logic [WAYS-1:0][1:0]        way_state;
    logic [WAYS-1:0]             way_bad;
    logic [LRU_BITS-1:0]         lru;
    bit                          uncertain;
    bit                          bad;
    longint                      bad_since;
    int                          hits_in_flight;
    int                          misses_in_flight;
    int                          snoops_in_flight;
    int                          port_in_flight;
  } set_t;

  typedef struct {
    int                set_key;
    logic [LINE_W-1:0] line;
  } victim_t;

  class sf_ref_model;
    longint now;
    int     errors;
    int     error_limit = 40;

    request_t reqs[int];
    line_t    lines[logic [LINE_W-1:0]];
    miss_t    misses[$];
    binv_t    binvs[int];
    snoop_t   snoops[int];
    set_t     sets[int];
    victim_t  expected_victims[$];

    // lines of the I/O cache: filled by a completion with result 1, dropped by a back-invalidate taken after it
    bit       ioc_lines[logic [LINE_W-1:0]];

    // registers as the model sees them
    bit                   alloc_enable;
    logic [WAYS-1:0]      way_disable;
    logic [SLICES-1:0]    inject_armed;
    int                   perr_count[SLICES];
    logic [31:0]          perr_log[SLICES];
    bit                   perr_exact[SLICES];

    // dones that the bench sends on purpose with a tag of no open entry of their kind
    int spurious_snoop_dones;
    int spurious_ioc_dones;
    int ignored_dones;
    int ignored_ioc_dones;
    int dropped_requests;
    int dropped_snoops;
    int dropped_filter_snoops;
    int dropped_binvs;

    // accepted and closed, for the end-of-run totals
    int count_accepted[4];
    int count_snoops_accepted;
    int count_dones;
    int count_ioc_dones;
    int count_held_checks;

    // figures
    bit     measure_latency;
    longint snoop_latency_max;
    longint memory_latency_max;
    longint latency_parity_seen[2];

    // wait of a done miss entry
    longint open_cycles;
    longint update_wait_max;

    // totals for the report
    int count_completions;
    int count_results[4];
    int count_memory;
    int count_filter_snoops;
    int count_answers;
    int count_victims;
    int count_forwards;

    // victims whose line the model's pseudo-LRU tree predicted, out of count_victims
    int count_victims_predicted;

    function new();
      errors = 0;
      reset();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", now, message);
      if (errors == error_limit) $display("ERROR further errors not shown");
    endfunction

    // neighbours and filter state are cleared together by the core reset
    function void reset();
      dropped_requests += reqs.size();
      dropped_snoops += snoops.size();
      foreach (misses[i]) if (!misses[i].done) dropped_filter_snoops++;
      dropped_binvs += binvs.size();
      reqs.delete();
      lines.delete();
      misses.delete();
      binvs.delete();
      snoops.delete();
      sets.delete();
      expected_victims.delete();
      ioc_lines.delete();
      spurious_snoop_dones = 0;
      spurious_ioc_dones = 0;
      alloc_enable = 1'b1;
      way_disable = '0;
      inject_armed = '0;
      for (int s = 0; s < SLICES; s++) begin
        perr_count[s] = 0;
        perr_log[s] = '0;
        perr_exact[s] = 1'b1;
      end
    endfunction

    // address helpers
    static function int slice_of(logic [LINE_W-1:0] line);
      return int'(line[SLICE_W-1:0]);
    endfunction

    static function int set_key_of(logic [LINE_W-1:0] line);
      return int'(line[SLICE_W-1:0]) * SETS + int'(line[SLICE_W+SET_W-1:SLICE_W]);
    endfunction

    static function int request_key(int port, logic [REQ_W-1:0] data);
      return port * (1 << RTAG_W) + int'(data[REQ_TAG_LSB+RTAG_W-1:REQ_TAG_LSB]);
    endfunction

    function bit covered(logic [LINE_W-1:0] line);
      if (!lines.exists(line)) return 1'b0;
      return lines[line].valid || lines[line].entries > 0 || lines[line].unknown_victims > 0;
    endfunction

    // keeps the interval in which the line must not be answered "not present"
    function void cover_update(logic [LINE_W-1:0] line, bit was);
      bit is_now;
      is_now = covered(line);
      if (!was && is_now) lines[line].cover_since = now;
      if (was && !is_now) lines[line].cover_end = now;
    endfunction

    function void make_valid(logic [LINE_W-1:0] line);
      bit was;
      was = covered(line);
      lines[line].valid = 1'b1;
      cover_update(line, was);
    endfunction

    function void make_invalid(logic [LINE_W-1:0] line);
      bit was;
      was = covered(line);
      if (lines[line].valid) lines[line].valid_end = now;
      lines[line].valid = 1'b0;
      cover_update(line, was);
    endfunction

    function void add_entry(logic [LINE_W-1:0] line);
      bit was;
      was = covered(line);
      lines[line].entries++;
      cover_update(line, was);
    endfunction

    function void close_entry(logic [LINE_W-1:0] line);
      bit was;
      was = covered(line);
      lines[line].entries--;
      cover_update(line, was);
    endfunction

    function int open_misses(logic [LINE_W-1:0] line);
      int count;
      count = 0;
      foreach (misses[i]) if (misses[i].line == line) count++;
      return count;
    endfunction

    function bit tag_in_use(int tag);
      if (binvs.exists(tag)) return 1'b1;
      foreach (misses[i]) if (misses[i].tag == tag && !misses[i].done) return 1'b1;
      return 1'b0;
    endfunction

    function bit open_miss_tag(int tag);
      foreach (misses[i]) if (misses[i].tag == tag) return 1'b1;
      return 1'b0;
    endfunction

    function int slice_entries(int slice);
      int count;
      count = 0;
      foreach (binvs[tag]) if ((tag >> ENTRY_W) == slice) count++;
      foreach (misses[i]) if ((misses[i].tag >> ENTRY_W) == slice && !misses[i].done) count++;
      return count;
    endfunction

    // pseudo-LRU tree: node 0 the root, 1 and 2 the halves, 3 to 6 the pairs; a bit points at the victim side
    static function logic [LRU_BITS-1:0] lru_touch(logic [LRU_BITS-1:0] tree, int way);
      logic [2:0] w;
      w = 3'(way);
      tree[0] = ~w[2];
      tree[1 + w[2]] = ~w[1];
      tree[3 + {w[2], w[1]}] = ~w[0];
      return tree;
    endfunction

    static function int lru_way(logic [LRU_BITS-1:0] tree);
      logic upper;
      logic middle;
      logic lower;
      upper = tree[0];
      middle = tree[1 + upper];
      lower = tree[3 + {upper, middle}];
      return int'({upper, middle, lower});
    endfunction

    function bit way_usable(int key, int way);
      return !way_disable[way] && !sets[key].way_bad[way];
    endfunction

    function bit any_usable_way(int key);
      for (int w = 0; w < WAYS; w++) if (way_usable(key, w)) return 1'b1;
      return 1'b0;
    endfunction

    function int lowest_invalid_way(int key);
      for (int w = 0; w < WAYS; w++)
        if (way_usable(key, w) && sets[key].way_state[w] == M_INVALID) return w;
      return -1;
    endfunction

    function int victim_way(int key);
      int tree_way;
      tree_way = lru_way(sets[key].lru);
      if (way_usable(key, tree_way) && sets[key].way_state[tree_way] == M_VALID) return tree_way;
      for (int w = 0; w < WAYS; w++)
        if (way_usable(key, w) && sets[key].way_state[w] == M_VALID) return w;
      return -1;
    endfunction

    function int valid_way_of(int key, logic [LINE_W-1:0] line);
      for (int w = 0; w < WAYS; w++)
        if (sets[key].way_state[w] == M_VALID && !sets[key].way_bad[w] && sets[key].way_line[w] == line)
          return w;
      return -1;
    endfunction

    // whole-entry updates: element writes into an associative array of structs are avoided on purpose
    function void put_way_state(int key, int way, logic [1:0] state);
      set_t entry;
      entry = sets[key];
      entry.way_state[way] = state;
      sets[key] = entry;
    endfunction

    function void put_way_line(int key, int way, logic [LINE_W-1:0] line);
      set_t entry;
      entry = sets[key];
      entry.way_line[way] = line;
      sets[key] = entry;
    endfunction

    function void put_way_bad(int key, int way);
      set_t entry;
      entry = sets[key];
      entry.way_bad[way] = 1'b1;
      sets[key] = entry;
    endfunction

    // lookups already in flight lose their prediction: requests accepted together may be looked up in any order
    function void make_uncertain(int key);
      foreach (reqs[k]) if (reqs[k].set_key == key) reqs[k].role = ROLE_NONE;
      sets[key].uncertain = 1'b1;
      if (sets[key].bad) perr_exact[key / SETS] = 1'b0;
    endfunction

    // parity-error count and log of one lookup
    function void count_parity(int key);
      int slice;
      int lowest;
      if (!sets[key].bad) return;
      slice = key / SETS;
      perr_count[slice] = (perr_count[slice] + 1) % 256;
      if (sets[key].uncertain) perr_exact[slice] = 1'b0;
      if (!perr_log[slice][31]) begin
        lowest = 0;
        for (int w = WAYS - 1; w >= 0; w--) if (sets[key].way_bad[w]) lowest = w;
        perr_log[slice] = {1'b1, 20'd0, 3'(lowest), 8'(key % SETS)};
      end
    endfunction

    // a set stays exactly predicted while its lookups come one at a time, or as hits from one port
    function void request_lookup(ref request_t request, input logic [LINE_W-1:0] line);
      int key;
      int way;
      key = set_key_of(line);
      request.set_key = key;
      request.role = ROLE_NONE;
      if (!sets.exists(key)) sets[key] = '{default: 0};
      count_parity(key);
      if (sets[key].uncertain) return;
      if (sets[key].snoops_in_flight > 0 || sets[key].misses_in_flight > 0 ||
          (sets[key].hits_in_flight > 0 && sets[key].port_in_flight != request.port) ||
          covered(line) && !lines[line].valid || open_misses(line) > 0) begin
        make_uncertain(key);
        return;
      end
      way = valid_way_of(key, line);
      if (way >= 0) begin
        sets[key].lru = lru_touch(sets[key].lru, way);
        sets[key].hits_in_flight++;
        request.role = ROLE_HIT;
      end else begin
        sets[key].misses_in_flight++;
        request.role = ROLE_MISS;
      end
      sets[key].port_in_flight = request.port;
    endfunction

    static function bit ordered_write(logic [REQ_W-1:0] data);
      return data[REQ_NOSNOOP_BIT] && data[REQ_WRITE_BIT] && !data[REQ_RELAXED_BIT];
    endfunction

    // a request is surely at its FIFO head once every older request of its port has left observably
    function bit at_head(int key);
      foreach (reqs[k])
        if (reqs[k].port == reqs[key].port && reqs[k].accepted < reqs[key].accepted &&
            !(reqs[k].data[REQ_NOSNOOP_BIT] && reqs[k].mem_sent))
          return 1'b0;
      return 1'b1;
    endfunction

    function bit older_snooped_write_open(int key);
      foreach (reqs[k])
        if (!reqs[k].data[REQ_NOSNOOP_BIT] && reqs[k].data[REQ_WRITE_BIT] && reqs[k].accepted < reqs[key].accepted &&
            reqs[k].data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB] ==
            reqs[key].data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB])
          return 1'b1;
      return 1'b0;
    endfunction

    // a younger request of the stream on another port gives no sign of life while the ordered write waits
    function void check_held(int key, string what);
      int w;
      // nested tests: a read of a missing key would add it
      if (!reqs.exists(key)) return;
      w = reqs[key].blocker;
      if (w < 0) return;
      if (!reqs.exists(w)) return;
      if (reqs[w].accepted != reqs[key].blocker_accepted || reqs[w].mem_sent) return;
      if (older_snooped_write_open(w))
        error($sformatf("rc%0d tag %0d of stream %0d: %s while the older no-snoop write rc%0d tag %0d waits at its FIFO head",
                        reqs[key].port, key % (1 << RTAG_W),
                        reqs[key].data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB], what, reqs[w].port,
                        w % (1 << RTAG_W)));
    endfunction

    function void request_accepted(int port, logic [REQ_W-1:0] data);
      request_t request;
      int key;
      logic [LINE_W-1:0] line;
      key = request_key(port, data);
      if (reqs.exists(key)) begin
        error($sformatf("rc%0d accepted tag %0d while a request with that tag is outstanding", port,
                        data[REQ_TAG_LSB+RTAG_W-1:REQ_TAG_LSB]));
        return;
      end
      request.data = data;
      request.port = port;
      request.accepted = now;
      request.mem_sent = 1'b0;
      request.mem_time = 0;
      request.role = ROLE_NONE;
      request.set_key = -1;
      request.blocker = -1;
      request.blocker_accepted = 0;
      count_accepted[port]++;
      if (!data[REQ_NOSNOOP_BIT] || data[REQ_WRITE_BIT] && !data[REQ_RELAXED_BIT])
        foreach (reqs[w])
          if (request.blocker < 0 && reqs[w].port != port && ordered_write(reqs[w].data) && !reqs[w].mem_sent &&
              reqs[w].data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB] == data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB] &&
              reqs[w].accepted < now && at_head(w)) begin
            request.blocker = w;
            request.blocker_accepted = reqs[w].accepted;
            count_held_checks++;
          end
      if (!data[REQ_NOSNOOP_BIT]) begin
        line = data[ADDR_W-1:6];
        lines[line].outstanding++;
        request_lookup(request, line);
      end
      reqs[key] = request;
    endfunction

    function void snoop_accepted(logic [FAB_IN_W-1:0] data);
      int id;
      int key;
      logic [LINE_W-1:0] line;
      count_snoops_accepted++;
      id = int'(data[51:40]);
      line = data[LINE_W-1:0];
      if (snoops.exists(id)) begin
        error($sformatf("fabric snoop id %0d accepted while outstanding", id));
        return;
      end
      key = set_key_of(line);
      if (!sets.exists(key)) sets[key] = '{default: 0};
      count_parity(key);

      // a forward through the bad-parity row beside an open miss entry of the line; it is known to be decided
      // before the snoop-done only when nothing could hold the snoop back
      if (sets[key].bad && sets[key].bad_since < now)
        foreach (misses[i])
          if (misses[i].line == line && misses[i].has_way && !misses[i].done) begin
            misses[i].beside = 1'b1;
            if (snoops.size() == 0 && slice_entries(slice_of(line)) < PT_DEPTH && misses[i].forward_accepted < 0)
              misses[i].forward_accepted = now;
          end

      snoops[id] = '{line: line, accepted: now, counted: 1'b0};
      if (!sets[key].uncertain) begin
        if (sets[key].snoops_in_flight > 0 || sets[key].misses_in_flight > 0 || sets[key].hits_in_flight > 0 ||
            lines.exists(line) && (lines[line].entries > 0 || lines[line].unknown_victims > 0) ||
            open_misses(line) > 0)
          make_uncertain(key);
        else begin
          sets[key].snoops_in_flight++;
          snoops[id].counted = 1'b1;
        end
      end
    endfunction

    function void snoop_resolved(int id);
      int key;
      if (snoops[id].counted) begin
        key = set_key_of(snoops[id].line);
        sets[key].snoops_in_flight--;
      end
      snoops.delete(id);
    endfunction

    function void snoop_done_delivered(int tag);
      int index;
      int key;
      int way;
      logic [LINE_W-1:0] line;
      index = -1;
      foreach (misses[i]) if (index < 0 && misses[i].tag == tag && !misses[i].done) index = i;
      count_dones++;
      if (index < 0) begin
        if (spurious_snoop_dones > 0) begin
          spurious_snoop_dones--;
          ignored_dones++;
        end else begin
          error($sformatf("snoop-done for tag 0x%0h which has no open filter snoop", tag));
        end
        return;
      end
      line = misses[index].line;
      misses[index].done = 1'b1;
      misses[index].done_time = now;
      misses[index].done_open = open_cycles;
      lines[line].undone_misses--;
      if (misses[index].forward_accepted >= 0 && now - misses[index].forward_accepted >= FORWARD_DECIDED_CYCLES)
        misses[index].beside_sure = 1'b1;
      if (misses[index].has_way && !misses[index].bad && !misses[index].beside_sure) begin
        make_valid(line);
        key = set_key_of(line);
        for (way = 0; way < WAYS; way++)
          if (sets[key].way_state[way] == M_PENDING && sets[key].way_line[way] == line && !sets[key].way_bad[way])
            put_way_state(key, way, M_VALID);
      end else if (misses[index].has_way && !misses[index].bad) begin
        // a tainted update writes its way invalid
        key = set_key_of(line);
        for (way = 0; way < WAYS; way++)
          if (sets[key].way_state[way] == M_PENDING && sets[key].way_line[way] == line && !sets[key].way_bad[way])
            put_way_state(key, way, M_INVALID);
      end
    endfunction

    function void ioc_done_delivered(int tag);
      logic [LINE_W-1:0] line;
      count_ioc_dones++;
      if (!binvs.exists(tag)) begin
        if (spurious_ioc_dones > 0) begin
          spurious_ioc_dones--;
          ignored_ioc_dones++;
        end else begin
          error($sformatf("I/O cache done for tag 0x%0h which has no open back-invalidate", tag));
        end
        return;
      end
      line = binvs[tag].line;
      binvs.delete(tag);
      close_entry(line);
    endfunction

    function void completion_seen(int port, logic [31:0] data);
      int key;
      int result;
      int index;
      request_t request;
      logic [LINE_W-1:0] line;
      key = port * (1 << RTAG_W) + int'(data[13:0]);
      count_completions++;
      if (!reqs.exists(key)) begin
        error($sformatf("rc%0d completion for tag %0d that is not outstanding", port, data[13:0]));
        return;
      end
      check_held(key, "completion");
      request = reqs[key];
      result = int'(data[15:14]);
      count_results[result]++;
      if (data[21:16] != request.data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB])
        error($sformatf("rc%0d tag %0d completion stream %0d, expected %0d", port, data[13:0], data[21:16],
                        request.data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB]));
      if (data[22] != request.data[REQ_WRITE_BIT])
        error($sformatf("rc%0d tag %0d completion write %0d, expected %0d", port, data[13:0], data[22],
                        request.data[REQ_WRITE_BIT]));
      if (data[31:23] != 0)
        error($sformatf("rc%0d tag %0d completion reserved bits 0x%0h", port, data[13:0], data[31:23]));
      if (request.data[REQ_NOSNOOP_BIT]) begin
        if (result != 3)
          error($sformatf("rc%0d tag %0d no-snoop request completed with result %0d, expected 3", port, data[13:0], result));
        if (!request.mem_sent)
          error($sformatf("rc%0d tag %0d no-snoop request completed before its memory request", port, data[13:0]));
      end else begin
        line = request.data[ADDR_W-1:6];
        if (result == 3) begin
          error($sformatf("rc%0d tag %0d snooped request completed with result 3", port, data[13:0]));
        end else if (result == 0) begin
          if (!ioc_lines.exists(line))
            error($sformatf("rc%0d tag %0d result 0 for line 0x%0h which the I/O cache does not hold", port,
                            data[13:0], line));
          if (!(lines[line].valid || lines[line].valid_end >= request.accepted))
            error($sformatf("rc%0d tag %0d result 0 for line 0x%0h which was not tracked since acceptance at cycle %0d",
                            port, data[13:0], line, request.accepted));
          else if (request.role == ROLE_MISS)
            error($sformatf("rc%0d tag %0d result 0 for line 0x%0h, expected a miss", port, data[13:0], line));
        end else begin
          index = -1;
          foreach (misses[i])
            if (index < 0 && misses[i].line == line && misses[i].done && misses[i].write == request.data[REQ_WRITE_BIT])
              index = i;
          if (index < 0) begin
            error($sformatf("rc%0d tag %0d result %0d for line 0x%0h without a finished filter snoop for it",
                            port, data[13:0], result, line));
          end else begin
            if (misses[index].beside && !misses[index].beside_sure && result inside {1, 2}) begin
              // the forward met the entry either open or already closed
            end else if (result != (misses[index].has_way && !misses[index].beside_sure ? 1 : 2))
              error($sformatf("rc%0d tag %0d line 0x%0h result %0d, expected %0d", port, data[13:0], line, result,
                              misses[index].has_way && !misses[index].beside_sure ? 1 : 2));
            // a miss that ends with result 2 frees its way
            if (result == 2 && misses[index].has_way) begin
              make_invalid(line);
              make_uncertain(request.set_key >= 0 ? request.set_key : set_key_of(line));
            end
            if (request.role == ROLE_HIT)
              error($sformatf("rc%0d tag %0d result %0d for line 0x%0h, expected a hit", port, data[13:0], result, line));
            if (result == 1) ioc_lines[line] = 1'b1;
            if (open_cycles - misses[index].done_open > update_wait_max)
              update_wait_max = open_cycles - misses[index].done_open;
            if (open_cycles - misses[index].done_open > longint'(UPDATE_WAIT_BOUND))
              error($sformatf("rc%0d tag %0d line 0x%0h completed %0d cycles with credits after its snoop-done, over the design bound of %0d",
                              port, data[13:0], line, open_cycles - misses[index].done_open, UPDATE_WAIT_BOUND));
            misses.delete(index);
          end
        end
        lines[line].outstanding--;
        lines[line].request_end = now;
        if (request.role == ROLE_HIT) sets[request.set_key].hits_in_flight--;
        if (request.role == ROLE_MISS) sets[request.set_key].misses_in_flight--;
      end
      reqs.delete(key);
    endfunction

    function void memory_seen(logic [FAB_OUT_W-1:0] data);
      int port;
      int key;
      request_t request;
      logic [STREAM_W-1:0] stream;
      count_memory++;
      port = int'(data[95:94]);
      key = request_key(port, data);
      if (!reqs.exists(key) || !reqs[key].data[REQ_NOSNOOP_BIT] || reqs[key].mem_sent ||
          reqs[key].data[93:0] != data[93:0]) begin
        error($sformatf("memory request 0x%0h matches no outstanding no-snoop request of rc%0d", data, port));
        return;
      end
      check_held(key, "memory request");
      request = reqs[key];
      stream = request.data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB];
      foreach (reqs[k])
        if (reqs[k].port == port && reqs[k].data[REQ_NOSNOOP_BIT] && !reqs[k].mem_sent &&
            reqs[k].data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB] == stream && reqs[k].accepted < request.accepted)
          error($sformatf("rc%0d tag %0d memory request overtakes tag %0d of stream %0d on the same port", port,
                          data[REQ_TAG_LSB+RTAG_W-1:REQ_TAG_LSB], reqs[k].data[REQ_TAG_LSB+RTAG_W-1:REQ_TAG_LSB], stream));
      if (request.data[REQ_WRITE_BIT] && !request.data[REQ_RELAXED_BIT])
        foreach (reqs[k])
          if (!reqs[k].data[REQ_NOSNOOP_BIT] && reqs[k].data[REQ_WRITE_BIT] &&
              reqs[k].data[REQ_STREAM_LSB+STREAM_W-1:REQ_STREAM_LSB] == stream && reqs[k].accepted < request.accepted)
            error($sformatf("rc%0d tag %0d no-snoop write of stream %0d sent before the older snooped write rc%0d tag %0d completed",
                            port, data[REQ_TAG_LSB+RTAG_W-1:REQ_TAG_LSB], stream, reqs[k].port,
                            reqs[k].data[REQ_TAG_LSB+RTAG_W-1:REQ_TAG_LSB]));
      if (measure_latency && now - request.accepted - 1 > memory_latency_max)
        memory_latency_max = now - request.accepted - 1;
      reqs[key].mem_sent = 1'b1;
      reqs[key].mem_time = now;
    endfunction

    function void answer_seen(logic [FAB_OUT_W-1:0] data);
      int id;
      int key;
      logic [LINE_W-1:0] line;
      snoop_t snoop;
      count_answers++;
      id = int'(data[51:40]);
      line = data[LINE_W-1:0];
      if (data[94:52] != 0) error($sformatf("answer 0x%0h has nonzero bits 94:52", data));
      if (!snoops.exists(id) || snoops[id].line != line) begin
        error($sformatf("answer for line 0x%0h id %0d matches no outstanding fabric snoop", line, id));
        return;
      end
      snoop = snoops[id];
      key = set_key_of(line);
      if (covered(line) && lines[line].cover_since < snoop.accepted)
        error($sformatf("fabric snoop id %0d for line 0x%0h answered not present, but the line is tracked since cycle %0d and the snoop was accepted at cycle %0d",
                        id, line, lines[line].cover_since, snoop.accepted));
      // a set with a bad way forwards every snoop, even one that matches a miss entry without its snoop-done
      else if (sets[key].bad && sets[key].bad_since < snoop.accepted)
        error($sformatf("fabric snoop id %0d for line 0x%0h answered not present, but its set holds a way with bad parity since cycle %0d",
                        id, line, sets[key].bad_since));
      snoop_resolved(id);
    endfunction

    function void filter_snoop_seen(logic [FAB_OUT_W-1:0] data);
      int tag;
      int key;
      int slice;
      int way;
      int victim;
      miss_t miss;
      logic [LINE_W-1:0] line;
      logic [LINE_W-1:0] victim_line;
      count_filter_snoops++;
      tag = int'(data[48:40]);
      line = data[LINE_W-1:0];
      slice = slice_of(line);
      key = set_key_of(line);
      if (data[94:50] != 0) error($sformatf("filter snoop 0x%0h has nonzero bits 94:50", data));
      if ((tag >> ENTRY_W) != slice)
        error($sformatf("filter snoop for line 0x%0h carries tag 0x%0h of another slice", line, tag));
      if (tag % (1 << ENTRY_W) >= PT_DEPTH)
        error($sformatf("filter snoop for line 0x%0h carries tag 0x%0h, past the %0d entries of a slice", line, tag,
                        PT_DEPTH));
      if (tag_in_use(tag))
        error($sformatf("filter snoop for line 0x%0h reuses tag 0x%0h of an open entry", line, tag));
      // in a set with a bad way a forward can be decided behind a miss entry whose filter snoop is still unsent
      if (covered(line) && !(sets.exists(key) && sets[key].bad && !lines[line].valid))
        error($sformatf("filter snoop for line 0x%0h which is tracked or has an open back-invalidate", line));
      if (lines.exists(line) && lines[line].undone_misses > 0)
        error($sformatf("second filter snoop for line 0x%0h before the first one's snoop-done", line));
      if (!lines.exists(line) || lines[line].outstanding <= open_misses(line))
        error($sformatf("filter snoop for line 0x%0h without a waiting snooped request", line));
      if (!sets.exists(key)) sets[key] = '{default: 0};
      begin
        int only;
        int count;
        count = 0;
        only = -1;
        foreach (reqs[k])
          if (!reqs[k].data[REQ_NOSNOOP_BIT] && reqs[k].data[ADDR_W-1:6] == line) begin
            count++;
            only = k;
          end
        if (count == 1) check_held(only, "filter snoop");
      end

      miss.line = line;
      miss.tag = tag;
      miss.write = data[49];
      miss.done = 1'b0;
      miss.done_time = 0;
      miss.has_way = alloc_enable && any_usable_way(key);
      miss.bad = 1'b0;
      miss.beside = 1'b0;
      miss.beside_sure = 1'b0;
      miss.forward_accepted = -1;
      miss.done_open = 0;
      // a fabric snoop of the line still unresolved may be forwarded beside the new entry or before it opened
      if (sets[key].bad)
        foreach (snoops[id])
          if (snoops[id].line == line && sets[key].bad_since < snoops[id].accepted) miss.beside = 1'b1;
      if (miss.has_way && inject_armed[slice]) begin
        miss.bad = 1'b1;
        inject_armed[slice] = 1'b0;
      end

      // allocation in an exactly predicted set
      if (miss.has_way && !sets[key].uncertain) begin
        way = -1;
        for (int w = 0; w < WAYS; w++) if (way < 0 && sets[key].way_state[w] == M_RESERVED) way = w;
        if (way < 0) way = lowest_invalid_way(key);
        if (way < 0) begin
          victim = victim_way(key);
          if (victim < 0) begin
            error($sformatf("filter snoop for line 0x%0h although every usable way of set %0d in slice %0d is pending",
                            line, key % SETS, slice));
          end else begin
            victim_line = sets[key].way_line[victim];
            make_invalid(victim_line);
            begin
              bit was;
              was = covered(victim_line);
              lines[victim_line].unknown_victims++;
              cover_update(victim_line, was);
            end
            expected_victims.push_back('{set_key: key, line: victim_line});
            way = victim;
          end
        end
        if (way >= 0) begin
          put_way_line(key, way, line);
          put_way_state(key, way, M_PENDING);
          sets[key].lru = lru_touch(sets[key].lru, way);
          if (miss.bad) put_way_bad(key, way);
        end
      end
      if (miss.bad && !sets[key].bad) begin
        sets[key].bad = 1'b1;
        sets[key].bad_since = now;
      end

      if (measure_latency) begin
        foreach (reqs[k])
          if (!reqs[k].data[REQ_NOSNOOP_BIT] && reqs[k].data[ADDR_W-1:6] == line) begin
            if (now - reqs[k].accepted - 1 > snoop_latency_max) snoop_latency_max = now - reqs[k].accepted - 1;
            latency_parity_seen[int'(reqs[k].accepted % 2)]++;
          end
      end

      misses.push_back(miss);
      lines[line].undone_misses++;
      if (slice_entries(slice) > PT_DEPTH)
        error($sformatf("slice %0d holds more than %0d open entries", slice, PT_DEPTH));
    endfunction

    function void binv_seen(logic [BINV_W-1:0] data);
      int tag;
      int key;
      int id;
      int index;
      int victim;
      logic [LINE_W-1:0] line;
      tag = int'(data[48:40]);
      line = data[LINE_W-1:0];
      id = int'(data[61:50]);
      key = set_key_of(line);
      if (!sets.exists(key)) sets[key] = '{default: 0};
      if (data[63:62] != 0) error($sformatf("back-invalidate 0x%0h has nonzero bits 63:62", data));
      if ((tag >> ENTRY_W) != slice_of(line))
        error($sformatf("back-invalidate for line 0x%0h carries tag 0x%0h of another slice", line, tag));
      if (tag % (1 << ENTRY_W) >= PT_DEPTH)
        error($sformatf("back-invalidate for line 0x%0h carries tag 0x%0h, past the %0d entries of a slice", line, tag,
                        PT_DEPTH));
      if (tag_in_use(tag)) begin
        error($sformatf("back-invalidate for line 0x%0h reuses tag 0x%0h of an open entry", line, tag));
        return;
      end

      if (!data[49]) begin
        count_victims++;
        if (id != 0) error($sformatf("victim back-invalidate for line 0x%0h carries snoop id %0d", line, id));
        index = -1;
        foreach (expected_victims[i]) if (index < 0 && expected_victims[i].line == line) index = i;
        if (index < 0)
          foreach (expected_victims[i]) if (index < 0 && expected_victims[i].set_key == key) index = i;
        if (index >= 0 && expected_victims[index].line != line) begin
          // another victim than the pseudo-LRU one: report it, then follow the filter's choice
          error($sformatf("victim back-invalidate for line 0x%0h, expected line 0x%0h of set %0d in slice %0d", line,
                          expected_victims[index].line, key % SETS, key / SETS));
          begin
            logic [LINE_W-1:0] expected_line;
            bit was;
            expected_line = expected_victims[index].line;
            expected_victims.delete(index);
            was = covered(expected_line);
            lines[expected_line].unknown_victims--;
            lines[expected_line].valid = 1'b1;
            cover_update(expected_line, was);
          end
          make_uncertain(key);
          make_invalid(line);
          add_entry(line);
        end else if (index >= 0) begin
          expected_victims.delete(index);
          lines[line].unknown_victims--;
          lines[line].entries++;
          count_victims_predicted++;
        end else if (!lines.exists(line) || !lines[line].valid) begin
          error($sformatf("victim back-invalidate for line 0x%0h which is not tracked", line));
          add_entry(line);
        end else begin
          if (!sets[key].uncertain) begin
            // victim seen before its allocation's filter snoop
            victim = victim_way(key);
            if (lowest_invalid_way(key) >= 0)
              error($sformatf("victim back-invalidate for line 0x%0h although set %0d of slice %0d has an invalid way",
                              line, key % SETS, slice_of(line)));
            else if (victim < 0 || sets[key].way_line[victim] != line)
              error($sformatf("victim back-invalidate for line 0x%0h, expected line 0x%0h (way %0d)", line,
                              victim < 0 ? '0 : sets[key].way_line[victim], victim));
            else begin
              put_way_state(key, victim, M_RESERVED);
              count_victims_predicted++;
            end
          end
          make_invalid(line);
          add_entry(line);
        end
      end else begin
        count_forwards++;
        if (!snoops.exists(id) || snoops[id].line != line) begin
          error($sformatf("forwarded back-invalidate for line 0x%0h id %0d matches no outstanding fabric snoop", line, id));
        end else begin
          if (!(covered(line) || lines[line].cover_end >= snoops[id].accepted ||
                sets[key].bad && sets[key].bad_since <= now))
            error($sformatf("fabric snoop id %0d for line 0x%0h forwarded although the line is not tracked", id, line));
          snoop_resolved(id);
        end
        // a forward beside an open miss entry of the line ends that miss with result 2; before its snoop-done
        // it surely opened beside the entry, after it the entry may already have closed
        if (sets[key].bad)
          foreach (misses[i])
            if (misses[i].line == line && misses[i].has_way) begin
              misses[i].beside = 1'b1;
              if (!misses[i].done) misses[i].beside_sure = 1'b1;
            end
        if (lines.exists(line) && lines[line].valid) begin
          make_invalid(line);
          if (!sets[key].uncertain)
            for (int w = 0; w < WAYS; w++)
              if (sets[key].way_state[w] == M_VALID && sets[key].way_line[w] == line && !sets[key].way_bad[w])
                put_way_state(key, w, M_INVALID);
        end
        add_entry(line);
      end
      binvs[tag] = '{line: line, forward: data[49]};
      ioc_lines.delete(line);
      if (slice_entries(slice_of(line)) > PT_DEPTH)
        error($sformatf("slice %0d holds more than %0d open entries", slice_of(line), PT_DEPTH));
    endfunction

    // registers
    function void register_written(int address, logic [31:0] data);
      case (address)
        1: alloc_enable = data[0];
        2: if (data[7:0] != 8'hff) way_disable = data[7:0];
        3: inject_armed = data[7:0];
        default: begin
          if (address >= 16 && address < 24 && data[31]) perr_log[address - 16] = '0;
        end
      endcase
    endfunction

    // returns 1 when the model knows the value exactly
    function bit register_expected(int address, output logic [31:0] value);
      value = '0;
      case (address)
        0: value = 32'd1;
        1: value = {31'd0, alloc_enable};
        2: value = {24'd0, way_disable};
        3: value = {24'd0, inject_armed};
        default: begin
          if (address >= 8 && address < 16) begin
            value = 32'(perr_count[address - 8]);
            return perr_exact[address - 8];
          end
          if (address >= 16 && address < 24) begin
            value = perr_log[address - 16];
            return perr_exact[address - 16];
          end
        end
      endcase
      return 1'b1;
    endfunction

    function bit idle();
      return reqs.size() == 0 && snoops.size() == 0 && misses.size() == 0 && binvs.size() == 0 &&
             expected_victims.size() == 0;
    endfunction

    function bit snooped_idle();
      foreach (reqs[k]) if (!reqs[k].data[REQ_NOSNOOP_BIT]) return 1'b0;
      return snoops.size() == 0 && misses.size() == 0 && binvs.size() == 0;
    endfunction

    function int outstanding_on(int port);
      int count;
      count = 0;
      foreach (reqs[k]) if (reqs[k].port == port) count++;
      return count;
    endfunction

    function bit request_outstanding(int port, int tag);
      return reqs.exists(port * (1 << RTAG_W) + tag);
    endfunction

    function bit snoop_outstanding(int id);
      return snoops.exists(id);
    endfunction

    function bit line_tracked(logic [LINE_W-1:0] line);
      return lines.exists(line) && lines[line].valid;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%0d requests, %0d fabric snoops, %0d filter snoops, %0d back-invalidates, %0d expected victims open",
                       reqs.size(), snoops.size(), misses.size(), binvs.size(), expected_victims.size());
      foreach (misses[i])
        if (i < 4) text = {text, $sformatf("; filter snoop tag 0x%0h line 0x%0h done %0d", misses[i].tag, misses[i].line, misses[i].done)};
      foreach (binvs[tag]) text = {text, $sformatf("; back-invalidate tag 0x%0h line 0x%0h", tag, binvs[tag].line)};
      foreach (expected_victims[i]) text = {text, $sformatf("; expected victim line 0x%0h", expected_victims[i].line)};
      return text;
    endfunction

    function void final_check();
      int shown;
      shown = 0;
      foreach (reqs[k]) begin
        if (shown < 8)
          error($sformatf("rc%0d tag %0d accepted at cycle %0d never completed (line 0x%0h, no-snoop %0d, memory request %0d)",
                          reqs[k].port, k % (1 << RTAG_W), reqs[k].accepted, reqs[k].data[ADDR_W-1:6],
                          reqs[k].data[REQ_NOSNOOP_BIT], reqs[k].mem_sent));
        shown++;
      end
      foreach (snoops[id])
        error($sformatf("fabric snoop id %0d for line 0x%0h accepted at cycle %0d never answered or forwarded", id,
                        snoops[id].line, snoops[id].accepted));
      foreach (misses[i])
        error($sformatf("filter snoop tag 0x%0h for line 0x%0h never closed by a completion", misses[i].tag,
                        misses[i].line));
      foreach (binvs[tag])
        error($sformatf("back-invalidate tag 0x%0h for line 0x%0h never closed", tag, binvs[tag].line));
      foreach (expected_victims[i])
        error($sformatf("expected victim back-invalidate for line 0x%0h was never sent", expected_victims[i].line));
      // a line kept by the I/O cache must still be tracked, unless a way of its set has bad parity
      foreach (ioc_lines[line])
        if (!(lines.exists(line) && lines[line].valid) &&
            !(sets.exists(set_key_of(line)) && sets[set_key_of(line)].bad))
          error($sformatf("the I/O cache holds line 0x%0h, which the filter no longer tracks", line));
      foreach (sets[key])
        if (!sets[key].uncertain)
          for (int w = 0; w < WAYS; w++)
            if (sets[key].way_state[w] == M_RESERVED)
              error($sformatf("victim in set %0d of slice %0d way %0d without an allocation", key % SETS, key / SETS, w));
    endfunction
  endclass

endpackage
