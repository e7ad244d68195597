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

  // SRAM read port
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
  output logic [8:0] create_set,
  output logic [1:0] create_pair,
  output logic [1:0][56:0] create_data,
  output logic create_inject_way,
  output logic stage2_valid,
  output logic [8:0] stage2_set,
  output logic stage2_advance,
  output logic stage3_valid,
  output logic [8:0] stage3_set,
  output logic stage3_advance,
  input  logic [1:0][2:0] queue_count,

  // recall buffer
  output logic [31:0] compare_line,
  input  logic [RECALL_ENTRIES-1:0] compare_match,
  input  logic [RECALL_ENTRIES-1:0] recall_busy,
  input  logic recall_last_valid,
  input  logic [RECALL_INDEX_BITS-1:0] recall_last_index,
  input  logic [31:0] recall_last_line,
  input  logic recall_free_any,
  output logic allocate,
  output logic [31:0] allocate_line,
  output logic allocate_format,
  output logic [4:0] allocate_count,
  output logic [23:0] allocate_sharers,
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

  // stall of S1 to S4
  logic stall;
  logic stall_q;

  // S2 register
  logic stage2_valid_q;
  logic stage2_fresh_q;
  slice_request_t stage2_request_q;
  logic stage2_replay_q;
  logic [IB-1:0] stage2_entry_q;
  logic spare_valid_q;
  slice_request_t spare_request_q;
  logic spare_replay_q;
  logic [IB-1:0] spare_entry_q;

  // S3 register (read register)
  logic stage3_valid_q;
  slice_request_t stage3_request_q;
  logic stage3_replay_q;
  logic [IB-1:0] stage3_entry_q;
  logic [3:0][127:0] stage3_raw_q;

  // S4 register
  logic stage4_valid_q;
  slice_request_t stage4_request_q;
  logic stage4_replay_q;
  logic [IB-1:0] stage4_entry_q;
  entry_t [7:0] stage4_way_q;
  logic [7:0] stage4_corrected_q;
  logic [7:0] stage4_uncorrectable_q;
  logic [RECALL_ENTRIES-1:0] stage4_match_q;
  logic [3:0] stage4_merge_q;
  logic [7:0] stage4_ahead_q;
  logic stage4_hazard_q;
  entry_t [7:0] way_entry;
  logic [7:0] corrected;
  logic [7:0] uncorrectable;

  // S5 register
  logic stage5_valid_q;
  slice_request_t stage5_request_q;
  logic stage5_divert_q;
  logic [IB-1:0] stage5_divert_entry_q;
  logic stage5_hit_q;
  logic stage5_target_q;
  logic [2:0] stage5_way_q;
  entry_t [1:0] stage5_pair_q;
  logic stage5_pair_error_q;
  logic stage5_uncorrectable_q;
  logic stage5_may_write_q;
  logic [7:0] stage5_corrected_q;
  logic [7:0] stage5_uncorrectable_way_q;
  logic [3:0] stage5_merge_q;

  // issue counters
  logic [3:0] reserved_q;
  logic [4:0] credits_q;
  logic [2:0] pointer_q;

  // S1 issue
  // replays go ahead of new requests. A new request also needs a replay place
  // for itself on top of those held by requests in S1 to S5, and every
  // request needs a response credit and room in its bank's write queue,
  // counting the write that S5 may add in this cycle. Issue does not wait
  // for the stall of this cycle: a request issued into a held S2 waits in
  // the spare register, and the registered stall stops the next issue.
  slice_request_t candidate;
  logic candidate_bank;
  logic [1:0] queue_full;
  logic reread;
  logic issue;
  logic stage2_load;

  assign candidate = slice_request_t'(replay_valid ? replay_request : input_request);
  assign candidate_bank = candidate.addr[0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_full
    logic adds;
    assign adds = stage5_valid_q && stage5_may_write_q && stage5_request_q.addr[0] == 1'(bank);
    assign queue_full[bank] = queue_count[bank] == 3'(WRITE_QUEUE_DEPTH) || (queue_count[bank] == 3'(WRITE_QUEUE_DEPTH - 1) && adds);
  end

  // a request held in S2 has lost its read data, because the macro's output
  // changes with the next access to the bank, so it reads its set again.
  assign reread = stage2_valid_q && !stage2_fresh_q;

  // the replay queue checks the bank of its oldest ready request itself
  assign bank_full = queue_full;

  assign issue = init_done
    && !stall_q
    && !reread
    && !spare_valid_q
    && credits_q != 5'd0
    && (replay_valid ? replay_issuable : input_valid && !queue_full[input_request[0]] && reserved_q < 4'(REPLAY_ENTRIES));

  assign read_valid = issue || reread;
  assign read_bank = reread ? stage2_request_q.addr[0] : candidate_bank;
  assign read_row = reread ? stage2_request_q.addr[8:1] : candidate.addr[8:1];

  logic stage2_free;

  assign stage2_advance = stage2_valid_q && stage2_fresh_q && !stall;
  assign stage2_free = !stage2_valid_q || stage2_advance;
  assign stage2_load = issue;
  assign input_take = issue && !replay_valid;
  assign replay_take = issue && replay_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_fresh_q <= 1'b0;
      stage2_request_q <= '0;
      stage2_replay_q <= 1'b0;
      stage2_entry_q <= '0;
      spare_valid_q <= 1'b0;
      spare_request_q <= '0;
      spare_replay_q <= 1'b0;
      spare_entry_q <= '0;
    end else begin
      if (stage2_free) begin
        stage2_valid_q <= spare_valid_q || issue;
        stage2_fresh_q <= !spare_valid_q && issue;
        stage2_request_q <= spare_valid_q ? spare_request_q : candidate;
        stage2_replay_q <= spare_valid_q ? spare_replay_q : replay_valid;
        stage2_entry_q <= spare_valid_q ? spare_entry_q : replay_entry;
        spare_valid_q <= 1'b0;
      end else begin
        stage2_fresh_q <= reread;
        spare_valid_q <= spare_valid_q || issue;
      end
      if (issue) begin
        spare_request_q <= candidate;
        spare_replay_q <= replay_valid;
        spare_entry_q <= replay_entry;
      end
    end
  end

  assign stage2_valid = stage2_valid_q;
  assign stage2_set = stage2_request_q.addr[8:0];

  // S2 read data, even or odd bank in each pair
  logic stage3_load;
  logic raw_clk;

  assign stage3_load = !stall && stage2_valid_q && stage2_fresh_q;
  assign stage3_advance = !stall;

  dir_clock_gate u_raw_gate (
    .clk(clk),
    .enable(stage3_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (!rst_n) begin
      stage3_raw_q <= '0;
    end else begin
      stage3_raw_q <= stage2_request_q.addr[0] ? read_data[1] : read_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
      stage3_request_q <= '0;
      stage3_replay_q <= 1'b0;
      stage3_entry_q <= '0;
    end else if (!stall) begin
      stage3_valid_q <= stage2_valid_q && stage2_fresh_q;
      stage3_request_q <= stage2_request_q;
      stage3_replay_q <= stage2_replay_q;
      stage3_entry_q <= stage2_entry_q;
    end
  end

  assign stage3_valid = stage3_valid_q;
  assign stage3_set = stage3_request_q.addr[8:0];

  // S3 ECC check and correction, newest entries from the forwarding table
  entry_t [7:0] stage3_way;
  logic [7:0] stage3_corrected;
  logic [7:0] stage3_uncorrectable;

  assign lookup_set = stage3_request_q.addr[8:0];
  assign compare_line = stage3_request_q.addr;

  for (genvar way = 0; way < 8; way++) begin : g_decode
    logic [56:0] decoded;
    logic single;
    logic double;

    dir_ecc_decode u_decode (
      .code(stage3_raw_q[way / 2][64 * (way % 2) +: 64]),
      .data(decoded),
      .corrected(single),
      .uncorrectable(double)
    );

    assign stage3_way[way] = entry_t'(lookup_hit[way / 2] ? lookup_data[way / 2][way % 2] : decoded);
    assign stage3_corrected[way] = single && !lookup_hit[way / 2];
    assign stage3_uncorrectable[way] = double && !lookup_hit[way / 2];
  end

  logic way_clk;

  dir_clock_gate u_way_gate (
    .clk(clk),
    .enable((!stall && stage3_valid_q) || stall || !rst_n),
    .test_enable(scan_en),
    .gated_clk(way_clk)
  );

  always_ff @(posedge way_clk) begin
    if (!rst_n) begin
      stage4_way_q <= '0;
      stage4_corrected_q <= '0;
      stage4_uncorrectable_q <= '0;
      stage4_match_q <= '0;
    end else if (stall) begin
      stage4_way_q <= way_entry;
      stage4_corrected_q <= corrected;
      stage4_uncorrectable_q <= uncorrectable;
    end else begin
      stage4_way_q <= stage3_way;
      stage4_corrected_q <= stage3_corrected;
      stage4_uncorrectable_q <= stage3_uncorrectable;
      stage4_match_q <= compare_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid_q <= 1'b0;
      stage4_request_q <= '0;
      stage4_replay_q <= 1'b0;
      stage4_entry_q <= '0;
    end else if (!stall) begin
      stage4_valid_q <= stage3_valid_q;
      stage4_request_q <= stage3_request_q;
      stage4_replay_q <= stage3_replay_q;
      stage4_entry_q <= stage3_entry_q;
    end
  end

  // S4 updates newer than the lookup in S3
  // the table write made at the last edge came from a request ahead that
  // this one did not see in S3. The request one ahead is in S5, and only
  // its allocations and read-own hits have a result known here. While S4
  // stalls, its register takes the merged ways, so each update is applied
  // once, in the cycle after it was made.
  logic [8:0] set4;
  logic [22:0] tag4;
  logic [3:0] opcode4;
  logic allocating_opcode;
  entry_t ahead_entry;

  assign set4 = stage4_request_q.addr[8:0];
  assign tag4 = stage4_request_q.addr[31:9];
  assign opcode4 = stage4_request_q.opcode;
  assign allocating_opcode = !stage4_request_q.noop && (opcode4 == OP_READ_SHARED || opcode4 == OP_READ_OWN);

  always_comb begin
    ahead_entry = '0;
    ahead_entry.tag = stage5_request_q.addr[31:9];
    ahead_entry.state = stage5_request_q.opcode == OP_READ_OWN ? STATE_EXCLUSIVE : STATE_SHARED;
    ahead_entry.format = FORMAT_POINTER;
    ahead_entry.count = 5'd1;
    ahead_entry.sharers = {18'd0, stage5_request_q.agent};
  end

  for (genvar way = 0; way < 8; way++) begin : g_newest
    logic from_last;
    logic from_ahead;

    assign from_last = stage4_merge_q[way / 2];
    assign from_ahead = stage4_ahead_q[way];
    assign way_entry[way] = from_ahead ? ahead_entry : from_last ? last_data[way % 2] : stage4_way_q[way];
    assign corrected[way] = stage4_corrected_q[way] && !from_last && !from_ahead;
    assign uncorrectable[way] = stage4_uncorrectable_q[way] && !from_last && !from_ahead;
  end

  // S4 tag compare
  logic [7:0] way_valid;
  logic [7:0] way_hit;
  logic hit;
  logic [2:0] hit_way;
  logic [7:0][6:0] sharer_count;

  for (genvar way = 0; way < 8; way++) begin : g_compare
    assign way_valid[way] = way_entry[way].state != STATE_INVALID && !uncorrectable[way];
    assign way_hit[way] = way_valid[way] && way_entry[way].tag == tag4;
    assign sharer_count[way] = way_entry[way].format == FORMAT_COARSE ? {way_entry[way].count, 2'b00} : {2'b00, way_entry[way].count};
  end

  assign hit = |way_hit;

  always_comb begin
    hit_way = '0;
    for (int way = 0; way < 8; way++) begin
      if (way_hit[way]) begin
        hit_way = hit_way | 3'(way);
      end
    end
  end

  // S4 victim selection
  logic [2:0] victim_way;
  logic evict;
  entry_t victim;

  dir_victim_select u_victim (
    .valid(way_valid),
    .sharer_count(sharer_count),
    .pointer(pointer_q),
    .way(victim_way),
    .evict(evict)
  );

  assign victim = way_entry[victim_way];

  logic unused_victim;

  assign unused_victim = ^{victim.reserved, victim.state};

  // S4 recall match
  // the compare of S3 is redone for the entry allocated at the last edge,
  // which may have been reused in the same cycle. A replayed request skips
  // the entry it waited on.
  logic fresh_match;
  logic [RECALL_ENTRIES-1:0] recall_hit;
  logic divert;
  logic [IB-1:0] divert_index;
  logic [RECALL_ENTRIES-1:0] divert_first;
  logic [RECALL_ENTRIES-1:0] lower_hit;

  assign fresh_match = stage4_request_q.addr == recall_last_line;

  for (genvar entry = 0; entry < RECALL_ENTRIES; entry++) begin : g_recall
    logic match;
    assign match = recall_last_valid && recall_last_index == IB'(entry) ? fresh_match : stage4_match_q[entry];
    assign recall_hit[entry] = recall_busy[entry] && match && !(stage4_replay_q && stage4_entry_q == IB'(entry));
  end

  assign divert = |recall_hit;

  assign lower_hit[0] = 1'b0;

  for (genvar entry = 1; entry < RECALL_ENTRIES; entry++) begin : g_lower
    assign lower_hit[entry] = |recall_hit[entry-1:0];
  end

  assign divert_first = recall_hit & ~lower_hit;

  always_comb begin
    divert_index = '0;
    for (int entry = RECALL_ENTRIES - 1; entry >= 0; entry--) begin
      if (recall_hit[entry]) begin
        divert_index = IB'(entry);
      end
    end
  end

  // S4 allocation and stall
  // the request one ahead may change the count or the state of a way in
  // this set in ways that are known only at the end of its S5. A request
  // that needs them waits one cycle in S4.
  logic need_victim;
  logic hazard;
  logic advance4;

  assign need_victim = !divert && allocating_opcode && !hit && evict;
  assign hazard = stage4_valid_q && stage4_hazard_q;
  assign stall = stage4_valid_q && (hazard || (need_victim && !recall_free_any));
  assign advance4 = stage4_valid_q && !stall;

  assign allocate = advance4 && need_victim;
  assign allocate_line = {victim.tag, set4};
  assign allocate_format = victim.format;
  assign allocate_count = victim.count;
  assign allocate_sharers = victim.sharers;

  assign wait_add = advance4 ? divert_first : '0;
  assign wait_remove = advance4 && stage4_replay_q;
  assign wait_remove_index = stage4_entry_q;

  // S4 target pair
  // a request writes at most one pair: the one of its hit or allocated way,
  // else the lowest pair with an entry to correct or drop.
  logic target;
  logic [2:0] write_way;
  logic [3:0] pair_error;
  logic [2:0] lowest_error_way;
  logic [1:0] pair;
  entry_t [1:0] pair_entry;
  logic known;
  logic unknown;

  assign target = !divert && !stage4_request_q.noop
    && (hit ? (opcode4 == OP_READ_SHARED || opcode4 == OP_READ_OWN || opcode4 == OP_DROP) : allocating_opcode);

  for (genvar index = 0; index < 4; index++) begin : g_pair_error
    assign pair_error[index] = |(corrected[2*index +: 2] | uncorrectable[2*index +: 2]);
  end

  always_comb begin
    lowest_error_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (corrected[way] || uncorrectable[way]) begin
        lowest_error_way = 3'(way);
      end
    end
  end

  assign write_way = hit ? hit_way : allocating_opcode && !stage4_request_q.noop ? victim_way : lowest_error_way;
  assign pair = write_way[2:1];

  for (genvar half = 0; half < 2; half++) begin : g_pair
    always_comb begin
      pair_entry[half] = way_entry[2 * pair + half];
      if (uncorrectable[2 * pair + half]) begin
        pair_entry[half] = '0;
      end
    end
  end

  assign known = target && (!hit || opcode4 == OP_READ_OWN);
  assign unknown = target && hit && opcode4 != OP_READ_OWN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid_q <= 1'b0;
      stage5_request_q <= '0;
      stage5_divert_q <= 1'b0;
      stage5_divert_entry_q <= '0;
      stage5_hit_q <= 1'b0;
      stage5_target_q <= 1'b0;
      stage5_way_q <= '0;
      stage5_pair_q <= '0;
      stage5_pair_error_q <= 1'b0;
      stage5_uncorrectable_q <= 1'b0;
      stage5_may_write_q <= 1'b0;
      stage5_corrected_q <= '0;
      stage5_uncorrectable_way_q <= '0;
    end else begin
      stage5_valid_q <= advance4;
      stage5_request_q <= stage4_request_q;
      stage5_divert_q <= divert;
      stage5_divert_entry_q <= divert_index;
      stage5_hit_q <= hit && !divert;
      stage5_target_q <= target;
      stage5_way_q <= write_way;
      stage5_pair_q <= pair_entry;
      stage5_pair_error_q <= !divert && pair_error[pair];
      stage5_uncorrectable_q <= !divert && |uncorrectable;
      stage5_may_write_q <= !divert && (target || |pair_error);
      stage5_corrected_q <= divert ? 8'd0 : corrected;
      stage5_uncorrectable_way_q <= divert ? 8'd0 : uncorrectable;
    end
  end

  // S4 flags for the request behind
  // they tell it, one cycle ahead, which pairs of its set the table write
  // of this edge replaces, which way the request ahead fills with a known
  // entry, and whether it must wait for the result of the request ahead.
  logic [8:0] set3;
  logic [3:0] create_here3;
  logic [3:0] create_here4;
  logic same_set;
  logic allocating_opcode3;

  assign set3 = stage3_request_q.addr[8:0];
  assign same_set = set3 == set4;
  assign allocating_opcode3 = !stage3_request_q.noop && (stage3_request_q.opcode == OP_READ_SHARED || stage3_request_q.opcode == OP_READ_OWN);

  for (genvar index = 0; index < 4; index++) begin : g_here
    assign create_here3[index] = create && create_set == set3 && create_pair == 2'(index);
    assign create_here4[index] = create && create_set == set4 && create_pair == 2'(index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_merge_q <= '0;
      stage4_ahead_q <= '0;
      stage4_hazard_q <= 1'b0;
      stage5_merge_q <= '0;
    end else begin
      stage4_merge_q <= stall ? create_here4 : create_here3;
      stage4_ahead_q <= !stall && stage4_valid_q && known && same_set ? 8'd1 << write_way : 8'd0;
      stage4_hazard_q <= !stall
        && stage4_valid_q
        && unknown
        && same_set
        && (stage3_request_q.addr[31:9] == tag4 ? opcode4 == OP_DROP : allocating_opcode3);
      stage5_merge_q <= create_here4;
    end
  end

  // S4 issue counters and rotating way pointer
  // the counts for every combination of steps are formed from the register
  // alone, so the late S4 decisions only select one.
  logic [3:0][3:0] reserved_step;
  logic [7:0][4:0] credits_step;

  assign reserved_step[0] = reserved_q;
  assign reserved_step[1] = reserved_q - 4'd1;
  assign reserved_step[2] = reserved_q + 4'd1;
  assign reserved_step[3] = reserved_q;

  for (genvar step = 0; step < 8; step++) begin : g_credits_step
    assign credits_step[step] = credits_q - 5'(step >> 2) + 5'((step >> 1) & 1) + 5'(step & 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      reserved_q <= '0;
      credits_q <= 5'(RSP_CREDITS);
      pointer_q <= '0;
    end else begin
      stall_q <= stall;
      reserved_q <= reserved_step[{stage2_load && !replay_valid, advance4 && !divert}];
      credits_q <= credits_step[{stage2_load, response_credit, advance4 && divert}];
      if (allocate) begin
        pointer_q <= pointer_q + 3'd1;
      end
    end
  end

  // S5 sharer update with the newest pair
  logic from_last5;
  entry_t [1:0] pair_now;
  entry_t prior;
  logic [56:0] next_bits;
  logic changed_write;
  logic changed;
  entry_t [1:0] pair_out;

  assign from_last5 = stage5_merge_q[stage5_way_q[2:1]];
  assign pair_now = from_last5 ? last_data : stage5_pair_q;
  assign prior = pair_now[stage5_way_q[0]];

  dir_sharer_update u_update (
    .present(stage5_hit_q),
    .prior(prior),
    .opcode(stage5_request_q.opcode),
    .agent(stage5_request_q.agent),
    .tag(stage5_request_q.addr[31:9]),
    .next(next_bits),
    .write(changed_write)
  );

  assign changed = stage5_target_q && changed_write;

  always_comb begin
    pair_out = pair_now;
    if (changed) begin
      pair_out[stage5_way_q[0]] = entry_t'(next_bits);
    end
  end

  assign create = stage5_valid_q && !stage5_divert_q && (changed || (stage5_pair_error_q && !from_last5));
  assign create_set = stage5_request_q.addr[8:0];
  assign create_pair = stage5_way_q[2:1];
  assign create_data = pair_out;
  assign create_inject_way = stage5_way_q[0];

  // S5 response and replay
  // unused pointers of a pointer-format entry are sent as copies of the
  // first one, so the spine can expand the mask without the count.
  slice_response_t response;
  logic [3:0][5:0] response_pointer;
  logic respond;

  assign respond = stage5_valid_q && !stage5_divert_q;

  always_comb begin
    response = '0;
    response.tag = stage5_request_q.tag;
    response.opcode = stage5_request_q.opcode;
    response.status[STATUS_REQUEST_ERROR] = stage5_request_q.noop;
    response.status[STATUS_UNCORRECTABLE] = stage5_uncorrectable_q;
    if (stage5_hit_q && !stage5_request_q.noop) begin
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
  assign response_line = stage5_request_q.addr;

  assign replay_insert = stage5_valid_q && stage5_divert_q;
  assign replay_insert_request = stage5_request_q;
  assign replay_insert_entry = stage5_divert_entry_q;

  assign error_valid = respond && (|stage5_corrected_q || |stage5_uncorrectable_way_q);
  assign error_set = stage5_request_q.addr[8:0];
  assign error_corrected = stage5_corrected_q;
  assign error_uncorrectable = stage5_uncorrectable_way_q;

  // a diverted request always has a replay place, and credits never exceed their start
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reserved_q <= 4'(REPLAY_ENTRIES));
      assert (credits_q <= 5'(RSP_CREDITS));
    end
  end

endmodule
