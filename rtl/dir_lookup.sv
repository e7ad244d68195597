module dir_lookup
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_done,

  // request sources
  input  logic input_valid,
  input  logic [58:0] input_request,
  output logic input_take,
  input  logic replay_valid,
  input  logic replay_issuable,
  output logic [1:0] bank_full,
  input  logic [58:0] replay_request,
  input  logic [RECALL_INDEX_BITS-1:0] replay_entry,
  output logic replay_take,
  output logic replay_insert,
  output logic [58:0] replay_insert_request,
  output logic [RECALL_INDEX_BITS-1:0] replay_insert_entry,

  // SRAM read port, registered at the macros
  output logic read_valid,
  output logic read_bank,
  output logic [7:0] read_row,
  input  logic [1:0][3:0][127:0] read_data,

  // forwarding table
  output logic [8:0] lookup_set,
  input  logic [3:0] lookup_hit,
  input  logic [3:0][1:0][56:0] lookup_data,
  input  logic [1:0][56:0] last_data,
  output logic create,
  output logic create_enable,
  output logic [8:0] create_set,
  output logic [1:0] create_pair,
  output logic [1:0][56:0] create_data,
  output logic create_inject_way,
  output logic create_update,
  output logic repair,
  output logic [8:0] repair_set,
  output logic [1:0] repair_pair,
  output logic [1:0][56:0] repair_data,
  output logic read3_move,
  output logic [8:0] read3_set,
  output logic read4_held,
  output logic [8:0] read4_set,
  input  logic [1:0][2:0] queue_count,

  // recall buffer
  output logic [31:0] compare_line,
  input  logic [RECALL_ENTRIES-1:0] compare_match,
  input  logic [RECALL_ENTRIES-1:0] recall_busy,
  input  logic [RECALL_ENTRIES-1:0] recall_taken,
  input  logic [RECALL_ENTRIES-1:0][RECALL_ENTRIES-1:0] recall_newer,
  input  logic recall_free_any,
  output logic allocate,
  output logic [31:0] fill_line,
  output logic fill_format,
  output logic [4:0] fill_count,
  output logic [23:0] fill_sharers,
  output logic [RECALL_ENTRIES-1:0] wait_add,
  output logic wait_remove,
  output logic [RECALL_INDEX_BITS-1:0] wait_remove_index,
  output logic response_push,
  output logic [31:0] response_line,
  input  logic response_credit,

  // response register
  output logic rsp_valid,
  output logic [49:0] rsp_data,

  // ECC findings of a request that takes effect
  output logic error_valid,
  output logic [8:0] error_set,
  output logic [7:0] error_corrected,
  output logic [7:0] error_uncorrectable
);

  localparam int IB = RECALL_INDEX_BITS;
  localparam int RETRY_ENTRIES = 3;

  typedef struct packed {
    slice_request_t request;
    logic replay;
    logic [IB-1:0] entry;
  } issued_t;

  // hold of S4 and S5
  logic hold;
  logic hold_q;

  // S2 address, S3 read, S4 read register
  logic stage2_valid_q;
  issued_t stage2_q;
  logic stage3_valid_q;
  issued_t stage3_q;
  logic stage4_valid_q;
  issued_t stage4_q;
  logic [3:0][127:0] stage4_raw_q;

  // retry queue, oldest in slot 0
  logic [RETRY_ENTRIES-1:0] retry_valid_q;
  issued_t [RETRY_ENTRIES-1:0] retry_q;

  // S5 compare and allocation
  logic stage5_valid_q;
  issued_t stage5_q;
  entry_t [7:0] stage5_way_q;
  logic [7:0] stage5_corrected_q;
  logic [7:0] stage5_uncorrectable_q;
  logic [3:0] stage5_last_q;
  logic [7:0] stage5_second_q;
  logic stage5_first_set_q;
  logic stage5_first_line_q;
  logic stage5_second_set_q;
  logic stage5_second_line_q;
  logic [7:0] stage5_fresh_q;
  logic [RECALL_ENTRIES-1:0] stage5_match_q;

  // S6 victim and pair
  logic stage6_valid_q;
  issued_t stage6_q;
  entry_t [7:0] stage6_way_q;
  logic [7:0] stage6_corrected_q;
  logic [7:0] stage6_uncorrectable_q;
  logic stage6_divert_q;
  logic [RECALL_ENTRIES-1:0] stage6_divert_first_q;
  logic stage6_hit_q;
  logic stage6_target_q;
  logic stage6_known_q;
  logic stage6_unknown_q;
  logic [7:0] stage6_victim_q;
  logic [7:0] stage6_write_q;
  logic [3:0] stage6_last_q;

  // S7 update and response
  logic stage7_valid_q;
  slice_request_t stage7_request_q;
  logic stage7_divert_q;
  logic [IB-1:0] stage7_divert_entry_q;
  logic stage7_hit_q;
  logic stage7_target_q;
  logic stage7_unknown_q;
  logic [2:0] stage7_way_q;
  entry_t [1:0] stage7_pair_q;
  logic stage7_pair_error_q;
  logic stage7_uncorrectable_q;
  logic stage7_may_write_q;
  logic [7:0] stage7_corrected_q;
  logic [7:0] stage7_uncorrectable_way_q;
  logic [3:0] stage7_last_q;

  // issue counters
  logic [3:0] reserved_q;
  logic [4:0] credits_q;
  logic [2:0] pointer_q;

  // S1 issue
  // requests sent back from S3 go first, then replays, then new requests. A
  // new request also needs a replay place for itself on top of those held
  // by requests in S1 to S6. Every read needs room in its bank's write
  // queue, counting the write that S7 may add in this cycle. Issue waits for
  // the hold of the last cycle only, and a request issued into a hold goes
  // to the retry queue.
  issued_t candidate;
  logic from_retry;
  logic [1:0] queue_full;
  logic issue;
  logic first_issue;

  assign from_retry = retry_valid_q[0];

  always_comb begin
    if (from_retry) begin
      candidate = retry_q[0];
    end else begin
      candidate.request = slice_request_t'(replay_valid ? replay_request : input_request);
      candidate.replay = replay_valid;
      candidate.entry = replay_entry;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_full
    logic adds;
    assign adds = stage7_valid_q && stage7_may_write_q && stage7_request_q.addr[0] == 1'(bank);
    assign queue_full[bank] = queue_count[bank] == 3'(WRITE_QUEUE_DEPTH) || (queue_count[bank] == 3'(WRITE_QUEUE_DEPTH - 1) && adds);
  end

  // the replay queue checks the bank of its oldest ready request itself
  assign bank_full = queue_full;

  always_comb begin
    if (from_retry) begin
      issue = !queue_full[retry_q[0].request.addr[0]];
    end else if (replay_valid) begin
      issue = replay_issuable;
    end else begin
      issue = input_valid && !queue_full[input_request[0]] && reserved_q < 4'(REPLAY_ENTRIES);
    end
    issue = issue && init_done && !hold_q;
  end

  assign first_issue = issue && !from_retry;
  assign input_take = first_issue && !replay_valid;
  assign replay_take = first_issue && replay_valid;

  assign read_valid = issue;
  assign read_bank = candidate.request.addr[0];
  assign read_row = candidate.request.addr[8:1];

  // S2 to S4 movement
  // a request in S3 that cannot enter S4 has lost its read data, because the
  // macro output changes with the next access to its bank. It goes back to
  // the retry queue with every younger request of S2 and S1, in order.
  logic spill;

  assign spill = hold && stage4_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_q <= '0;
      stage3_valid_q <= 1'b0;
      stage3_q <= '0;
    end else begin
      stage2_valid_q <= issue && !spill;
      stage3_valid_q <= stage2_valid_q && !spill;
      if (issue) begin
        stage2_q <= candidate;
      end
      stage3_q <= stage2_q;
    end
  end

  // retry queue
  // the requests in S3 and S2 are older than any request in the queue, and
  // those of the queue are older than anything else. At most three requests
  // are ever in S2, S3 and the queue together.
  logic [4:0] spill_valid;
  issued_t [4:0] spill_source;
  logic [RETRY_ENTRIES-1:0] retry_valid_next;
  issued_t [RETRY_ENTRIES-1:0] retry_next;

  assign spill_valid[0] = stage3_valid_q;
  assign spill_source[0] = stage3_q;
  assign spill_valid[1] = stage2_valid_q;
  assign spill_source[1] = stage2_q;
  assign spill_valid[2] = from_retry || issue;
  assign spill_source[2] = candidate;
  assign spill_valid[3] = retry_valid_q[1];
  assign spill_source[3] = retry_q[1];
  assign spill_valid[4] = retry_valid_q[2];
  assign spill_source[4] = retry_q[2];

  always_comb begin
    int filled;
    retry_valid_next = '0;
    retry_next = retry_q;
    filled = 0;
    if (spill) begin
      for (int source = 0; source < 5; source++) begin
        if (spill_valid[source] && filled < RETRY_ENTRIES) begin
          retry_valid_next[filled] = 1'b1;
          retry_next[filled] = spill_source[source];
          filled = filled + 1;
        end
      end
    end else if (issue && from_retry) begin
      retry_valid_next = {1'b0, retry_valid_q[RETRY_ENTRIES-1:1]};
      retry_next = {retry_q[RETRY_ENTRIES-1], retry_q[RETRY_ENTRIES-1:1]};
    end else begin
      retry_valid_next = retry_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid_q <= '0;
      retry_q <= '0;
    end else begin
      retry_valid_q <= retry_valid_next;
      retry_q <= retry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && spill) begin
      assert (3'(spill_valid[0]) + 3'(spill_valid[1]) + 3'(spill_valid[2]) + 3'(spill_valid[3]) + 3'(spill_valid[4]) <= 3'(RETRY_ENTRIES));
    end
  end

  // S3 read data, even or odd bank in each pair
  logic stage4_load;
  logic raw_clk;

  assign stage4_load = stage3_valid_q && !spill;

  // The gate opens on the registered S3 valid alone, so that its enable is
  // ready early in the cycle: the gate's clock arrives ahead of the
  // registers below it. The late spill only holds the register.
  dir_clock_gate u_raw_gate (
    .clk(clk),
    .enable(stage3_valid_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (!rst_n) begin
      stage4_raw_q <= '0;
    end else if (!spill) begin
      stage4_raw_q <= stage3_q.request.addr[0] ? read_data[1] : read_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid_q <= 1'b0;
      stage4_q <= '0;
    end else if (!spill) begin
      stage4_valid_q <= stage3_valid_q;
      stage4_q <= stage3_q;
    end
  end

  assign read3_move = stage4_load;
  assign read3_set = stage3_q.request.addr[8:0];
  assign read4_held = spill;
  assign read4_set = stage4_q.request.addr[8:0];

  // reserved bits are written as zero and read as zero, so no register
  // downstream of S4 keeps them
  function automatic entry_t cleared(entry_t entry);
    entry_t result;
    result = entry;
    result.reserved = '0;
    return result;
  endfunction

  // S4 ECC check and correction, newest entries from the forwarding table
  entry_t [7:0] stage4_way;
  logic [7:0] stage4_corrected;
  logic [7:0] stage4_uncorrectable;

  assign lookup_set = stage4_q.request.addr[8:0];

  for (genvar way = 0; way < 8; way++) begin : g_decode
    logic [56:0] decoded;
    logic single;
    logic double;

    dir_ecc_decode u_decode (
      .code(stage4_raw_q[way / 2][64 * (way % 2) +: 64]),
      .data(decoded),
      .corrected(single),
      .uncorrectable(double)
    );

    assign stage4_way[way] = cleared(entry_t'(lookup_hit[way / 2] ? lookup_data[way / 2][way % 2] : decoded));
    assign stage4_corrected[way] = single && !lookup_hit[way / 2];
    assign stage4_uncorrectable[way] = double && !lookup_hit[way / 2];
  end

  // S5 updates newer than the lookup in S4
  // the table write made at the last edge came from the request three ahead.
  // The requests one and two ahead, in S6 and S7, have not written yet, and
  // only their allocations and read-own hits have a result known here.
  // While S5 holds, its register takes the merged ways, so every update is
  // applied in the cycle after it was made.
  slice_request_t request5;
  logic [8:0] set5;
  logic [22:0] tag5;
  logic [3:0] opcode5;
  logic allocating5;
  entry_t first_entry;
  entry_t second_entry;
  entry_t [7:0] way_entry;
  logic [7:0] corrected;
  logic [7:0] uncorrectable;
  logic [7:0] from_first;

  assign request5 = stage5_q.request;
  assign set5 = request5.addr[8:0];
  assign tag5 = request5.addr[31:9];
  assign opcode5 = request5.opcode;
  assign allocating5 = !request5.noop && (opcode5 == OP_READ_SHARED || opcode5 == OP_READ_OWN);

  function automatic entry_t known_entry(logic [22:0] tag, logic [3:0] opcode, logic [5:0] agent);
    entry_t entry;
    entry = '0;
    entry.tag = tag;
    entry.state = opcode == OP_READ_OWN ? STATE_EXCLUSIVE : STATE_SHARED;
    entry.format = FORMAT_POINTER;
    entry.count = 5'd1;
    entry.sharers = {18'd0, agent};
    return entry;
  endfunction

  assign first_entry = known_entry(stage6_q.request.addr[31:9], stage6_q.request.opcode, stage6_q.request.agent);
  assign second_entry = known_entry(stage7_request_q.addr[31:9], stage7_request_q.opcode, stage7_request_q.agent);
  assign from_first = stage6_valid_q && stage6_known_q && stage5_first_set_q ? stage6_write_q : 8'd0;

  for (genvar way = 0; way < 8; way++) begin : g_newest
    logic replaced;

    assign replaced = from_first[way] || stage5_second_q[way] || stage5_last_q[way / 2];
    assign way_entry[way] = cleared(from_first[way] ? first_entry
      : stage5_second_q[way] ? second_entry
      : stage5_last_q[way / 2] ? last_data[way % 2]
      : stage5_way_q[way]);
    assign corrected[way] = stage5_corrected_q[way] && !replaced;
    assign uncorrectable[way] = stage5_uncorrectable_q[way] && !replaced;
  end

  // S5 tag compare
  // each source is compared on its own and the flags pick the result, which
  // keeps the merge off the compare. Known entries are valid, and their
  // line compare was made in S4.
  logic [7:0] way_valid;
  logic [7:0] way_hit;
  logic hit;
  logic [7:0][6:0] sharer_count;
  logic [1:0] last_valid;
  logic [1:0] last_hit;

  for (genvar half = 0; half < 2; half++) begin : g_last_compare
    entry_t last_entry;
    logic unused_last;
    assign last_entry = entry_t'(last_data[half]);
    assign last_valid[half] = last_entry.state != STATE_INVALID;
    assign last_hit[half] = last_valid[half] && last_entry.tag == tag5;
    assign unused_last = ^{last_entry.reserved, last_entry.sharers, last_entry.count, last_entry.format};
  end

  for (genvar way = 0; way < 8; way++) begin : g_compare
    logic stored_valid;
    logic stored_hit;

    assign stored_valid = stage5_way_q[way].state != STATE_INVALID && !stage5_uncorrectable_q[way];
    assign stored_hit = stored_valid && stage5_way_q[way].tag == tag5;
    assign way_valid[way] = from_first[way] || stage5_second_q[way] || (stage5_last_q[way / 2] ? last_valid[way % 2] : stored_valid);
    assign way_hit[way] = from_first[way] ? stage5_first_line_q
      : stage5_second_q[way] ? stage5_second_line_q
      : stage5_last_q[way / 2] ? last_hit[way % 2]
      : stored_hit;
    assign sharer_count[way] = way_entry[way].format == FORMAT_COARSE ? {way_entry[way].count, 2'b00} : {2'b00, way_entry[way].count};
  end

  assign hit = |way_hit;

  // S5 victim selection
  logic [7:0] victim_one;
  logic evict;

  dir_victim_select u_victim (
    .valid(way_valid),
    .sharer_count(sharer_count),
    .pointer(pointer_q),
    .way_one(victim_one),
    .evict(evict)
  );

  // S5 recall match
  // the 32-bit compares with the recall lines are made in S4. The recall
  // entry taken at the last edge gets its line only at the next one, so the
  // request behind compares with the victim of S6 instead, from the way
  // compares made in S4. While S5 holds, the match register keeps the
  // result.
  //
  // A line has at most one recall with acknowledgments due, its newest, and
  // older matching entries still hold requests waiting. A request waits on
  // the oldest matching entry, behind every request of its line, and a
  // replayed request skips the entry it waited on and every older one. So
  // requests of a line only move to newer entries and keep their order.
  logic [RECALL_ENTRIES-1:0] recall_match;
  logic [RECALL_ENTRIES-1:0] recall_hit;
  logic [RECALL_ENTRIES-1:0] divert_first;
  logic [RECALL_ENTRIES-1:0] skipped;
  logic fresh_match;
  logic divert;

  assign fresh_match = stage5_first_set_q && |(stage6_victim_q & stage5_fresh_q);

  always_comb begin
    skipped = '0;
    for (int entry = 0; entry < RECALL_ENTRIES; entry++) begin
      if (stage5_q.entry == IB'(entry)) begin
        skipped = recall_newer[entry];
        skipped[entry] = 1'b1;
      end
    end
    if (!stage5_q.replay) begin
      skipped = '0;
    end
  end

  for (genvar entry = 0; entry < RECALL_ENTRIES; entry++) begin : g_recall
    assign recall_match[entry] = recall_taken[entry] ? fresh_match : stage5_match_q[entry];
    assign recall_hit[entry] = recall_busy[entry] && recall_match[entry] && !skipped[entry];
    assign divert_first[entry] = recall_hit[entry] && !(|(recall_hit & recall_newer[entry]));
  end

  assign divert = |recall_hit;

  // S5 allocation and hold
  // a read-shared or drop hit in S6 or S7 has a new count, and a drop also
  // a new state, known only at the end of its S7. A read-shared or read-own
  // of the same set waits for that write only where the result decides its
  // own: behind a drop of its own line, which may leave the line absent,
  // behind a drop of another line when it misses, because the drop may free
  // a way, and behind a read-shared of another line when it misses in a full
  // set, because victim selection reads the counts. A request that will be
  // answered takes its response credit here, and waits for one.
  logic need_victim;
  logic allocating_miss;
  logic first_hazard;
  logic second_hazard;
  logic hazard;
  logic advance5;

  assign need_victim = !divert && allocating5 && !hit && evict;
  assign allocating_miss = !divert && allocating5 && !hit;
  assign first_hazard = stage6_valid_q && stage6_unknown_q && stage5_first_set_q && (stage6_q.request.opcode == OP_DROP
    ? (stage5_first_line_q ? !divert && allocating5 : allocating_miss)
    : !stage5_first_line_q && need_victim);
  assign second_hazard = stage7_valid_q && stage7_unknown_q && stage5_second_set_q && (stage7_request_q.opcode == OP_DROP
    ? (stage5_second_line_q ? !divert && allocating5 : allocating_miss)
    : !stage5_second_line_q && need_victim);
  assign hazard = first_hazard || second_hazard;
  assign hold = stage5_valid_q && (hazard || (need_victim && !recall_free_any) || (!divert && credits_q == 5'd0));
  assign advance5 = stage5_valid_q && !hold;
  assign allocate = advance5 && need_victim;

  // S5 target way
  // a request writes at most one pair: the one of its hit or allocated way,
  // else the lowest pair with an entry to correct or drop.
  logic target;
  logic known;
  logic unknown;
  logic [7:0] error_ways;
  logic [7:0] lowest_error;
  logic [7:0] write_one;

  assign target = !divert && !request5.noop
    && (hit ? (opcode5 == OP_READ_SHARED || opcode5 == OP_READ_OWN || opcode5 == OP_DROP) : allocating5);
  assign known = target && (!hit || opcode5 == OP_READ_OWN);
  assign unknown = target && hit && opcode5 != OP_READ_OWN;
  assign error_ways = corrected | uncorrectable;
  assign lowest_error = error_ways & ~(error_ways - 8'd1);
  assign write_one = hit ? way_hit : allocating5 ? victim_one : lowest_error;

  // S4 to S5
  // the next S5 request is the held one or the one of S4. The flags tell it
  // which ways the requests ahead replace and whether they share its set.
  // Both candidates are compared, and the hold only picks one.
  logic [31:0] line4;
  logic [3:0] last_held;
  logic [3:0] last_moved;
  logic second_set_held;
  logic second_set_moved;
  logic second_line_held;
  logic second_line_moved;
  logic next_second_set;
  logic [7:0] next_fresh;
  logic [RECALL_ENTRIES-1:0] match4;
  logic fill_match4;
  logic stage5_load;

  assign line4 = stage4_q.request.addr;
  assign stage5_load = stage4_valid_q && !hold;
  assign second_set_held = stage6_valid_q && set5 == stage6_q.request.addr[8:0];
  assign second_set_moved = stage6_valid_q && line4[8:0] == stage6_q.request.addr[8:0];
  assign second_line_held = tag5 == stage6_q.request.addr[31:9];
  assign second_line_moved = line4[31:9] == stage6_q.request.addr[31:9];
  assign next_second_set = hold ? second_set_held : second_set_moved;

  for (genvar index = 0; index < 4; index++) begin : g_next_last
    assign last_held[index] = create && create_set == set5 && create_pair == 2'(index);
    assign last_moved[index] = create && create_set == line4[8:0] && create_pair == 2'(index);
  end

  for (genvar way = 0; way < 8; way++) begin : g_next_fresh
    assign next_fresh[way] = line4[31:9] == way_entry[way].tag;
  end

  // the entry loaded at this edge is compared with its new line
  assign compare_line = line4;
  assign fill_match4 = line4 == fill_line;

  for (genvar entry = 0; entry < RECALL_ENTRIES; entry++) begin : g_match4
    assign match4[entry] = recall_taken[entry] ? fill_match4 : compare_match[entry];
  end

  logic way_clk;

  // registered enable (hold implies a valid S5); the late hold and load
  // select below
  dir_clock_gate u_way_gate (
    .clk(clk),
    .enable(stage4_valid_q || stage5_valid_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk(way_clk)
  );

  always_ff @(posedge way_clk) begin
    if (!rst_n) begin
      stage5_way_q <= '0;
      stage5_corrected_q <= '0;
      stage5_uncorrectable_q <= '0;
    end else if (hold) begin
      stage5_way_q <= way_entry;
      stage5_corrected_q <= corrected;
      stage5_uncorrectable_q <= uncorrectable;
    end else if (stage4_valid_q) begin
      stage5_way_q <= stage4_way;
      stage5_corrected_q <= stage4_corrected;
      stage5_uncorrectable_q <= stage4_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid_q <= 1'b0;
      stage5_q <= '0;
      stage5_last_q <= '0;
      stage5_second_q <= '0;
      stage5_first_set_q <= 1'b0;
      stage5_first_line_q <= 1'b0;
      stage5_second_set_q <= 1'b0;
      stage5_second_line_q <= 1'b0;
      stage5_fresh_q <= '0;
      stage5_match_q <= '0;
    end else begin
      if (!hold) begin
        stage5_valid_q <= stage4_valid_q;
        stage5_q <= stage4_q;
      end
      stage5_last_q <= hold ? last_held : last_moved;
      stage5_second_q <= next_second_set && stage6_known_q ? stage6_write_q : 8'd0;
      stage5_second_set_q <= next_second_set;
      stage5_second_line_q <= hold ? second_line_held : second_line_moved;
      stage5_first_set_q <= advance5 && line4[8:0] == set5;
      stage5_first_line_q <= line4[31:9] == tag5;
      stage5_fresh_q <= next_fresh;
      stage5_match_q <= hold ? recall_match : match4;
    end
  end

  // S6 victim, target pair and recall entry
  logic [2:0] write_way6;
  logic [2:0] victim_way6;
  logic [1:0] pair6;
  entry_t victim6;
  entry_t [1:0] pair_entry6;
  entry_t [1:0] pair_now6;
  logic [3:0] pair_error6;
  logic from_last6;

  always_comb begin
    write_way6 = '0;
    victim_way6 = '0;
    for (int way = 0; way < 8; way++) begin
      if (stage6_write_q[way]) begin
        write_way6 = write_way6 | 3'(way);
      end
      if (stage6_victim_q[way]) begin
        victim_way6 = victim_way6 | 3'(way);
      end
    end
  end

  assign pair6 = write_way6[2:1];
  assign victim6 = stage6_way_q[victim_way6];

  for (genvar half = 0; half < 2; half++) begin : g_pair
    always_comb begin
      pair_entry6[half] = stage6_way_q[2 * pair6 + half];
      if (stage6_uncorrectable_q[2 * pair6 + half]) begin
        pair_entry6[half] = '0;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_pair_error
    assign pair_error6[index] = |(stage6_corrected_q[2*index +: 2] | stage6_uncorrectable_q[2*index +: 2]);
  end

  assign from_last6 = stage6_last_q[pair6];
  assign pair_now6 = from_last6 ? last_data : pair_entry6;

  assign fill_line = {victim6.tag, stage6_q.request.addr[8:0]};
  assign fill_format = victim6.format;
  assign fill_count = victim6.count;
  assign fill_sharers = victim6.sharers;

  assign wait_add = stage6_valid_q ? stage6_divert_first_q : '0;
  assign wait_remove = stage6_valid_q && stage6_q.replay;
  assign wait_remove_index = stage6_q.entry;

  logic [3:0] next_last7;

  for (genvar index = 0; index < 4; index++) begin : g_next_last7
    assign next_last7[index] = create && create_set == stage6_q.request.addr[8:0] && create_pair == 2'(index);
  end

  // S6 pair to repair
  // a request writes one pair, so a corrected or dropped entry in another
  // pair of its set is written back on its own. A pair written since this
  // request's lookup already holds the corrected entries.
  logic [3:0] repair_pairs6;
  logic [3:0] repair_lowest6;
  logic [1:0] repair_pair6;
  entry_t [1:0] repair_entry6;

  assign repair_pairs6 = stage6_valid_q ? pair_error6 & ~stage6_last_q & ~(4'd1 << pair6) : 4'd0;
  assign repair_lowest6 = repair_pairs6 & ~(repair_pairs6 - 4'd1);

  always_comb begin
    repair_pair6 = '0;
    for (int index = 0; index < 4; index++) begin
      if (repair_lowest6[index]) begin
        repair_pair6 = repair_pair6 | 2'(index);
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_repair
    always_comb begin
      repair_entry6[half] = stage6_way_q[2 * repair_pair6 + half];
      if (stage6_uncorrectable_q[2 * repair_pair6 + half]) begin
        repair_entry6[half] = '0;
      end
    end
  end

  logic [IB-1:0] divert_index6;

  always_comb begin
    divert_index6 = '0;
    for (int entry = 0; entry < RECALL_ENTRIES; entry++) begin
      if (stage6_divert_first_q[entry]) begin
        divert_index6 = divert_index6 | IB'(entry);
      end
    end
  end

  logic stage6_clk;

  // registered enable; the late hold keeps the register
  dir_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(stage5_valid_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    if (!rst_n) begin
      stage6_way_q <= '0;
      stage6_corrected_q <= '0;
      stage6_uncorrectable_q <= '0;
    end else if (!hold) begin
      stage6_way_q <= way_entry;
      stage6_corrected_q <= divert ? 8'd0 : corrected;
      stage6_uncorrectable_q <= divert ? 8'd0 : uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid_q <= 1'b0;
      stage6_q <= '0;
      stage6_divert_q <= 1'b0;
      stage6_divert_first_q <= '0;
      stage6_hit_q <= 1'b0;
      stage6_target_q <= 1'b0;
      stage6_known_q <= 1'b0;
      stage6_unknown_q <= 1'b0;
      stage6_victim_q <= '0;
      stage6_write_q <= '0;
      stage6_last_q <= '0;
    end else begin
      stage6_valid_q <= advance5;
      stage6_q <= stage5_q;
      stage6_divert_q <= divert;
      stage6_divert_first_q <= divert_first;
      stage6_hit_q <= hit && !divert;
      stage6_target_q <= target;
      stage6_known_q <= advance5 && known;
      stage6_unknown_q <= advance5 && unknown;
      stage6_victim_q <= victim_one;
      stage6_write_q <= write_one;
      for (int index = 0; index < 4; index++) begin
        stage6_last_q[index] <= create && create_set == set5 && create_pair == 2'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid_q <= 1'b0;
      stage7_request_q <= '0;
      stage7_divert_q <= 1'b0;
      stage7_divert_entry_q <= '0;
      stage7_hit_q <= 1'b0;
      stage7_target_q <= 1'b0;
      stage7_unknown_q <= 1'b0;
      stage7_way_q <= '0;
      stage7_pair_q <= '0;
      stage7_pair_error_q <= 1'b0;
      stage7_uncorrectable_q <= 1'b0;
      stage7_may_write_q <= 1'b0;
      stage7_corrected_q <= '0;
      stage7_uncorrectable_way_q <= '0;
      stage7_last_q <= '0;
    end else begin
      stage7_valid_q <= stage6_valid_q;
      stage7_request_q <= stage6_q.request;
      stage7_divert_q <= stage6_divert_q;
      stage7_divert_entry_q <= divert_index6;
      stage7_hit_q <= stage6_hit_q;
      stage7_target_q <= stage6_target_q;
      stage7_unknown_q <= stage6_valid_q && stage6_unknown_q;
      stage7_way_q <= write_way6;
      stage7_pair_q <= pair_now6;
      stage7_pair_error_q <= !stage6_divert_q && pair_error6[pair6] && !from_last6;
      stage7_uncorrectable_q <= |stage6_uncorrectable_q;
      stage7_may_write_q <= !stage6_divert_q && (stage6_target_q || |pair_error6);
      stage7_corrected_q <= stage6_corrected_q;
      stage7_uncorrectable_way_q <= stage6_uncorrectable_q;
      stage7_last_q <= next_last7;
    end
  end


  // replay places, response credits and rotating way pointer
  logic [3:0][3:0] reserved_step;
  logic [3:0][4:0] credits_step;
  logic leave5;

  // a request that leaves S5 without being diverted gives back its replay
  // place and takes a response credit
  assign leave5 = advance5 && !divert;

  assign reserved_step[0] = reserved_q;
  assign reserved_step[1] = reserved_q - 4'd1;
  assign reserved_step[2] = reserved_q + 4'd1;
  assign reserved_step[3] = reserved_q;

  assign credits_step[0] = credits_q;
  assign credits_step[1] = credits_q + 5'd1;
  assign credits_step[2] = credits_q - 5'd1;
  assign credits_step[3] = credits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      reserved_q <= '0;
      credits_q <= 5'(RSP_CREDITS);
      pointer_q <= '0;
    end else begin
      hold_q <= hold;
      reserved_q <= reserved_step[{input_take, leave5}];
      credits_q <= credits_step[{leave5, response_credit}];
      if (allocate) begin
        pointer_q <= pointer_q + 3'd1;
      end
    end
  end

  // S7 sharer update with the newest pair
  // the update is made for both the registered pair and the pair written at
  // the last edge, and the flag picks one, which keeps the merge off the
  // update's inputs.
  logic from_last7;
  entry_t [1:0] pair_now;
  entry_t prior;
  logic [56:0] next_stage;
  logic [56:0] next_newest;
  logic write_stage;
  logic write_last;
  logic [56:0] next_bits;
  logic changed;
  entry_t [1:0] pair_out;

  assign from_last7 = stage7_last_q[stage7_way_q[2:1]];
  assign pair_now = from_last7 ? last_data : stage7_pair_q;
  assign prior = pair_now[stage7_way_q[0]];

  dir_sharer_update u_update_stage (
    .present(stage7_hit_q),
    .prior(stage7_pair_q[stage7_way_q[0]]),
    .opcode(stage7_request_q.opcode),
    .agent(stage7_request_q.agent),
    .tag(stage7_request_q.addr[31:9]),
    .next(next_stage),
    .write(write_stage)
  );

  dir_sharer_update u_update_last (
    .present(stage7_hit_q),
    .prior(last_data[stage7_way_q[0]]),
    .opcode(stage7_request_q.opcode),
    .agent(stage7_request_q.agent),
    .tag(stage7_request_q.addr[31:9]),
    .next(next_newest),
    .write(write_last)
  );

  assign next_bits = from_last7 ? next_newest : next_stage;
  assign changed = stage7_target_q && (from_last7 ? write_last : write_stage);

  always_comb begin
    pair_out = pair_now;
    if (changed) begin
      pair_out[stage7_way_q[0]] = entry_t'(next_bits);
    end
    pair_out[0] = cleared(pair_out[0]);
    pair_out[1] = cleared(pair_out[1]);
  end

  assign create = stage7_valid_q && !stage7_divert_q && (changed || (stage7_pair_error_q && !from_last7));
  assign create_enable = stage7_valid_q && stage7_may_write_q;
  assign create_set = stage7_request_q.addr[8:0];
  assign create_pair = stage7_way_q[2:1];
  assign create_data = pair_out;
  assign create_inject_way = stage7_way_q[0];
  assign create_update = changed;

  // S6 repair of another pair, unless an update of that pair is made in this
  // cycle; the forwarding table holds it from the next edge
  assign repair = |repair_pairs6 && !next_last7[repair_pair6];
  assign repair_set = stage6_q.request.addr[8:0];
  assign repair_pair = repair_pair6;
  assign repair_data = repair_entry6;

  // S7 response and replay
  // unused pointers of a pointer-format entry are sent as copies of the
  // first one, so the spine can expand the mask without the count.
  slice_response_t response;
  logic [3:0][5:0] response_pointer;
  logic respond;

  assign respond = stage7_valid_q && !stage7_divert_q;

  always_comb begin
    response = '0;
    response.tag = stage7_request_q.tag;
    response.opcode = stage7_request_q.opcode;
    response.status[STATUS_REQUEST_ERROR] = stage7_request_q.noop;
    response.status[STATUS_UNCORRECTABLE] = stage7_uncorrectable_q;
    if (stage7_hit_q && !stage7_request_q.noop) begin
      response.state = prior.state;
      response.format = prior.format;
      response.sharers = prior.format == FORMAT_POINTER ? response_pointer : prior.sharers;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_response_pointer
    assign response_pointer[slot] = prior.count > 5'(slot) ? prior.sharers[6*slot +: 6] : prior.sharers[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= respond;
      if (respond) begin
        rsp_data <= response;
      end
    end
  end

  assign response_push = respond;
  assign response_line = stage7_request_q.addr;

  assign replay_insert = stage7_valid_q && stage7_divert_q;
  assign replay_insert_request = stage7_request_q;
  assign replay_insert_entry = stage7_divert_entry_q;

  assign error_valid = respond && (|stage7_corrected_q || |stage7_uncorrectable_way_q);
  assign error_set = stage7_request_q.addr[8:0];
  assign error_corrected = stage7_corrected_q;
  assign error_uncorrectable = stage7_uncorrectable_way_q;

  logic unused;

  assign unused = ^{victim6.reserved, victim6.state, prior.reserved, prior.tag, request5.tag, request5.agent};

  // a diverted request always has a replay place, and credits never exceed their start
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(divert_first));
      assert (reserved_q <= 4'(REPLAY_ENTRIES));
      assert (credits_q <= 5'(RSP_CREDITS));
    end
  end

endmodule
