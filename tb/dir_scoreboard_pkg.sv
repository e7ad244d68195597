package dir_scoreboard_pkg;

  import dir_bench_pkg::*;
  import dir_model_pkg::*;

  typedef struct {
    request_t request;
    longint accept_edge;
  } pending_t;

  typedef struct {
    int slice;
    bit [31:0] line;
    bit [63:0] mask;
    int entry;
    bit seen;
    longint inv_edge;
    bit known;
    longint before_edge;
    int acks_left;
    longint last_ack_edge;
    longint evict_edge;
  } recall_t;

  typedef struct {
    response_t response;
    request_t request;
    longint request_edge;
    longint valid_edge;
    longint response_edge;
    effect_t effect;
  } answer_t;

  // matches port traffic against the reference model of each slice
  class dir_scoreboard;

    dir_slice_model model [SLICES];

    pending_t pending [int];
    int line_order [bit [31:0]][$];
    bit dead_tag [int];

    recall_t recalls [int];
    int next_recall;
    int unmatched [SLICES][$];
    int expected [SLICES][$];
    int live_by_line [bit [31:0]];
    int evicted_by_line [bit [31:0]];
    longint last_response_edge [bit [31:0]];
    longint retire_edge [bit [31:0]];
    bit entry_busy [SLICES][32];

    // invalidations of one slice in allocation order, for streams in which no victim has a
    // response in flight
    bit check_order;

    // expected register values
    longint ecc_corrected;
    longint ecc_uncorrectable;
    bit [31:0] ecc_log;
    longint ack_errors;
    longint credit_errors;

    // statistics for the tests
    longint responses;
    longint evictions;
    longint invalidations;
    longint acks;
    longint repeat_recalls;
    answer_t last_answer [int];
    bit keep_answers;
    int last_eviction_slice;
    bit [31:0] last_victim [SLICES];
    longint eviction_edge [SLICES];

    function new();
      for (int s = 0; s < SLICES; s++) begin
        model[s] = new(s);
      end
      clear();
    endfunction

    function void clear();
      pending.delete();
      line_order.delete();
      recalls.delete();
      for (int s = 0; s < SLICES; s++) begin
        unmatched[s].delete();
        expected[s].delete();
        model[s].reset();
        for (int e = 0; e < 32; e++) begin
          entry_busy[s][e] = 0;
        end
      end
      live_by_line.delete();
      evicted_by_line.delete();
      last_response_edge.delete();
      retire_edge.delete();
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      ecc_log = '0;
      ack_errors = 0;
      credit_errors = 0;
    endfunction

    // everything inside the block is discarded by rst_n
    function void core_reset();
      foreach (pending[tag]) begin
        dead_tag[tag] = 1;
      end
      clear();
    endfunction

    function void request_accepted(request_t request, longint edge_index);
      pending_t entry;
      int tag;
      tag = int'(request.tag);
      if (pending.exists(tag) || dead_tag.exists(tag)) begin
        fail($sformatf("bench reused tag %0d", tag));
      end
      entry.request = request;
      entry.accept_edge = edge_index;
      pending[tag] = entry;
      line_order[request.addr].push_back(tag);
    endfunction

    function bit idle();
      return pending.size() == 0;
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    function answer_t response_accepted(response_t response, longint valid_edge, longint accept_edge);
      int tag;
      request_t request;
      effect_t effect;
      bit [31:0] addr;
      int slice;
      answer_t answer;
      int id;

      tag = int'(response.tag);
      if (dead_tag.exists(tag)) begin
        fail($sformatf("response with tag %0h of a request discarded by reset", tag));
      end
      if (!pending.exists(tag)) begin
        fail($sformatf("response with unknown tag %0h", tag));
      end
      request = pending[tag].request;
      answer.request_edge = pending[tag].accept_edge;
      addr = request.addr;
      slice = slice_of(addr);

      // per-line order
      if (line_order[addr].size() == 0 || line_order[addr][0] != tag) begin
        fail($sformatf("line %08h answered out of order: tag %0h before tag %0h", addr, tag, line_order[addr][0]));
      end
      void'(line_order[addr].pop_front());
      if (line_order[addr].size() == 0) begin
        line_order.delete(addr);
      end

      effect = model[slice].apply(request);
      if (response.opcode != request.opcode || response.status != effect.status || response.state != effect.state
          || response.mask != effect.mask || response.reserved != '0) begin
        fail($sformatf("response tag %0h line %08h slice %0d op %0d agent %0d: expected opcode %0d status %0b state %0d mask %016h, got opcode %0d status %0b state %0d mask %016h reserved %0h",
                       tag, addr, slice, request.opcode, request.agent, request.opcode, effect.status, effect.state, effect.mask,
                       response.opcode, response.status, response.state, response.mask, response.reserved));
      end

      // a request after an eviction of its line is answered only after the recall retired
      if (evicted_by_line.exists(addr)) begin
        id = evicted_by_line[addr];
        if (!recalls[id].seen || recalls[id].acks_left != 0) begin
          fail($sformatf("response tag %0h to line %08h while its recall (entry %0d) is still live", tag, addr, recalls[id].entry));
        end
        if (valid_edge < recalls[id].last_ack_edge + 2) begin
          fail($sformatf("response tag %0h to line %08h valid at edge %0d, before its recall's last acknowledgment at edge %0d took effect",
                         tag, addr, valid_edge - 1, recalls[id].last_ack_edge));
        end
        evicted_by_line.delete(addr);
      end

      if (effect.evicted) begin
        eviction_known(slice, effect.victim, effect.victim_mask, accept_edge);
      end
      last_response_edge[addr] = accept_edge;

      ecc_corrected += effect.corrected;
      ecc_uncorrectable += effect.uncorrectable;
      if (effect.uncorrectable != 0) begin
        ecc_log = {1'b1, 16'd0, 3'(slice), 9'(effect.log_set), 3'(effect.log_way)};
      end

      pending.delete(tag);
      responses++;
      answer.response = response;
      answer.request = request;
      answer.valid_edge = valid_edge;
      answer.response_edge = accept_edge;
      answer.effect = effect;
      if (keep_answers) begin
        last_answer[tag] = answer;
      end
      return answer;
    endfunction

    function void eviction_known(int slice, bit [31:0] victim, bit [63:0] mask, longint edge_index);
      int id;
      int found;
      longint earlier;
      earlier = last_response_edge.exists(victim) ? last_response_edge[victim] : -1;
      evictions++;
      last_victim[slice] = victim;
      eviction_edge[slice] = edge_index;
      found = -1;
      foreach (unmatched[slice][i]) begin
        if (found < 0 && recalls[unmatched[slice][i]].line == victim) begin
          found = i;
        end
      end
      if (check_order && (found > 0 || (found < 0 && unmatched[slice].size() > 0))) begin
        fail($sformatf("slice %0d sent the invalidation of line %08h (entry %0d) before that of line %08h, whose recall was allocated earlier",
                       slice, recalls[unmatched[slice][0]].line, recalls[unmatched[slice][0]].entry, victim));
      end
      if (found >= 0) begin
        id = unmatched[slice][found];
        unmatched[slice].delete(found);
        check_invalidation(id, mask, earlier);
        recalls[id].known = 1;
        recalls[id].before_edge = earlier;
        recalls[id].evict_edge = edge_index;
      end else begin
        id = next_recall++;
        recalls[id] = '{slice: slice, line: victim, mask: mask, entry: -1, seen: 0, inv_edge: -1, known: 1,
                        before_edge: earlier, acks_left: popcount(mask), last_ack_edge: -1, evict_edge: edge_index};
        expected[slice].push_back(id);
      end
      evicted_by_line[victim] = id;
    endfunction

    function void check_invalidation(int id, bit [63:0] mask, longint earlier);
      if (recalls[id].mask != mask) begin
        fail($sformatf("invalidation of line %08h slice %0d: expected mask %016h, got %016h",
                       recalls[id].line, recalls[id].slice, mask, recalls[id].mask));
      end
      if (recalls[id].inv_edge <= earlier) begin
        fail($sformatf("invalidation of line %08h left at edge %0d, not after the response accepted at edge %0d",
                       recalls[id].line, recalls[id].inv_edge, earlier));
      end
    endfunction

    function void invalidation(invalidation_t inv, longint edge_index);
      int slice;
      int id;
      int found;
      slice = int'(inv.slice);
      invalidations++;
      if (slice != int'(slice_of(inv.addr))) begin
        fail($sformatf("invalidation of line %08h carries slice %0d, its slice is %0d", inv.addr, inv.slice, slice_of(inv.addr)));
      end
      if (int'(inv.entry) >= RECALL_ENTRIES) begin
        fail($sformatf("invalidation of line %08h carries entry %0d, out of range (%0d entries)", inv.addr, inv.entry, RECALL_ENTRIES));
      end
      if (entry_busy[slice][inv.entry]) begin
        fail($sformatf("invalidation of line %08h uses entry %0d of slice %0d, which still has acknowledgments due", inv.addr, inv.entry, slice));
      end
      if (inv.mask == '0) begin
        fail($sformatf("invalidation of line %08h with an empty mask", inv.addr));
      end
      if (live_by_line.exists(inv.addr)) begin
        fail($sformatf("second invalidation of line %08h while the first still has acknowledgments due", inv.addr));
      end

      // a recall of a line whose oldest unanswered request was accepted before its last recall ended
      if (line_order.exists(inv.addr) && retire_edge.exists(inv.addr)
          && pending[line_order[inv.addr][0]].accept_edge <= retire_edge[inv.addr]) begin
        repeat_recalls++;
      end

      found = -1;
      foreach (expected[slice][i]) begin
        if (found < 0 && recalls[expected[slice][i]].line == inv.addr) begin
          found = i;
        end
      end
      if (check_order && (found > 0 || (found < 0 && expected[slice].size() > 0))) begin
        fail($sformatf("slice %0d sent the invalidation of line %08h (entry %0d) before that of line %08h, whose recall was allocated earlier",
                       slice, inv.addr, inv.entry, recalls[expected[slice][0]].line));
      end
      if (found >= 0) begin
        id = expected[slice][found];
        expected[slice].delete(found);
        recalls[id].seen = 1;
        recalls[id].inv_edge = edge_index;
        recalls[id].entry = int'(inv.entry);
        check_invalidation(id, inv.mask, recalls[id].before_edge);
      end else begin
        id = next_recall++;
        recalls[id] = '{slice: slice, line: inv.addr, mask: inv.mask, entry: int'(inv.entry), seen: 1, inv_edge: edge_index,
                        known: 0, before_edge: -1, acks_left: popcount(inv.mask), last_ack_edge: -1, evict_edge: -1};
        unmatched[slice].push_back(id);
      end
      live_by_line[inv.addr] = id;
      entry_busy[slice][inv.entry] = 1;
    endfunction

    function bit recall_live(bit [31:0] addr);
      return live_by_line.exists(addr);
    endfunction

    // surplus acknowledgments are sent on purpose only to lines with no recall due
    function void acknowledgment(bit [31:0] addr, bit surplus, longint edge_index);
      int id;
      acks++;
      if (surplus) begin
        if (live_by_line.exists(addr)) begin
          fail($sformatf("bench sent a surplus acknowledgment to line %08h, whose recall is live", addr));
        end
        if (ack_errors < 32'hFFFF_FFFF) begin
          ack_errors++;
        end
        return;
      end
      if (!live_by_line.exists(addr)) begin
        fail($sformatf("acknowledgment of line %08h matches no invalidation", addr));
      end
      id = live_by_line[addr];
      recalls[id].acks_left--;
      if (recalls[id].acks_left == 0) begin
        recalls[id].last_ack_edge = edge_index;
        retire_edge[addr] = edge_index;
        live_by_line.delete(addr);
        entry_busy[recalls[id].slice][recalls[id].entry] = 0;
      end
    endfunction

    function void surplus_credit();
      if (credit_errors < 32'hFFFF_FFFF) begin
        credit_errors++;
      end
    endfunction

    function void arm(int slice, int count);
      model[slice].arm(count);
    endfunction

    function int slice_evictions_pending();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++) begin
        count += expected[s].size() + unmatched[s].size();
      end
      return count;
    endfunction

    function void final_check();
      if (pending.size() != 0) begin
        foreach (pending[tag]) begin
          fail($sformatf("request tag %0h line %08h accepted at edge %0d got no response", tag, pending[tag].request.addr, pending[tag].accept_edge));
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (expected[s].size() != 0) begin
          fail($sformatf("slice %0d evicted line %08h but sent no invalidation", s, recalls[expected[s][0]].line));
        end
        if (unmatched[s].size() != 0) begin
          fail($sformatf("slice %0d sent an invalidation of line %08h that no eviction explains", s, recalls[unmatched[s][0]].line));
        end
      end
      if (live_by_line.size() != 0) begin
        foreach (live_by_line[addr]) begin
          fail($sformatf("recall of line %08h still has acknowledgments due at the end", addr));
        end
      end
    endfunction

  endclass

  dir_scoreboard board;

endpackage
