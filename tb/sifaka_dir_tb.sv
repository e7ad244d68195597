module sifaka_dir_tb;

  import dir_bench_pkg::*;
  import dir_model_pkg::*;
  import dir_scoreboard_pkg::*;

  localparam int CHAINS = dir_pkg::TOP_CHAINS;

  real period_ns;
  string test;
  int seed;
  longint cycle_limit;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;

  logic req_valid;
  logic [95:0] req_data;
  logic req_ready;
  logic rsp_valid;
  logic [95:0] rsp_data;
  logic rsp_ready;
  logic inv_valid;
  logic [103:0] inv_data;
  logic inv_credit;
  logic ack_valid;
  logic [31:0] ack_data;
  logic ack_ready;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Core inputs are inverted for a quarter of every low phase of clk and restored before the edge,
  // so that an output that follows an input through logic changes between edges.
  logic wiggle;
  logic req_valid_pin;
  logic [95:0] req_data_pin;
  logic rsp_ready_pin;
  logic inv_credit_pin;
  logic ack_valid_pin;
  logic [31:0] ack_data_pin;

  assign req_valid_pin = req_valid ^ wiggle;
  assign req_data_pin = req_data ^ {96{wiggle}};
  assign rsp_ready_pin = rsp_ready ^ wiggle;
  assign inv_credit_pin = inv_credit ^ wiggle;
  assign ack_valid_pin = ack_valid ^ wiggle;
  assign ack_data_pin = ack_data ^ {32{wiggle}};

  sifaka_dir dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid_pin),
    .req_data(req_data_pin),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready_pin),
    .inv_valid(inv_valid),
    .inv_data(inv_data),
    .inv_credit(inv_credit_pin),
    .ack_valid(ack_valid_pin),
    .ack_data(ack_data_pin),
    .ack_ready(ack_ready),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dir_request_driver requests (
    .clk(clk),
    .rst_n(rst_n),
    .req_ready(req_ready),
    .req_valid(req_valid),
    .req_data(req_data)
  );

  dir_response_monitor responses (
    .clk(clk),
    .rst_n(rst_n),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready)
  );

  dir_agent_model agents (
    .clk(clk),
    .rst_n(rst_n),
    .inv_valid(inv_valid),
    .inv_data(inv_data),
    .inv_credit(inv_credit),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_ready(ack_ready)
  );

  dir_apb_driver apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  dir_reset_monitor resets (
    .clk(clk),
    .rst_n(rst_n),
    .req_ready(req_ready),
    .ack_ready(ack_ready),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .inv_valid(inv_valid),
    .inv_data(inv_data)
  );

  // requests
  int next_tag = 1;

  function automatic request_t make_request(bit [3:0] opcode, int agent, bit [31:0] addr);
    request_t request;
    request = '0;
    request.opcode = opcode;
    request.agent = 6'(agent);
    request.addr = addr;
    request.tag = 16'(next_tag);
    next_tag++;
    if (next_tag > 65535) begin
      fail("bench ran out of unique tags");
    end
    return request;
  endfunction

  function automatic int send(bit [3:0] opcode, int agent, bit [31:0] addr, int gap = 0);
    request_t request;
    request = make_request(opcode, agent, addr);
    requests.push(request, gap);
    return int'(request.tag);
  endfunction

  function automatic int send_reserved(bit [3:0] opcode, int agent, bit [31:0] addr, int bit_index);
    request_t request;
    request = make_request(opcode, agent, addr);
    request.reserved[bit_index] = 1;
    requests.push(request, 0);
    return int'(request.tag);
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    longint start;
    start = longint'(cycle);
    while (requests.queued() != 0) begin
      @(posedge clk);
      if (longint'(cycle) - start > limit) begin
        fail($sformatf("%0d requests still not accepted after %0d cycles", requests.queued(), limit));
      end
    end
  endtask

  task automatic wait_answered(int limit = 20000);
    longint start;
    start = longint'(cycle);
    while (requests.queued() != 0 || !board.idle()) begin
      @(posedge clk);
      if (longint'(cycle) - start > limit) begin
        fail($sformatf("%0d requests still without a response after %0d cycles", board.outstanding(), limit));
      end
    end
  endtask

  task automatic wait_invalidations(longint count, int limit = 2000);
    longint start;
    start = longint'(cycle);
    while (agents.received < count) begin
      @(posedge clk);
      if (longint'(cycle) - start > limit) begin
        fail($sformatf("only %0d of %0d invalidations arrived after %0d cycles", agents.received, count, limit));
      end
    end
  endtask

  task automatic drain(int limit = 40000);
    longint start;
    start = longint'(cycle);
    forever begin
      @(posedge clk);
      if (requests.queued() == 0 && board.idle() && board.slice_evictions_pending() == 0 && board.live_by_line.size() == 0
          && agents.idle() && !responses.presenting) begin
        break;
      end
      if (longint'(cycle) - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d queued, %0d without response, %0d invalidations unmatched or missing, %0d recalls live, %0d acknowledgments queued, %0d credits",
                       limit, requests.queued(), board.outstanding(), board.slice_evictions_pending(), board.live_by_line.size(),
                       agents.pending_acks(), agents.credits));
      end
    end
  endtask

  task automatic wait_answer(int tag, output answer_t answer, input int limit = 2000);
    longint start;
    start = longint'(cycle);
    while (!board.last_answer.exists(tag)) begin
      @(posedge clk);
      if (longint'(cycle) - start > limit) begin
        fail($sformatf("no response to tag %0h after %0d cycles", tag, limit));
      end
    end
    answer = board.last_answer[tag];
  endtask

  task automatic single(bit [3:0] opcode, int agent, bit [31:0] addr, output answer_t answer);
    int tag;
    tag = send(opcode, agent, addr);
    wait_answer(tag, answer);
  endtask

  task automatic wait_ready(int limit = 2000);
    longint start;
    start = longint'(cycle);
    while (!resets.ready()) begin
      @(posedge clk);
      if (longint'(cycle) - start > limit) begin
        fail("block did not leave reset");
      end
    end
  endtask

  // registers
  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    apb.read(addr, data, error);
    if (error) begin
      fail($sformatf("APB read of %03h ended with pslverr", addr));
    end
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit error;
    apb.write(addr, data, error);
    if (error) begin
      fail($sformatf("APB write of %08h to %03h ended with pslverr", data, addr));
    end
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string name);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  task automatic reg_expect_error(bit write, bit [11:0] addr, string name);
    bit [31:0] data;
    bit error;
    if (write) begin
      apb.write(addr, 32'h0000_0005, error);
    end else begin
      apb.read(addr, data, error);
    end
    if (!error) begin
      fail($sformatf("%s ended without pslverr", name));
    end
  endtask

  function automatic bit [31:0] saturate(longint value);
    return value > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  task automatic check_counters();
    reg_expect(REG_ECC_CORRECTED, saturate(board.ecc_corrected), "ECC_CORRECTED");
    reg_expect(REG_ECC_UNCORRECTABLE, saturate(board.ecc_uncorrectable), "ECC_UNCORRECTABLE");
    reg_expect(REG_ECC_LOG, board.ecc_log, "ECC_LOG");
    reg_expect(REG_ACK_ERRORS, saturate(board.ack_errors), "ACK_ERRORS");
    reg_expect(REG_CREDIT_ERRORS, saturate(board.credit_errors), "CREDIT_ERRORS");
  endtask

  function automatic bit [31:0] inject_value(int slice, int first, int second, int flips);
    return {14'd0, 2'(flips), 6'(second), 6'(first), 1'b0, 3'(slice)};
  endfunction

  // arms an injection once the slice is idle, and the model with it
  task automatic inject(int slice, int first, int second, int flips);
    bit [31:0] status;
    reg_write(REG_INJECT, inject_value(slice, first, second, flips));
    board.arm(slice, flips);
    reg_read(REG_STATUS, status);
    if (status[1] != (flips != 0)) begin
      fail($sformatf("STATUS %08h after INJECT with flips %0d", status, flips));
    end
  endtask

  // resets change at a falling edge, clear of the edges that sample them
  // The APB side learns the end of the walk through a synchronizer, so core registers are polled
  // until STATUS answers without pslverr.
  task automatic wait_core_access();
    bit [31:0] data;
    bit error;
    int tries;
    longint ready_edge;
    ready_edge = resets.ready_edge;
    tries = 0;
    forever begin
      apb.read(REG_STATUS, data, error);
      if (!error) begin
        break;
      end
      tries++;
      if (tries > 20) begin
        fail("core registers still refused with pslverr long after the SRAM walk ended");
      end
    end
    if (data != 32'h1 && data != 32'h3) begin
      fail($sformatf("STATUS reads %08h after the walk", data));
    end
    $display("core registers answer %0d cycles after the walk ended", longint'(cycle) - ready_edge);
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
  endtask

  function automatic int latency(answer_t answer);
    return int'(answer.valid_edge - 1 - answer.request_edge);
  endfunction

  function automatic int expected_latency(int slice);
    return slice < 4 ? REQUEST_LATENCY_NEAR : REQUEST_LATENCY_FAR;
  endfunction

  // fills a set with single-sharer lines of index 0 to count - 1
  function automatic void fill_set(int slice, int set, int count, int agent_base = 0);
    for (int i = 0; i < count; i++) begin
      void'(send(READ_SHARED, (agent_base + i) % AGENTS, line_in_set(slice, set, i)));
    end
  endfunction

  // per-slice request lists, offered interleaved so that the slices work side by side
  request_t schedule [SLICES][$];

  function automatic void queue_request(int slice, bit [3:0] opcode, int agent, bit [31:0] addr);
    if (slice_of(addr) != 3'(slice)) begin
      fail($sformatf("bench queued line %08h for slice %0d, its slice is %0d", addr, slice, slice_of(addr)));
    end
    schedule[slice].push_back(make_request(opcode, agent % AGENTS, addr));
  endfunction

  // interleaved, or each slice's list back to back when its requests must follow each other closely
  function automatic void send_schedules(bit interleave = 1);
    bit more;
    if (!interleave) begin
      for (int s = 0; s < SLICES; s++) begin
        while (schedule[s].size() > 0) begin
          requests.push(schedule[s].pop_front(), 0);
        end
      end
      return;
    end
    do begin
      more = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (schedule[s].size() > 0) begin
          requests.push(schedule[s].pop_front(), 0);
          more = 1;
        end
      end
    end while (more);
  endfunction

  // the model is current after a drain, so directed tests read line placement from it
  function automatic bit [31:0] way_line(int slice, int set, int way);
    return board.model[slice].line[set][way];
  endfunction

  task automatic expect_counts(int slice, int set, int counts [WAYS], string step);
    for (int w = 0; w < WAYS; w++) begin
      if (!board.model[slice].valid[set][w] || board.model[slice].sharer_count(set, w) != counts[w]) begin
        fail($sformatf("%s: slice %0d set %0d way %0d holds %0d sharers (valid %0b), the test expects %0d",
                       step, slice, set, w, board.model[slice].sharer_count(set, w), board.model[slice].valid[set][w], counts[w]));
      end
    end
  endtask

  // smoke
  task automatic test_smoke();
    bit [31:0] data;
    bit error;
    bit [31:0] line_a;
    bit [31:0] line_b;
    int set;
    int seen;

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_write(REG_INJECT, 32'hFFFC_FFF8);
    reg_expect(REG_INJECT, 32'hFFFC_FFF8 & INJECT_MASK, "INJECT");
    reg_write(REG_INJECT, 32'h0);
    reg_expect(REG_INJECT, 32'h0, "INJECT");
    reg_expect_error(0, 12'h020, "read of unmapped address 020");
    reg_expect_error(1, 12'hFFC, "write of unmapped address FFC");
    reg_expect_error(1, REG_ACK_ERRORS, "write of ACK_ERRORS");
    reg_expect_error(1, REG_STATUS, "write of STATUS");

    // a write of the read-only ID ends with pslverr and changes nothing
    reg_expect_error(1, REG_ID, "write of ID");
    reg_expect(REG_ID, ID_VALUE, "ID after a write");

    // every opcode in every slice
    agents.ack_delay_min = 30;
    agents.ack_delay_max = 30;
    for (int s = 0; s < SLICES; s++) begin
      set = 3 + 40 * s;
      line_a = line_in_set(s, set, 0);
      line_b = line_in_set(s, set, 1);
      void'(send(READ_SHARED, 1, line_a));
      void'(send(READ_SHARED, 2, line_a));
      void'(send(READ_SHARED, 2, line_a));
      void'(send(READ_OWN, 3, line_a));
      void'(send(QUERY, 9, line_a));
      void'(send(DROP, 3, line_a));
      void'(send(QUERY, 9, line_a));
      void'(send(READ_SHARED, 4, line_b));
      void'(send(DROP, 9, line_b));
      void'(send(4'(4 + s), 4, line_b));
      void'(send_reserved(READ_SHARED, 5, line_a, 10 + 3 * s));
      void'(send(QUERY, 9, line_a));
    end
    drain();

    // one eviction per slice, with waiting requests
    agents.ack_delay_min = 150;
    agents.ack_delay_max = 150;
    seen = agents.seen_lines.size();
    for (int s = 0; s < SLICES; s++) begin
      fill_set(s, 5 + 40 * s, 9, s);
    end
    wait_invalidations(longint'(seen + SLICES));
    for (int i = 0; i < SLICES; i++) begin
      void'(send(READ_SHARED, 60, agents.seen_lines[seen + i]));
      void'(send(4'(15), 61, agents.seen_lines[seen + i]));
      void'(send(QUERY, 62, agents.seen_lines[seen + i]));
    end
    drain();
    check_counters();
  endtask

  // latency without contention
  task automatic test_latency();
    answer_t answer;
    answer_t waiter;
    bit [31:0] victim;
    longint inv_count;
    int worst_request;
    int worst_ack;
    int value;
    int total;
    int set;
    int misses;
    int timed_tags [$];
    string report;

    board.keep_answers = 1;
    far_singles();

    agents.ack_delay_min = 40;
    agents.ack_delay_max = 40;
    worst_request = 0;
    worst_ack = 0;
    misses = 0;
    report = "";
    for (int s = 0; s < SLICES; s++) begin
      set = 17 + 50 * s;
      for (int i = 0; i < WAYS; i++) begin
        single(READ_SHARED, i, line_in_set(s, set, i), answer);
        value = latency(answer);
        worst_request = value > worst_request ? value : worst_request;
        if (value != expected_latency(s)) begin
          misses++;
          report = {report, $sformatf(" slice %0d read-shared latency %0d (table %0d);", s, value, expected_latency(s))};
        end
      end
      single(QUERY, 0, line_in_set(s, set, 0), answer);
      value = latency(answer);
      worst_request = value > worst_request ? value : worst_request;
      if (value != expected_latency(s)) begin
        misses++;
        report = {report, $sformatf(" slice %0d query latency %0d (table %0d);", s, value, expected_latency(s))};
      end
      drain();

      // eviction, then a request that waits on the recall
      inv_count = agents.received;
      single(READ_SHARED, 9, line_in_set(s, set, WAYS), answer);
      value = latency(answer);
      worst_request = value > worst_request ? value : worst_request;
      if (value != expected_latency(s)) begin
        misses++;
        report = {report, $sformatf(" slice %0d evicting read-shared latency %0d (table %0d);", s, value, expected_latency(s))};
      end
      wait_invalidations(inv_count + 1);
      victim = agents.last_inv.addr;
      if (agents.last_inv_edge - answer.valid_edge != (s < 4 ? INVALIDATION_OFFSET_NEAR : INVALIDATION_OFFSET_FAR)) begin
        misses++;
        report = {report, $sformatf(" slice %0d invalidation valid %0d edges after the evicting response (table %0d);",
                                    s, agents.last_inv_edge - answer.valid_edge, s < 4 ? INVALIDATION_OFFSET_NEAR : INVALIDATION_OFFSET_FAR)};
      end
      $display("slice %0d: evicting request accepted at edge %0d, response valid at edge %0d, invalidation at edge %0d", s, answer.request_edge, answer.valid_edge, agents.last_inv_edge);
      single(READ_SHARED, 10, victim, waiter);
      if (waiter.request_edge + 10 > agents.last_ack_edge) begin
        fail($sformatf("latency test: the waiting request was accepted at edge %0d, too late for the last acknowledgment at edge %0d", waiter.request_edge, agents.last_ack_edge));
      end
      total = int'(waiter.valid_edge - 1 - agents.last_ack_edge);
      value = total - (s < 4 ? REPLAY_LATENCY_NEAR : REPLAY_LATENCY_FAR);
      worst_ack = value > worst_ack ? value : worst_ack;
      if (total != (s < 4 ? RETIRE_LATENCY_NEAR + REPLAY_LATENCY_NEAR : RETIRE_LATENCY_FAR + REPLAY_LATENCY_FAR)) begin
        misses++;
        report = {report, $sformatf(" slice %0d last acknowledgment to waiting response %0d edges (table %0d);", s, total,
                                    s < 4 ? RETIRE_LATENCY_NEAR + REPLAY_LATENCY_NEAR : RETIRE_LATENCY_FAR + REPLAY_LATENCY_FAR)};
      end
      $display("slice %0d: request latency %0d, acknowledgment to waiting response %0d", s, latency(answer), total);
      drain();
    end

    // A request to a line under recall never waits behind a drop of its set, so neither the drop
    // nor the queries accepted behind them are delayed.
    for (int s = 0; s < SLICES; s++) begin
      set = 21 + 50 * s;
      fill_set(s, set, WAYS, 16);
      drain();
      agents.ack_hold = 1;
      inv_count = agents.received;
      void'(send(READ_SHARED, 9, line_in_set(s, set, WAYS)));
      wait_invalidations(inv_count + 1);
      victim = agents.last_inv.addr;
      timed_tags.delete();
      for (int i = 0; i < WAYS; i++) begin
        if (line_in_set(s, set, i) != victim && timed_tags.size() == 0) begin
          timed_tags.push_back(send(DROP, 16 + i, line_in_set(s, set, i)));
        end
      end
      void'(send(READ_SHARED, 10, victim));
      for (int i = 0; i < 4; i++) begin
        timed_tags.push_back(send(QUERY, 0, line_in_set(s, set + 2, i)));
      end
      foreach (timed_tags[i]) begin
        wait_answer(timed_tags[i], answer);
        value = latency(answer);
        if (value != expected_latency(s)) begin
          misses++;
          report = {report, $sformatf(" slice %0d latency %0d behind a drop and a request waiting on a recall (table %0d);", s, value, expected_latency(s))};
        end
      end
      agents.ack_hold = 0;
      drain();
    end

    // back-to-back read-shared misses of one full set, each evicting
    for (int s = 0; s < SLICES; s++) begin
      set = 25 + 50 * s;
      fill_set(s, set, WAYS, 24);
      drain();
      timed_tags.delete();
      for (int i = 0; i < 3; i++) begin
        timed_tags.push_back(send(READ_SHARED, 40 + i, line_in_set(s, set, WAYS + i)));
      end
      foreach (timed_tags[i]) begin
        wait_answer(timed_tags[i], answer);
        value = latency(answer);
        if (value != expected_latency(s)) begin
          misses++;
          report = {report, $sformatf(" slice %0d latency %0d of read-shared miss %0d of a run in a full set (table %0d);", s, value, i, expected_latency(s))};
        end
      end
      drain();
    end

    $display("FIGURE req_latency_cycles %0d", worst_request);
    $display("FIGURE ack_latency_cycles %0d", worst_ack);
    if (misses != 0) begin
      fail($sformatf("latency differs from the specification's table:%s", report));
    end
    check_counters();
  endtask

  // Single requests to slices 4 to 7, each after one to five idle cycles, so that the mid station
  // sees its request input fall quiet behind every request. A request that a far slice takes
  // twice is answered twice under one tag.
  task automatic far_singles();
    answer_t answer;
    int idle [$];
    int tags [$];
    longint answered;
    int value;

    idle = '{1, 2, 3, 4, 5};
    answered = board.responses;
    foreach (idle[round]) begin
      for (int s = SLICES / 2; s < SLICES; s++) begin
        tags.push_back(send(READ_SHARED, 32 + s, line_in_set(s, 90, round), idle[round]));
      end
    end
    foreach (tags[i]) begin
      wait_answer(tags[i], answer);
      value = latency(answer);
      if (value != REQUEST_LATENCY_FAR) begin
        fail($sformatf("far single request %0d to slice %0d after %0d idle cycles: latency %0d, table %0d",
                       i, slice_of(answer.request.addr), idle[i / 4], value, REQUEST_LATENCY_FAR));
      end
    end
    wait_cycles(40);
    if (board.responses - answered != longint'(tags.size())) begin
      fail($sformatf("far single requests: %0d responses to %0d requests", board.responses - answered, tags.size()));
    end
    drain();
  endtask

  // Read-shared misses into full sets of single-sharer lines, the slices in turn, one offered in
  // every cycle, keep every recall buffer full. The requirement's agent round trip of 128 cycles
  // is taken as a recall's life from allocation to retirement, which is the port-to-port agent
  // delay plus 9 edges in slices 0 to 3 and plus 7 in slices 4 to 7, so the agents acknowledge
  // after 119 and 121 cycles. The stream then goes on at a port-to-port delay of 128 in every
  // slice, which is printed for information only, and is counted after it has settled for more
  // than three recall lives.
  localparam int WARMUP_CYCLES = 1500;
  localparam int WINDOW_CYCLES = 4000;
  localparam int SETTLE_CYCLES = 500;

  longint sustained_rate [2];

  event sustained_start;
  event sustained_done;

  initial begin
    @(sustained_start);
    sustained_evictions();
    -> sustained_done;
  end

  task automatic sustained_evictions();
    int delays [2][2] = '{'{119, 121}, '{128, 128}};
    longint window_end;
    longint evictions;
    longint sent;
    int phase;
    int slice;
    int group;
    bit [31:0] line;

    agents.credit_delay = 3;
    agents.credit_delay_max = 3;
    agents.ack_delay_min = delays[0][0];
    agents.ack_delay_max = delays[0][0];
    for (int s = SLICES / 2; s < SLICES; s++) begin
      agents.slice_ack_delay[s] = delays[0][1] - delays[0][0];
    end
    requests.restart_count();
    evictions = board.evictions;
    sent = 0;
    phase = 0;
    window_end = -1;
    while (phase < 2) begin
      @(negedge clk);

      // group g of slice s is set 8g + (s ^ g[2:0] ^ g[5:3]), whose lines all fold to slice s
      while (requests.queued() < 4) begin
        slice = int'(sent % SLICES);
        group = int'((sent / SLICES) % (SETS / SLICES));
        line = zero_fold_block(WAYS + int'(sent / SETS)) + 32'(SLICES * group + (slice ^ group % 8 ^ group / 8));
        if (slice_of(line) != 3'(slice)) begin
          fail($sformatf("bench chose line %08h for slice %0d, its slice is %0d", line, slice, slice_of(line)));
        end
        void'(send(READ_SHARED, int'(sent % AGENTS), line));
        sent++;
      end

      if (window_end < 0 && requests.first_accept_edge >= 0) begin
        agents.open_window(requests.first_accept_edge + WARMUP_CYCLES, WINDOW_CYCLES);
        window_end = requests.first_accept_edge + WARMUP_CYCLES + WINDOW_CYCLES;
      end
      if (window_end >= 0 && longint'(cycle) >= window_end) begin
        sustained_rate[phase] = agents.window_count * 1000 / WINDOW_CYCLES;
        $display("sustained evictions at a port-to-port agent delay of %0d (slices 0 to 3) and %0d (slices 4 to 7): %0d invalidations in the %0d cycles from edge %0d",
                 delays[phase][0], delays[phase][1], agents.window_count, WINDOW_CYCLES, window_end - WINDOW_CYCLES);
        phase++;
        if (phase < 2) begin
          agents.ack_delay_min = delays[phase][0];
          agents.ack_delay_max = delays[phase][0];
          for (int s = SLICES / 2; s < SLICES; s++) begin
            agents.slice_ack_delay[s] = delays[phase][1] - delays[phase][0];
          end
          agents.open_window(longint'(cycle) + SETTLE_CYCLES, WINDOW_CYCLES);
          window_end = longint'(cycle) + SETTLE_CYCLES + WINDOW_CYCLES;
        end
      end
    end
    wait_sent();
    drain();
    if (board.evictions - evictions != sent) begin
      fail($sformatf("sustained eviction stream: %0d of %0d requests evicted", board.evictions - evictions, sent));
    end
    for (int s = 0; s < SLICES; s++) begin
      agents.slice_ack_delay[s] = 0;
    end
    agents.credit_delay = 1;
    agents.credit_delay_max = 1;
  endtask

  task automatic test_workload();
    longint hit_rate;
    bit [31:0] line;

    // every set in use gets eight single-sharer lines
    for (int b = 0; b < WAYS; b++) begin
      for (int i = 0; i < SETS; i++) begin
        void'(send(READ_SHARED, i % AGENTS, zero_fold_block(b) + 32'(i)));
      end
    end
    wait_sent();
    drain();
    if (board.evictions != 0) begin
      fail("workload fill evicted");
    end

    // hit phase
    requests.restart_count();
    for (int i = 0; i < 4 * SETS; i++) begin
      line = zero_fold_block(i / SETS) + 32'(i % SETS);
      if (i % 2 == 0) begin
        void'(send(READ_OWN, (5 * i + 3) % AGENTS, line));
      end else begin
        void'(send(QUERY, 0, line));
      end
    end
    while (requests.first_accept_edge < 0) begin
      @(posedge clk);
    end
    requests.open_window(requests.first_accept_edge + 100, 1000);
    wait_sent();
    drain();
    hit_rate = requests.window_count;
    $display("FIGURE req_per_kcycle %0d", hit_rate);

    // sustained evictions, judged by the goal and not by the bench
    -> sustained_start;
    @(sustained_done);
    $display("FIGURE evict_per_kcycle %0d", sustained_rate[0]);
    $display("evict_per_kcycle_at_128 %0d", sustained_rate[1]);
    check_counters();
  endtask

  // one set and one line back to back, forwarding across an S4 stall, response before invalidation
  task automatic wait_responses(int limit = 4000);
    longint start;
    start = longint'(cycle);
    while (requests.queued() != 0 || !board.idle()) begin
      @(posedge clk);
      if (longint'(cycle) - start > limit) begin
        fail($sformatf("%0d requests without a response after %0d cycles", board.outstanding(), limit));
      end
    end
  endtask

  // sixteen live recalls in one slice, acknowledgments held
  task automatic fill_recall_buffer(int slice, int set, ref int next_line);
    longint inv_count;
    agents.ack_hold = 1;
    inv_count = agents.received;
    for (int i = 0; i < RECALL_ENTRIES; i++) begin
      void'(send(READ_SHARED, next_line % AGENTS, line_in_set(slice, set, next_line)));
      next_line++;
    end
    wait_invalidations(inv_count + RECALL_ENTRIES);
    wait_responses();
  endtask

  task automatic test_same_set();
    int tags [64];
    answer_t first;
    answer_t last;
    bit [31:0] line;
    bit [31:0] line_l;
    int next_line;
    int tag_x;
    int tag_z;
    int tag_y;
    longint inv_count;

    board.keep_answers = 1;
    agents.ack_delay_min = 30;
    agents.ack_delay_max = 30;

    // misses to one set back to back, four of them evicting
    for (int i = 0; i < 12; i++) begin
      void'(send(READ_SHARED, i, line_in_set(2, 100, i)));
    end
    drain();

    // one line read by all 64 agents back to back
    line = line_in_set(2, 100, 20);
    for (int a = 0; a < AGENTS; a++) begin
      tags[a] = send(READ_SHARED, a, line);
    end
    drain();
    wait_answer(tags[15], first);
    wait_answer(tags[63], last);
    if (last.request_edge - first.request_edge > 2 * 48) begin
      fail($sformatf("48 requests to one line took %0d cycles, more than one every two cycles", last.request_edge - first.request_edge));
    end

    // queries to one set back to back are accepted one per cycle
    for (int i = 0; i < 32; i++) begin
      tags[i] = send(QUERY, i, i % 2 == 0 ? line : line_in_set(2, 100, i % 12));
    end
    drain();
    wait_answer(tags[0], first);
    wait_answer(tags[31], last);
    if (last.request_edge - first.request_edge != 31) begin
      fail($sformatf("32 queries to one set took %0d cycles to accept", last.request_edge - first.request_edge + 1));
    end

    // mixed updates to one set back to back
    for (int i = 0; i < 60; i++) begin
      line = line_in_set(2, 100, random_range(0, 13));
      case (random_range(0, 4))
        0: void'(send(READ_SHARED, random_range(0, 7), line));
        1: void'(send(READ_OWN, random_range(0, 7), line));
        2: void'(send(DROP, random_range(0, 7), line));
        3: void'(send(QUERY, 0, line));
        default: void'(send(READ_SHARED, random_range(0, 63), line));
      endcase
    end
    drain();

    // X updates line L in set A, Z stalls on a full recall buffer, Y to set A must see X
    line_l = line_in_set(3, 201, 0);
    void'(send(READ_SHARED, 3, line_l));
    fill_set(3, 202, WAYS, 40);
    fill_set(3, 200, WAYS, 0);
    drain();
    next_line = WAYS;
    fill_recall_buffer(3, 200, next_line);
    tag_x = send(READ_SHARED, 9, line_l);
    tag_z = send(READ_SHARED, 50, line_in_set(3, 202, WAYS));
    tag_y = send(READ_SHARED, 12, line_l);
    void'(send(QUERY, 0, line_l));
    wait_cycles(150);
    if (!board.last_answer.exists(tag_x) || board.last_answer.exists(tag_z) || board.last_answer.exists(tag_y)) begin
      fail("with the recall buffer full, X must be answered and Z and Y must wait");
    end
    agents.ack_hold = 0;
    drain();
    void'(send(QUERY, 0, line_l));
    drain();

    // the same with allocations in set A and a read-own of L around the stall
    fill_recall_buffer(3, 200, next_line);
    void'(send(READ_SHARED, 14, line_in_set(3, 201, 1)));
    void'(send(READ_OWN, 20, line_l));
    void'(send(READ_SHARED, 51, line_in_set(3, 202, WAYS + 1)));
    void'(send(READ_SHARED, 15, line_in_set(3, 201, 2)));
    void'(send(READ_SHARED, 21, line_l));
    void'(send(DROP, 20, line_l));
    wait_cycles(150);
    agents.ack_hold = 0;
    drain();
    for (int i = 0; i < 3; i++) begin
      void'(send(QUERY, 0, line_in_set(3, 201, i)));
    end
    drain();

    // a grant held in the response queue must leave before the invalidation of its line
    for (int i = 0; i < WAYS; i++) begin
      void'(send(READ_SHARED, 2 * i, line_in_set(4, 300, i)));
      void'(send(READ_SHARED, 2 * i + 1, line_in_set(4, 300, i)));
    end
    drain();
    responses.hold_low = 1;
    wait_cycles(2);
    inv_count = agents.received;
    line = line_in_set(4, 300, WAYS);
    void'(send(READ_OWN, 5, line));
    void'(send(READ_SHARED, 6, line_in_set(4, 300, WAYS + 1)));
    wait_cycles(100);
    for (int i = int'(inv_count); i < agents.seen_lines.size(); i++) begin
      if (agents.seen_lines[i] == line) begin
        fail("invalidation of a line left while its grant was still in the response queue");
      end
    end
    responses.hold_low = 0;
    drain();
    if (agents.seen_lines[agents.seen_lines.size() - 1] != line && agents.seen_lines[agents.seen_lines.size() - 2] != line) begin
      fail("the second miss did not evict the line granted by read-own");
    end

    set_hazards(400);
    write_streams(0);
    table_fill(128);
    table_eight(232);
    check_counters();
  endtask

  // Misses to empty sets of both banks, with queries that read a set as its write lands, keep
  // seven updates in the forwarding table at once. A value k is a read-shared miss to set
  // base + k, -1 - k a query of that set, and 99 ends a sequence. Every line is read back.
  int table_sequences [3][25] = '{
    '{0, 1, 2, -2, 4, 6, 3, 5, 8, 10, 12, 14, 16, -4, 18, -15, 20, -17, -21, 99, 99, 99, 99, 99, 99},
    '{1, 3, 5, 0, 2, 7, 4, -8, -6, -2, 6, 9, -3, -10, -7, 8, -7, -4, -9, -7, 99, 99, 99, 99, 99},
    '{1, 3, -2, 5, 7, 0, 9, 2, -3, -8, -6, 4, 11, 13, 15, 6, 17, 8, 10, 19, 21, 23, 25, -9, 27}
  };

  task automatic table_fill(int base);
    int step;
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 25; i++) begin
          step = table_sequences[pattern][i];
          if (step >= 0 && step != 99) begin
            queue_request(s, READ_SHARED, i, line_in_set(s, base + 32 * pattern + step, 240));
          end else if (step < 0) begin
            queue_request(s, QUERY, 0, line_in_set(s, base + 32 * pattern - 1 - step, 240));
          end
        end
      end
      send_schedules(0);
      drain();
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int set = base; set < base + 96; set++) begin
        queue_request(s, QUERY, 0, line_in_set(s, set, 240));
      end
    end
    send_schedules();
    drain();
  endtask

  // Eight live table entries at once. A miss two places behind a drop of its set holds S5 for one
  // cycle and keeps the query of set base in S4, so two writes of that set stay in the table after
  // they land, beside four queued writes and one landing. The next write takes entry 7 and waits
  // in the odd queue until a query of its line reads that bank. The drop takes entry 6 and writes
  // pair 0 of set base + 2, whose pair 1 is in use.
  task automatic table_eight(int base);
    bit [31:0] dropped;
    bit [31:0] waiting;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        queue_request(s, READ_SHARED, k, line_in_set(s, base, k));
        queue_request(s, READ_SHARED, 10 + k, line_in_set(s, base + 2, k));
      end
    end
    send_schedules();
    drain();
    wait_cycles(20);

    for (int s = 0; s < SLICES; s++) begin
      dropped = line_in_set(s, base + 2, 0);
      waiting = line_in_set(s, base + 7, 0);

      // writes that fill entries 0 to 5
      queue_request(s, READ_SHARED, 20, line_in_set(s, base + 4, 0));
      queue_request(s, READ_SHARED, 21, line_in_set(s, base, 0));
      queue_request(s, READ_SHARED, 22, line_in_set(s, base, 2));
      queue_request(s, READ_SHARED, 23, line_in_set(s, base + 6, 0));
      queue_request(s, READ_SHARED, 24, line_in_set(s, base + 1, 0));
      queue_request(s, READ_SHARED, 25, line_in_set(s, base + 3, 0));
      queue_request(s, READ_SHARED, 26, line_in_set(s, base + 5, 0));

      // the drop, the write of entry 7, and the miss that waits one cycle behind the drop
      queue_request(s, DROP, 10, dropped);
      queue_request(s, READ_SHARED, 27, waiting);
      queue_request(s, READ_SHARED, 28, line_in_set(s, base + 2, 4));

      // held in S4, then odd reads that keep the odd queue
      queue_request(s, QUERY, 0, line_in_set(s, base, 0));
      queue_request(s, QUERY, 0, line_in_set(s, base + 9, 0));
      queue_request(s, QUERY, 0, line_in_set(s, base + 11, 0));
      queue_request(s, QUERY, 0, line_in_set(s, base + 13, 0));

      // even reads let the odd queue pop up to entry 7, then its line is read
      queue_request(s, QUERY, 0, line_in_set(s, base + 8, 0));
      queue_request(s, QUERY, 0, line_in_set(s, base + 10, 0));
      queue_request(s, QUERY, 0, waiting);
      queue_request(s, QUERY, 0, waiting);
      send_schedules(0);
      drain();
    end

    for (int s = 0; s < SLICES; s++) begin
      for (int set = base; set < base + 14; set++) begin
        for (int k = 0; k < 5; k++) begin
          queue_request(s, QUERY, 0, line_in_set(s, set, k));
        end
      end
    end
    send_schedules();
    drain();
  endtask

  // Runs of misses that write one bank in almost every cycle, with a write to the other bank now
  // and then, fill the write queue and keep many updates in the forwarding table. Every line is
  // read back from the SRAM afterwards.
  task automatic write_streams(int base);
    int set;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 48; i++) begin
        set = i % 6 == 5 ? base + 2 * i + 1 : base + 2 * i;
        queue_request(s, READ_SHARED, i, line_in_set(s, set, 200 + i % 3));
        if (i % 8 == 7) begin
          queue_request(s, READ_SHARED, i + 9, line_in_set(s, base + 2 * i - 14, 200 + (i - 7) % 3));
        end
      end
    end
    send_schedules(0);
    drain();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 48; i++) begin
        set = i % 6 == 5 ? base + 2 * i + 1 : base + 2 * i;
        queue_request(s, QUERY, 0, line_in_set(s, set, 200 + i % 3));
      end
    end
    send_schedules();
    drain();

    // runs of eight misses in one bank, then eight in the other, so both write queues fill at once
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 48; i++) begin
        queue_request(s, READ_SHARED, i, line_in_set(s, base + 2 * (i % 24) + (i / 8) % 2, 210 + i / 24));
      end
    end
    send_schedules(0);
    drain();

    // the two sets of one SRAM row updated two places apart while reads hold back the first write
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 8; r++) begin
        queue_request(s, READ_SHARED, r, line_in_set(s, base + 2 * r, 220));
        queue_request(s, QUERY, 0, line_in_set(s, base + 2 * r + 16, 200));
        queue_request(s, READ_SHARED, r + 1, line_in_set(s, base + 2 * r + 1, 220));
        for (int k = 0; k < 6; k++) begin
          queue_request(s, QUERY, 0, line_in_set(s, base + 2 * k + 32, 200));
        end
      end
    end
    send_schedules(0);
    drain();

    // the same in empty rows, so that both sets take way 0 and the same table pair
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 8; r++) begin
        queue_request(s, READ_SHARED, r, line_in_set(s, base + 64 + 2 * r, 230));
        queue_request(s, QUERY, 0, line_in_set(s, base + 2 * r + 16, 200));
        queue_request(s, READ_SHARED, r + 1, line_in_set(s, base + 64 + 2 * r + 1, 230));
        for (int k = 0; k < 6; k++) begin
          queue_request(s, QUERY, 0, line_in_set(s, base + 2 * k + 32, 200));
        end
      end
    end
    send_schedules(0);
    drain();
    for (int s = 0; s < SLICES; s++) begin
      for (int set = base + 64; set < base + 80; set++) begin
        queue_request(s, QUERY, 0, line_in_set(s, set, 230));
      end
    end
    send_schedules();
    drain();

    for (int s = 0; s < SLICES; s++) begin
      for (int set = base; set < base + 48; set++) begin
        for (int k = 0; k < 3; k++) begin
          queue_request(s, QUERY, 0, line_in_set(s, set, 210 + 10 * (k / 2) + k % 2));
        end
      end
    end
    send_schedules();
    drain();
  endtask

  // A read-shared or drop hit has its result only at the end of S7, and a request of the same
  // set one or two places behind it must still see that result. Sets base to base + 8 of every
  // slice are used, each slice's requests back to back.
  task automatic set_hazards(int base);
    bit [31:0] filler [SLICES];
    int m;
    int set;

    // setup
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 7; k++) begin
        queue_request(s, READ_SHARED, k + s, line_in_set(s, base, k));
      end
      for (int k = 0; k < 5; k++) begin
        queue_request(s, READ_SHARED, k + s, line_in_set(s, base + 1, k));
      end
      for (int c = 0; c < 2; c++) begin
        m = c == 0 ? s : WAYS - 1 - s;
        for (int k = 0; k < WAYS; k++) begin
          queue_request(s, READ_SHARED, k, line_in_set(s, base + 2 + c, k));
        end
        for (int k = 0; k < WAYS; k++) begin
          if (k != m) begin
            queue_request(s, READ_SHARED, k + 32, line_in_set(s, base + 2 + c, k));
          end
        end
        for (int k = 0; k < WAYS; k++) begin
          queue_request(s, READ_SHARED, k, line_in_set(s, base + 4 + c, k));
          queue_request(s, READ_SHARED, k + 40, line_in_set(s, base + 4 + c, k));
        end
      end
      queue_request(s, READ_SHARED, 9, line_in_set(s, base + 6, 0));
      queue_request(s, READ_SHARED, 9, line_in_set(s, base + 6, 1));
      filler[s] = line_in_set(s, base + 7, 0);
      queue_request(s, READ_SHARED, 1, filler[s]);
    end
    send_schedules();
    drain();

    for (int s = 0; s < SLICES; s++) begin
      // a hit adds a sharer, and the miss right behind fills the other way of its pair
      queue_request(s, READ_SHARED, 20 + s, line_in_set(s, base, 6));
      queue_request(s, READ_SHARED, 30, line_in_set(s, base, 7));

      // the same two places apart
      queue_request(s, READ_SHARED, 20 + s, line_in_set(s, base + 1, 4));
      queue_request(s, QUERY, 0, filler[s]);
      queue_request(s, READ_SHARED, 31, line_in_set(s, base + 1, 5));

      // a hit lifts the only single-sharer way, so the miss behind it picks from a tie of eight
      m = s;
      queue_request(s, READ_SHARED, m + 16, line_in_set(s, base + 2, m));
      queue_request(s, READ_SHARED, 50, line_in_set(s, base + 2, WAYS));
      m = WAYS - 1 - s;
      queue_request(s, READ_SHARED, m + 16, line_in_set(s, base + 3, m));
      queue_request(s, QUERY, 0, filler[s]);
      queue_request(s, READ_SHARED, 51, line_in_set(s, base + 3, WAYS));

      // a drop makes the only single-sharer way, which the miss behind it must evict
      m = (s + 2) % WAYS;
      queue_request(s, DROP, m + 40, line_in_set(s, base + 4, m));
      queue_request(s, READ_SHARED, 52, line_in_set(s, base + 4, WAYS));
      m = (s + 5) % WAYS;
      queue_request(s, DROP, m + 40, line_in_set(s, base + 5, m));
      queue_request(s, QUERY, 0, filler[s]);
      queue_request(s, READ_SHARED, 53, line_in_set(s, base + 5, WAYS));

      // a drop empties a line, and the request behind it to the same line finds it absent
      queue_request(s, DROP, 9, line_in_set(s, base + 6, 0));
      queue_request(s, READ_SHARED, 10, line_in_set(s, base + 6, 0));
      queue_request(s, DROP, 9, line_in_set(s, base + 6, 1));
      queue_request(s, QUERY, 0, filler[s]);
      queue_request(s, READ_OWN, 11, line_in_set(s, base + 6, 1));
      queue_request(s, DROP, 10, line_in_set(s, base + 6, 0));
      queue_request(s, READ_SHARED, 12, line_in_set(s, base + 6, 2));
    end
    send_schedules(0);
    drain();

    // mixed updates to one set back to back, in an even and an odd set
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 80; i++) begin
        m = random_range(0, 11);
        set = base + 8 + i / 40;
        case (random_range(0, 4))
          0: queue_request(s, READ_SHARED, random_range(0, 7), line_in_set(s, set, m));
          1: queue_request(s, READ_OWN, random_range(0, 7), line_in_set(s, set, m));
          2: queue_request(s, DROP, random_range(0, 7), line_in_set(s, set, m));
          3: queue_request(s, QUERY, 0, line_in_set(s, set, m));
          default: queue_request(s, READ_SHARED, random_range(0, 63), line_in_set(s, set, m));
        endcase
      end
    end
    send_schedules(0);
    drain();

    // every line read back
    for (int s = 0; s < SLICES; s++) begin
      for (int set = base; set <= base + 9; set++) begin
        for (int k = 0; k < 12; k++) begin
          queue_request(s, QUERY, 0, line_in_set(s, set, k));
        end
      end
    end
    send_schedules();
    drain();
  endtask

  // replay queue, waiters, full recall buffer, duplicate acknowledgments
  task automatic recall_in_slice(int slice);
    bit [31:0] victims [$];
    bit [31:0] victim;
    longint answered;
    longint inv_count;
    int next_line;
    int seen;

    fill_set(slice, 50, WAYS);
    fill_set(slice, 51, WAYS, 8);
    fill_set(slice, 52, 1, 16);
    drain();

    // a miss that needs a victim waits while every entry is live, and holds the slice
    next_line = WAYS;
    fill_recall_buffer(slice, 50, next_line);
    answered = board.responses;
    inv_count = agents.received;
    for (int i = 0; i < 6; i++) begin
      void'(send(READ_SHARED, 20 + i, line_in_set(slice, 51, WAYS + i)));
    end
    void'(send(QUERY, 0, line_in_set(slice, 52, 0)));
    wait_cycles(300);
    if (board.responses != answered || agents.received != inv_count) begin
      fail("a request of a slice with a full recall buffer was answered, or an entry was allocated, with no recall retired");
    end
    agents.ack_hold = 0;
    drain();

    // every evicted line requested again, back to back, with more waiters than replay places
    agents.ack_hold = 1;
    seen = agents.seen_lines.size();
    for (int i = 0; i < RECALL_ENTRIES; i++) begin
      void'(send(READ_SHARED, next_line % AGENTS, line_in_set(slice, 50, next_line)));
      next_line++;
    end
    wait_invalidations(longint'(seen + RECALL_ENTRIES));
    wait_responses();
    for (int i = 0; i < RECALL_ENTRIES; i++) begin
      victims.push_back(agents.seen_lines[seen + i]);
    end
    for (int i = 0; i < RECALL_ENTRIES; i++) begin
      void'(send(READ_SHARED, 30 + i, victims[i]));
    end
    void'(send(READ_SHARED, 1, victims[0]));
    void'(send(READ_SHARED, 2, victims[0]));
    void'(send(QUERY, 0, victims[0]));
    void'(send(READ_OWN, 4, victims[0]));
    void'(send_reserved(QUERY, 5, victims[1], 37));
    void'(send(4'(7), 6, victims[2]));
    void'(send(QUERY, 7, victims[3]));
    void'(send(DROP, 0, victims[4]));
    void'(send(READ_SHARED, 5, line_in_set((slice + 1) % SLICES, 9, 0)));
    void'(send(QUERY, 5, line_in_set(slice, 52, 0)));
    wait_cycles(300);

    // the first recall retires alone, and its waiter needs a victim while the other entries are live
    agents.ack_hold = 0;
    @(posedge clk);
    agents.ack_hold = 1;
    wait_cycles(300);
    agents.ack_hold = 0;
    drain();

    // duplicate acknowledgment right after the last one, with a request waiting
    agents.ack_hold = 1;
    inv_count = agents.received;
    void'(send(READ_SHARED, 7, line_in_set(slice, 50, next_line)));
    next_line++;
    wait_invalidations(inv_count + 1);
    victim = agents.last_inv.addr;
    void'(send(READ_SHARED, 8, victim));
    wait_cycles(20);
    agents.send_duplicate_ack(victim);
    agents.ack_hold = 0;
    drain();
    void'(send(QUERY, 0, victim));
    drain();

  endtask

  // A query right behind a miss asks for the line that the miss evicts, and must wait on the
  // recall that the miss has just started. The miss takes recall entry 0 to 7 in turn.
  task automatic query_behind_eviction(int set);
    dir_slice_model shadow;
    request_t request;
    effect_t effect;
    bit [31:0] victims [SLICES];
    longint inv_count;
    int next_line [SLICES];

    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        queue_request(s, READ_SHARED, w + 3 * s, line_in_set(s, set, w));
      end
      next_line[s] = WAYS;
    end
    send_schedules();
    drain();
    for (int entry = 0; entry < RECALL_ENTRIES; entry++) begin
      agents.ack_hold = 1;
      inv_count = agents.received;
      for (int s = 0; s < SLICES; s++) begin
        shadow = new board.model[s];
        for (int i = 0; i <= entry; i++) begin
          request = make_request(READ_SHARED, next_line[s] + s, line_in_set(s, set, next_line[s]));
          next_line[s]++;
          effect = shadow.apply(request);
          if (!effect.evicted) begin
            fail($sformatf("query behind eviction: the bench expected miss %0d of slice %0d to evict", i, s));
          end
          schedule[s].push_back(request);
        end
        victims[s] = effect.victim;
        queue_request(s, QUERY, 60, effect.victim);
      end
      send_schedules(0);
      wait_invalidations(inv_count + SLICES * (entry + 1));
      wait_cycles(40);
      agents.ack_hold = 0;
      drain();

      // asked again once the recall has retired
      for (int s = 0; s < SLICES; s++) begin
        void'(send(READ_SHARED, 61, victims[s]));
      end
      drain();
    end
  endtask

  // Every miss evicts, and two queries to the line it evicts follow right behind it, so the replay
  // queue stays full while recalls retire one after another and their queries re-issue.
  task automatic replay_churn(int set);
    dir_slice_model shadow;
    request_t request;
    effect_t effect;

    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        queue_request(s, READ_SHARED, w + s, line_in_set(s, set, w));
      end
    end
    send_schedules();
    drain();
    agents.ack_delay_min = 12;
    agents.ack_delay_max = 12;
    for (int s = 0; s < SLICES; s++) begin
      shadow = new board.model[s];
      for (int i = 0; i < 24; i++) begin
        request = make_request(READ_SHARED, i + s, line_in_set(s, set, WAYS + i));
        effect = shadow.apply(request);
        schedule[s].push_back(request);
        queue_request(s, QUERY, i, effect.victim);
        queue_request(s, i % 3 == 0 ? 4'(9) : QUERY, i + 1, effect.victim);
      end
    end
    send_schedules(0);
    drain();
    agents.ack_delay_min = 20;
    agents.ack_delay_max = 20;
  endtask

  // Eight full sets of slice 0 take a read-shared miss in every cycle that the slice accepts, so
  // recall entries are freed and reused while later recalls still wait to send. No victim has a
  // response in flight, so the slice must send its invalidations in allocation order, and none may
  // wait on the traffic of later recalls. A query right behind one of the misses asks for the line
  // that the miss evicts, found from a copy of the slice's model, so it waits on a recall whose
  // invalidation is not yet sent and must be answered after that recall's acknowledgment.
  localparam int STREAM_CYCLES = 2000;
  localparam int QUERY_CYCLE = 300;

  // far above the time in which eight recalls send in turn
  localparam int SEND_LIMIT = 500;

  event order_stream_start;
  event order_stream_done;

  initial begin
    @(order_stream_start);
    order_stream();
    -> order_stream_done;
  end

  task automatic order_stream();
    dir_slice_model shadow;
    request_t request;
    effect_t effect;
    answer_t answer;
    recall_t oldest;
    bit [31:0] query_line;
    longint start;
    int query_tag;
    int sent;

    board.keep_answers = 1;
    for (int i = 0; i < WAYS; i++) begin
      fill_set(0, 70 + i, WAYS, 8 * i);
    end
    drain();
    shadow = new board.model[0];

    agents.ack_delay_min = 10;
    agents.ack_delay_max = 10;
    agents.credit_delay = 2;
    agents.credit_delay_max = 2;
    board.check_order = 1;
    query_tag = -1;
    sent = 0;
    start = longint'(cycle);
    while (longint'(cycle) - start < STREAM_CYCLES) begin
      @(negedge clk);
      while (requests.queued() < 4) begin
        request = make_request(READ_SHARED, sent % AGENTS, line_in_set(0, 70 + sent % WAYS, WAYS + sent / WAYS));
        effect = shadow.apply(request);
        requests.push(request, 0);
        sent++;
        if (query_tag < 0 && longint'(cycle) - start >= QUERY_CYCLE) begin
          if (!effect.evicted) begin
            fail($sformatf("invalidation order stream: the bench expected miss %0d to evict", sent - 1));
          end
          query_line = effect.victim;
          query_tag = send(QUERY, 0, query_line);
        end
      end

      if (board.expected[0].size() > 0) begin
        oldest = board.recalls[board.expected[0][0]];
        if (longint'(cycle) - oldest.evict_edge > SEND_LIMIT) begin
          fail($sformatf("invalidation order stream: the recall of line %08h, evicted at edge %0d, has sent no invalidation after %0d cycles while credits come back",
                         oldest.line, oldest.evict_edge, SEND_LIMIT));
        end
      end
    end

    wait_answer(query_tag, answer);
    if (!board.retire_edge.exists(query_line) || answer.valid_edge < board.retire_edge[query_line] + 2) begin
      fail($sformatf("invalidation order stream: the query of line %08h was answered before its recall's last acknowledgment", query_line));
    end
    if (answer.request_edge >= board.retire_edge[query_line]) begin
      fail($sformatf("invalidation order stream: the query of line %08h was accepted after its recall retired, so it waited on nothing", query_line));
    end
    $display("invalidation order stream: %0d misses offered in %0d cycles, the query of line %08h accepted at edge %0d and valid at edge %0d, its recall retired at edge %0d",
             sent, STREAM_CYCLES, query_line, answer.request_edge, answer.valid_edge, board.retire_edge[query_line]);
    drain();
    board.check_order = 0;
    agents.ack_delay_min = 20;
    agents.ack_delay_max = 20;
    agents.credit_delay = 1;
    agents.credit_delay_max = 1;
  endtask

  task automatic test_recall();
    agents.ack_delay_min = 20;
    agents.ack_delay_max = 20;
    for (int s = 0; s < SLICES; s++) begin
      recall_in_slice(s);
    end
    query_behind_eviction(53);
    replay_churn(54);

    // acknowledgment of a line never recalled
    agents.send_surplus_ack(32'h0BAD_0000);
    drain();
    check_counters();

    held_link();
    -> order_stream_start;
    @(order_stream_done);
  endtask

  // A slice held by a miss behind a full recall buffer stops taking requests. Requests for it and
  // for the other slices are then offered alternately. The request link must stop with exactly one
  // request accepted behind the first request that the slice could not take: the last request
  // accepted is for another slice, it waits unanswered, and every earlier one for another slice
  // has been answered.
  task automatic held_link();
    int held_slices [$];
    int other_tags [$];
    longint accepted_before;
    longint taken;
    longint inv_count;
    int last_other;
    int target;
    int tag;

    // a queue keeps the loop from being unrolled, so the sequence stands once in the test process
    held_slices = '{0, SLICES - 1};
    foreach (held_slices[round]) begin
      int slice;
      slice = held_slices[round];
      other_tags.delete();
      fill_set(slice, 55, WAYS);
      drain();

      // eight misses fill the recall buffer, and the ninth needs a victim and holds the slice
      agents.ack_hold = 1;
      inv_count = agents.received;
      for (int i = 0; i <= RECALL_ENTRIES; i++) begin
        void'(send(READ_SHARED, i, line_in_set(slice, 55, WAYS + i)));
      end
      wait_invalidations(inv_count + RECALL_ENTRIES);
      wait_sent();
      wait_cycles(20);

      // pairs of queries, the held slice first
      accepted_before = requests.accepted;
      for (int i = 0; i < 80; i++) begin
        target = i % 2 == 0 ? slice : (slice + 1 + (i / 2) % (SLICES - 1)) % SLICES;
        tag = send(QUERY, i / 2, line_in_set(target, 57, (i / 2) % WAYS));
        if (i % 2 == 1) begin
          other_tags.push_back(tag);
        end
      end
      wait_cycles(300);
      taken = requests.accepted - accepted_before;
      if (requests.queued() == 0 || longint'(cycle) - requests.last_accept_edge < 200) begin
        fail($sformatf("held link: the request link did not stop while slice %0d waited on a full recall buffer (%0d of 80 accepted, last at edge %0d)",
                       slice, taken, requests.last_accept_edge));
      end

      // an even count ends on another slice's request
      if (taken % 2 != 0) begin
        fail($sformatf("held link: with slice %0d unable to take requests, the last of %0d requests accepted before the link stopped is for slice %0d, so none was accepted behind the held one; the interface specification accepts exactly one",
                       slice, taken, slice));
      end
      last_other = int'(taken / 2) - 1;
      if (!board.pending.exists(other_tags[last_other])) begin
        fail($sformatf("held link: the request accepted behind the held request for slice %0d was answered while the held request waited", slice));
      end
      for (int i = 0; i < last_other; i++) begin
        if (board.pending.exists(other_tags[i])) begin
          fail($sformatf("held link: request %0d for another slice, accepted ahead of the held request for slice %0d, has no response", i, slice));
        end
      end
      agents.ack_hold = 0;
      drain();
    end
  endtask

  // Two ways tie at the fewest sharers and the others hold two. Each miss evicts one of the
  // pair and leaves its own single sharer in that way, so eight misses in a row see the same
  // pair at every value of the rotating pointer. This runs for every pair of ways in every slice.
  task automatic victim_pairs(int set, int line_base);
    int counts [WAYS];
    int next_index [SLICES];
    int previous [2];
    int way;
    dir_slice_model model;

    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        queue_request(s, READ_SHARED, 2 * w + s, line_in_set(s, set, line_base + w));
      end
      for (int w = 2; w < WAYS; w++) begin
        queue_request(s, READ_SHARED, 2 * w + s + 32, line_in_set(s, set, line_base + w));
      end
      next_index[s] = WAYS;
    end
    send_schedules();
    drain();
    previous = '{0, 1};
    for (int low = 0; low < WAYS - 1; low++) begin
      for (int high = low + 1; high < WAYS; high++) begin
        for (int s = 0; s < SLICES; s++) begin
          model = board.model[s];

          // the previous pair gets a second sharer, the new pair loses one
          for (int k = 0; k < 2; k++) begin
            way = previous[k];
            if (way != low && way != high) begin
              queue_request(s, READ_SHARED, int'(model.agents[set][way][0]) + 1, way_line(s, set, way));
            end
          end
          foreach (previous[k]) begin
            way = k == 0 ? low : high;
            if (way != previous[0] && way != previous[1]) begin
              queue_request(s, DROP, int'(model.agents[set][way][0]), way_line(s, set, way));
            end
          end

          for (int k = 0; k < WAYS; k++) begin
            queue_request(s, READ_SHARED, 5 * k + low + s, line_in_set(s, set, line_base + next_index[s]));
            next_index[s]++;
          end
        end
        send_schedules();
        drain();
        for (int w = 0; w < WAYS; w++) begin
          counts[w] = w == low || w == high ? 1 : 2;
        end
        for (int s = 0; s < SLICES; s++) begin
          expect_counts(s, set, counts, $sformatf("victim pair %0d and %0d", low, high));
        end
        previous = '{low, high};
      end
    end
  endtask

  // groups of the five sharers at a pointer to coarse conversion: each single repeat, and a few more
  int conversion_groups [16][5] = '{
    '{0, 0, 1, 2, 3}, '{0, 1, 0, 2, 3}, '{0, 1, 2, 0, 3}, '{0, 1, 2, 3, 0},
    '{0, 1, 1, 2, 3}, '{0, 1, 2, 1, 3}, '{0, 1, 2, 3, 1}, '{0, 1, 2, 2, 3},
    '{0, 1, 2, 3, 2}, '{0, 1, 2, 3, 3}, '{0, 1, 2, 3, 4}, '{5, 6, 7, 8, 9},
    '{0, 0, 1, 1, 2}, '{0, 0, 0, 1, 2}, '{0, 0, 0, 0, 1}, '{0, 1, 2, 1, 0}
  };

  // Eight converted entries fill a set and are then evicted one by one, so the victim order
  // shows every count. Each new line is raised to all 64 agents before the next miss.
  task automatic conversion_order(int set, int line_base, int first_pattern);
    int used [16];
    int group;
    bit [31:0] line;

    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        used = '{default: 0};
        for (int m = 0; m < 5; m++) begin
          group = (conversion_groups[first_pattern + w][m] + 3 * s + 1) % 16;
          queue_request(s, READ_SHARED, 4 * group + used[group], line_in_set(s, set, line_base + w));
          used[group]++;
        end
      end
      for (int r = 0; r < WAYS; r++) begin
        line = line_in_set(s, set, line_base + WAYS + r);
        for (int g = 0; g < 16; g++) begin
          queue_request(s, READ_SHARED, 4 * g + r % 4, line);
        end
      end
    end
    send_schedules();
    drain();
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (board.model[s].present(line_in_set(s, set, line_base + w)) != 0) begin
          fail($sformatf("conversion order: converted line %0d of slice %0d was never evicted", w, s));
        end
      end
    end
  endtask

  // coarse vectors and recalls of all 64 agents
  task automatic test_coarse();
    bit [31:0] line;
    int seen;

    agents.ack_delay_min = 20;
    agents.ack_delay_max = 20;
    for (int a = 0; a < AGENTS; a++) begin
      void'(send(READ_SHARED, a, line_in_set(6, 77, 0)));
    end
    for (int w = 1; w < WAYS; w++) begin
      for (int g = 0; g < 16; g++) begin
        void'(send(READ_SHARED, 4 * g + w % 4, line_in_set(6, 77, w)));
      end
    end
    drain();

    // read-own and drop on a coarse entry
    line = line_in_set(6, 79, 0);
    for (int i = 0; i < 5; i++) begin
      void'(send(READ_SHARED, 8 * i, line));
    end
    void'(send(DROP, 8, line));
    void'(send(READ_SHARED, 9, line));
    void'(send(QUERY, 0, line));
    void'(send(READ_OWN, 40, line));
    void'(send(READ_SHARED, 41, line));
    void'(send(DROP, 40, line));
    void'(send(DROP, 41, line));
    void'(send(QUERY, 0, line));
    drain();

    // three evictions of 64-agent entries, each with a request waiting
    seen = agents.seen_lines.size();
    for (int k = 0; k < 3; k++) begin
      for (int g = 0; g < 16; g++) begin
        void'(send(READ_SHARED, 4 * g + k, line_in_set(6, 77, WAYS + k)));
      end
    end
    wait_invalidations(longint'(seen + 3));
    for (int k = 0; k < 3; k++) begin
      void'(send(READ_SHARED, 63, agents.seen_lines[seen + k]));
      void'(send(QUERY, 62, agents.seen_lines[seen + k]));
    end
    drain();

    // victims by sharer count across both formats
    for (int i = 0; i < 5; i++) begin
      void'(send(READ_SHARED, 4 * i, line_in_set(6, 78, 0)));
    end
    for (int i = 1; i <= 3; i++) begin
      void'(send(READ_SHARED, i, line_in_set(6, 78, 1)));
    end
    for (int i = 0; i < 4; i++) begin
      void'(send(READ_SHARED, 5 + i, line_in_set(6, 78, 2)));
    end
    void'(send(READ_SHARED, 10, line_in_set(6, 78, 3)));
    void'(send(READ_SHARED, 11, line_in_set(6, 78, 3)));
    void'(send(READ_SHARED, 12, line_in_set(6, 78, 4)));
    void'(send(READ_SHARED, 13, line_in_set(6, 78, 4)));
    void'(send(DROP, 13, line_in_set(6, 78, 4)));
    for (int i = 0; i < 5; i++) begin
      void'(send(READ_SHARED, i, line_in_set(6, 78, 5)));
    end
    void'(send(READ_SHARED, 20, line_in_set(6, 78, 6)));
    for (int g = 0; g < 16; g++) begin
      void'(send(READ_SHARED, 4 * g + 3, line_in_set(6, 78, 7)));
    end
    drain();
    seen = agents.seen_lines.size();
    for (int k = 0; k < 6; k++) begin
      void'(send(READ_SHARED, 30 + k, line_in_set(6, 78, WAYS + k)));
    end
    wait_invalidations(longint'(seen + 6));
    for (int k = 0; k < 6; k++) begin
      void'(send(QUERY, 0, agents.seen_lines[seen + k]));
    end
    drain();

    // every repeat pattern of a conversion, and ties of every pair of ways, in every slice
    agents.ack_delay_min = 8;
    agents.ack_delay_max = 8;
    conversion_order(141, 0, 0);
    conversion_order(142, 0, 8);
    victim_pairs(143, 0);
    check_counters();
  endtask

  // error injection through APB
  task automatic test_ecc();
    answer_t answer;
    int tag;
    int set;
    int way;
    int log_sets [SLICES] = '{9'h155, 9'h0AA, 9'h1FF, 9'h000, 9'h133, 9'h0CC, 9'h10F, 9'h0F0};

    board.keep_answers = 1;
    agents.ack_delay_min = 20;
    agents.ack_delay_max = 20;
    reg_expect(REG_STATUS, 32'h1, "STATUS");

    // single flips, corrected once and written back
    inject(1, 5, 0, 1);
    single(READ_SHARED, 3, line_in_set(1, 10, 0), answer);
    reg_expect(REG_STATUS, 32'h1, "STATUS after the injected write");
    single(QUERY, 0, line_in_set(1, 10, 0), answer);
    single(QUERY, 0, line_in_set(1, 10, 0), answer);
    single(READ_SHARED, 4, line_in_set(1, 10, 0), answer);
    inject(1, 63, 0, 1);
    single(READ_SHARED, 3, line_in_set(1, 11, 0), answer);
    single(READ_SHARED, 5, line_in_set(1, 11, 1), answer);
    inject(1, 0, 0, 1);
    single(READ_SHARED, 6, line_in_set(1, 11, 1), answer);
    single(QUERY, 0, line_in_set(1, 11, 0), answer);
    check_counters();

    // double flip, found by a request to another line of the set
    inject(1, 3, 40, 2);
    single(READ_SHARED, 7, line_in_set(1, 12, 0), answer);
    single(QUERY, 0, line_in_set(1, 12, 1), answer);
    if (answer.response.status != 3'b010) begin
      fail("uncorrectable entry not reported in the response status");
    end
    check_counters();
    single(QUERY, 0, line_in_set(1, 12, 0), answer);
    single(READ_SHARED, 8, line_in_set(1, 12, 0), answer);

    // double flip, found by a request to its own line
    inject(1, 0, 63, 2);
    single(READ_SHARED, 9, line_in_set(1, 13, 0), answer);
    single(READ_SHARED, 10, line_in_set(1, 13, 0), answer);
    check_counters();

    // a dropped way in a full set takes the miss without an eviction
    fill_set(1, 14, WAYS, 20);
    drain();
    inject(1, 17, 33, 2);
    single(READ_SHARED, 40, line_in_set(1, 14, 5), answer);
    single(READ_SHARED, 41, line_in_set(1, 14, WAYS), answer);
    single(QUERY, 0, line_in_set(1, 14, 5), answer);
    drain();
    check_counters();

    // a write with flips 0 disarms
    reg_write(REG_INJECT, inject_value(1, 2, 9, 2));
    reg_expect(REG_STATUS, 32'h3, "STATUS with an injection armed");
    inject(1, 2, 9, 0);
    single(READ_SHARED, 11, line_in_set(1, 15, 0), answer);
    single(QUERY, 0, line_in_set(1, 15, 0), answer);

    // injection in another slice leaves slice 1 alone
    inject(4, 12, 0, 1);
    single(READ_SHARED, 12, line_in_set(1, 16, 0), answer);
    single(QUERY, 0, line_in_set(1, 16, 0), answer);
    single(READ_SHARED, 13, line_in_set(4, 16, 0), answer);
    single(QUERY, 0, line_in_set(4, 16, 0), answer);
    drain();
    check_counters();

    // a single and a double flip in every slice, at sets and ways that set and clear every ECC_LOG bit
    for (int s = 0; s < SLICES; s++) begin
      set = log_sets[s] ^ 9'h1FF;
      fill_set(s, set, s, 10);
      drain();
      inject(s, (11 * s + 2) % 64, 0, 1);
      single(READ_SHARED, 50, line_in_set(s, set, s), answer);
      single(QUERY, 0, line_in_set(s, set, s), answer);
      single(QUERY, 0, line_in_set(s, set, 0), answer);
      reg_expect(REG_ECC_CORRECTED, saturate(board.ecc_corrected), $sformatf("ECC_CORRECTED after slice %0d set %03h way %0d", s, set, s));

      set = log_sets[s];
      way = (s + 3) % WAYS;
      fill_set(s, set, way, 20);
      drain();
      inject(s, (13 * s + 1) % 64, (13 * s + 40) % 64, 2);
      single(READ_SHARED, 51, line_in_set(s, set, way), answer);
      single(QUERY, 0, line_in_set(s, set, way), answer);
      if (answer.response.status != 3'b010) begin
        fail($sformatf("slice %0d: uncorrectable entry in way %0d not reported in the response status", s, way));
      end
      reg_expect(REG_ECC_UNCORRECTABLE, saturate(board.ecc_uncorrectable), $sformatf("ECC_UNCORRECTABLE after slice %0d set %03h way %0d", s, set, way));
      reg_expect(REG_ECC_CORRECTED, saturate(board.ecc_corrected), $sformatf("ECC_CORRECTED after slice %0d set %03h way %0d", s, set, way));
      reg_expect(REG_ECC_LOG, board.ecc_log, $sformatf("ECC_LOG after slice %0d set %03h way %0d", s, set, way));
    end

    // set 0, pair 0
    inject(0, 9, 0, 1);
    single(READ_SHARED, 52, line_in_set(0, 0, 0), answer);
    single(QUERY, 0, line_in_set(0, 0, 0), answer);
    fill_set(1, 0, 1, 30);
    drain();
    inject(1, 20, 50, 2);
    single(READ_SHARED, 53, line_in_set(1, 0, 1), answer);
    single(QUERY, 0, line_in_set(1, 0, 1), answer);
    single(QUERY, 0, line_in_set(1, 0, 0), answer);
    check_counters();

    writeback_other_pair(2, 9'h077);
    writeback_other_pair(5, 9'h0B9);

    // repairs held back by reads of their bank, then by its queued writes
    for (int s = 0; s < SLICES; s++) begin
      repair_behind_traffic(s, 9'h0E0, 0);
      repair_behind_traffic(s, 9'h0E1, 1);
    end

    correction_sweep(6, 9'h1A6, 6);
    check_counters();
    -> own_pair_start;
    @(own_pair_done);
  endtask

  // A query updates no way, so a write-back of its own pair that corrects the other way takes no
  // injection. Way 1 holds a single flip, a double flip is armed, and a query of way 0 corrects
  // way 1. The injection must stay armed, and a query of way 5 must find nothing wrong.
  event own_pair_start;
  event own_pair_done;

  initial begin
    @(own_pair_start);
    own_pair_writeback();
    -> own_pair_done;
  end

  task automatic own_pair_writeback();
    answer_t answer;
    string place;
    int set;

    set = 9'h05A;
    for (int s = 0; s < SLICES; s++) begin
      place = $sformatf("slice %0d set %03h", s, set);
      fill_set(s, set, WAYS, 8);
      drain();

      // one flip stored in way 1 by a read-own of another agent
      inject(s, 10, 0, 1);
      single(READ_OWN, 40, line_in_set(s, set, 1), answer);
      drain();

      // two flips armed, then a query of way 0 corrects way 1
      inject(s, 30, 31, 2);
      reg_expect(REG_STATUS, 32'h3, {"STATUS with two flips armed, ", place});
      single(QUERY, 0, line_in_set(s, set, 0), answer);
      drain();
      reg_expect(REG_ECC_CORRECTED, saturate(board.ecc_corrected), {"ECC_CORRECTED after a query of way 0 with way 1 flipped, ", place});
      reg_expect(REG_STATUS, 32'h3, {"STATUS after a query of way 0 whose write-back corrected way 1, ", place});

      // way 0 must still hold its line and sharer
      single(QUERY, 0, line_in_set(s, set, 5), answer);
      if (answer.response.status != 3'b000) begin
        fail({"a query of way 5 found an uncorrectable entry after a query of way 0 corrected way 1, ", place});
      end
      reg_expect(REG_ECC_UNCORRECTABLE, saturate(board.ecc_uncorrectable), {"ECC_UNCORRECTABLE after a query of way 5, ", place});
      single(QUERY, 0, line_in_set(s, set, 0), answer);
      if (answer.response.state != SHARED || answer.response.mask != 64'h100) begin
        fail($sformatf("way 0 of %s reads state %0d mask %016h after the queries, expected its line shared by agent 8",
                       place, answer.response.state, answer.response.mask));
      end
      inject(s, 0, 0, 0);
    end
    check_counters();
  endtask

  // An error found by a request that updates another pair of the set must still be written back,
  // or the next read finds it again. Ways 0 and 1 form pair 0, ways 2 and 3 pair 1.
  task automatic writeback_other_pair(int slice, int set);
    answer_t answer;
    string place;

    place = $sformatf("slice %0d set %03h", slice, set);
    fill_set(slice, set, 4, 60);
    drain();

    // two single flips in way 0, a read-shared hit in pair 1 between them
    inject(slice, 7, 0, 1);
    single(READ_SHARED, 1, line_in_set(slice, set, 0), answer);
    single(READ_SHARED, 2, line_in_set(slice, set, 2), answer);
    reg_expect(REG_ECC_CORRECTED, saturate(board.ecc_corrected), {"ECC_CORRECTED after the first flip of way 0, ", place});
    inject(slice, 44, 0, 1);
    single(READ_SHARED, 3, line_in_set(slice, set, 0), answer);
    reg_expect(REG_ECC_CORRECTED, saturate(board.ecc_corrected),
               {"ECC_CORRECTED after a second flip of way 0, whose first one a read-shared of pair 1 corrected, ", place});
    single(QUERY, 0, line_in_set(slice, set, 0), answer);

    // a query hit in pair 1 finds a flip in pair 0
    inject(slice, 21, 0, 1);
    single(READ_SHARED, 4, line_in_set(slice, set, 1), answer);
    single(QUERY, 0, line_in_set(slice, set, 3), answer);
    single(QUERY, 0, line_in_set(slice, set, 3), answer);
    reg_expect(REG_ECC_CORRECTED, saturate(board.ecc_corrected), {"ECC_CORRECTED after two queries of pair 1 with way 1 flipped, ", place});

    // an uncorrectable way in pair 0 found by a read-shared of pair 1 is dropped for good
    inject(slice, 2, 50, 2);
    single(READ_SHARED, 5, line_in_set(slice, set, 0), answer);
    single(READ_SHARED, 6, line_in_set(slice, set, 3), answer);
    single(QUERY, 0, line_in_set(slice, set, 2), answer);
    if (answer.response.status != 3'b000) begin
      fail({"uncorrectable way 0 reported again after a read-shared of pair 1 dropped it, ", place});
    end
    drain();
    check_counters();
  endtask

  // A repair is written only in a cycle in which its bank is neither read nor writing from its
  // queue. Twelve requests to other sets of the same bank follow the read-shared of pair 1 that
  // finds the flip in way 0, so the repair waits until they have passed: queries keep the bank
  // read, and misses also keep its queue busy after the last read. The next read of the set must
  // find way 0 clean.
  task automatic repair_behind_traffic(int slice, int set, bit misses);
    answer_t finder;
    answer_t last;
    bit [31:0] corrected;
    int tag;
    int last_tag;
    int other;
    string place;

    place = $sformatf("slice %0d set %03h, behind %s", slice, set, misses ? "misses to its bank" : "queries of its bank");
    fill_set(slice, set, 4, 60);
    drain();

    // flip in way 0, found by pair 1 with the traffic right behind
    inject(slice, 29, 0, 1);
    single(READ_SHARED, 1, line_in_set(slice, set, 0), finder);
    tag = send(READ_SHARED, 2, line_in_set(slice, set, 2));
    for (int i = 1; i <= 12; i++) begin
      other = (set + 2 * (80 + i)) % SETS;
      last_tag = send(misses ? READ_SHARED : QUERY, i, line_in_set(slice, other, 0));
    end
    drain();
    wait_answer(tag, finder);
    wait_answer(last_tag, last);
    if (!misses && last.request_edge - finder.request_edge != 12) begin
      fail($sformatf("12 queries behind the read-shared of pair 1 took %0d cycles to be accepted, %s",
                     last.request_edge - finder.request_edge, place));
    end
    reg_expect(REG_ECC_CORRECTED, saturate(board.ecc_corrected), {"ECC_CORRECTED after the flip of way 0, ", place});

    // the repair must have landed
    single(QUERY, 0, line_in_set(slice, set, 0), last);
    reg_read(REG_ECC_CORRECTED, corrected);
    if (corrected != saturate(board.ecc_corrected)) begin
      fail($sformatf("repair of pair 0 lost, %s: the next read of way 0 found its flip again (ECC_CORRECTED %08h, expected %08h)",
                     place, corrected, saturate(board.ecc_corrected)));
    end
  endtask

  // Every codeword position of one way is flipped once and must be corrected by the next read.
  // The entry holds agents 3, 12 and 48, and agent 0 comes and goes as a fourth pointer, so a data
  // bit left uncorrected shows in the response: no flipped pointer equals another, and the count
  // bits are flipped while the count is three, where each of them changes the mask.
  task automatic correction_sweep(int slice, int set, int way);
    answer_t answer;
    bit [31:0] line;
    bit count_bit;

    fill_set(slice, set, way, 20);
    line = line_in_set(slice, set, way);
    void'(send(READ_SHARED, 3, line));
    void'(send(READ_SHARED, 12, line));
    void'(send(READ_SHARED, 48, line));
    drain();
    for (int position = 0; position < 64; position++) begin
      count_bit = position >= 33 && position <= 37;
      if (count_bit) begin
        single(READ_SHARED, 0, line, answer);
      end
      reg_write(REG_INJECT, inject_value(slice, position, 0, 1));
      board.arm(slice, 1);
      single(count_bit ? DROP : READ_SHARED, 0, line, answer);
      single(QUERY, 1, line, answer);
      if (!count_bit) begin
        single(DROP, 0, line, answer);
      end
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_core_reset();
    bit hold_response [$];
    bit [31:0] victims_before [$];
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] line;
    bit [31:0] victim;
    bit error;
    longint inv_count;
    int seen;
    int first_tag;

    agents.ack_delay_min = 60;
    agents.ack_delay_max = 60;

    // counters and an armed injection before the reset
    agents.send_surplus_credit();
    agents.send_surplus_ack(32'h0BAD_0001);
    wait_cycles(20);
    check_counters();
    reg_write(REG_INJECT, inject_value(3, 7, 0, 1));
    board.arm(3, 1);

    // every queue occupied: recalls live, invalidations held, waiters, responses held, input stopped
    agents.ack_hold = 1;
    agents.credit_hold = 1;
    for (int s = 0; s < SLICES; s++) begin
      fill_set(s, 60 + s, WAYS + 4, 8 * s);
    end
    wait_responses();
    seen = agents.seen_lines.size();
    wait_cycles(50);
    for (int i = 0; i < agents.seen_lines.size(); i++) begin
      victims_before.push_back(agents.seen_lines[i]);
      void'(send(READ_SHARED, 1, agents.seen_lines[i]));
    end
    responses.hold_low = 1;
    for (int i = 0; i < 200; i++) begin
      void'(send(QUERY, i % AGENTS, line_in_set(i % SLICES, 60 + i % SLICES, i % WAYS)));
    end
    wait_cycles(150);
    if (requests.queued() == 0 || longint'(cycle) - requests.last_accept_edge < 50) begin
      fail($sformatf("core reset test: the request link did not stop before the reset (%0d requests queued, %0d without response, last accepted at edge %0d)", requests.queued(), board.outstanding(), requests.last_accept_edge));
    end

    // reset with accesses that need the core while it is down
    fork
      core_reset(40);
      begin
        repeat (4) @(posedge pclk);
        apb.read(REG_STATUS, data, error);
        if (!error) begin
          fail("read of STATUS during core reset ended without pslverr");
        end
        apb.write(REG_INJECT, inject_value(5, 1, 2, 2), error);
        if (!error) begin
          fail("write of INJECT during core reset ended without pslverr");
        end
        reg_expect(REG_INJECT, inject_value(3, 7, 0, 1), "INJECT after a write refused during core reset");
        apb.read(REG_ACK_ERRORS, data, error);
        if (!error) begin
          fail("read of ACK_ERRORS during the SRAM walk ended without pslverr");
        end
      end
      begin
        wait_cycles(3);
        requests.flush();
        responses.hold_low = 0;
        agents.ack_hold = 0;
        agents.credit_hold = 0;
        wait_cycles(2);
        first_tag = send(READ_SHARED, 33, line_in_set(0, 400, 0));
        agents.send_surplus_ack(32'h0BAD_0002);
      end
    join
    wait_ready();
    wait_cycles(2);
    if (requests.last_accept_edge != resets.ready_edge || agents.last_ack_edge != resets.ready_edge) begin
      fail($sformatf("request (edge %0d) and acknowledgment (edge %0d) offered across the walk were not accepted in its first cycle (edge %0d)",
                     requests.last_accept_edge, agents.last_ack_edge, resets.ready_edge));
    end
    board.arm(3, 1);
    wait_core_access();
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h3, "STATUS after the core reset reloaded INJECT");

    // a fresh recall of a line recalled before the reset retires on fresh acknowledgments
    victim = victims_before[0];
    void'(send(READ_SHARED, 1, victim));
    inv_count = agents.received;
    for (int i = 0; i < WAYS; i++) begin
      void'(send(READ_SHARED, 2 + i, line_in_set(slice_of(victim), set_of(victim), 100 + i)));
    end
    wait_invalidations(inv_count + 1);
    if (agents.last_inv.addr != victim) begin
      fail("core reset test: the fresh recall is not of the line recalled before the reset");
    end
    void'(send(QUERY, 2, victim));
    drain();

    // eight credits after the reset, never more
    agents.credit_hold = 1;
    inv_count = agents.received;
    fill_set(5, 90, WAYS + 10, 0);
    wait_cycles(200);
    if (agents.received != inv_count + LINK_CREDITS) begin
      fail($sformatf("%0d invalidations left with credits held after the reset, expected %0d", agents.received - inv_count, LINK_CREDITS));
    end
    agents.credit_hold = 0;
    drain();

    // the reloaded injection hits the next write of slice 3
    void'(send(READ_SHARED, 4, line_in_set(3, 33, 0)));
    drain();
    void'(send(QUERY, 4, line_in_set(3, 33, 0)));
    drain();
    check_counters();
    reg_write(REG_INJECT, 32'h0);
    board.arm(3, 0);

    // a read whose crossing has started completes after the core leaves reset, with reset values
    fork
      apb.read(REG_ACK_ERRORS, data, error);
      begin
        @(negedge pclk);
        @(negedge pclk);
        @(posedge pclk);
        #1ns;
        core_reset(20);
      end
    join
    if (error || data != 32'h0) begin
      fail($sformatf("read of ACK_ERRORS across a core reset returned %08h with pslverr %0b, expected the reset value", data, error));
    end
    wait_ready();
    void'(send(READ_SHARED, 5, line_in_set(2, 7, 0)));
    drain();
    wait_core_access();
    check_counters();

    -> short_resets_start;
    @(short_resets_done);
    reset_bursts();
    // one call site, since the simulator copies a task's body into every place that calls it
    hold_response = '{0, 1};
    foreach (hold_response[i]) begin
      reset_in_flight(hold_response[i]);
    end
    credit_pulses();
  endtask

  // Requests that a slice takes with rsp_ready held low before the link stops. Its response places
  // and its request credits are then all in use, so every credit that the spine counts in excess
  // lets one more request in.
  task automatic held_intake(int slice, output longint taken);
    longint accepted_before;

    responses.hold_low = 1;
    accepted_before = requests.accepted;
    for (int i = 0; i < 80; i++) begin
      void'(send(QUERY, i % AGENTS, line_in_set(slice, 95, i % WAYS)));
    end
    wait_cycles(200);
    taken = requests.accepted - accepted_before;
    if (requests.queued() == 0 || longint'(cycle) - requests.last_accept_edge < 100) begin
      fail($sformatf("held intake: the request link did not stop with rsp_ready low (slice %0d, %0d of 80 accepted, last at edge %0d)",
                     slice, taken, requests.last_accept_edge));
    end
  endtask

  // Resets of one to three cycles while four slices work off full input queues, so that each
  // returns request credits until its own reset takes effect. A credit from before the reset that
  // the spine counts after it lets a held slice take more requests than before the resets, and
  // its input queue overflows.
  task automatic credit_pulses();
    longint clean [SLICES];
    longint taken;
    int lengths [$];
    int probed [$];
    int first;

    lengths = '{0, 1, 1, 2, 3};
    foreach (lengths[round]) begin
      probed.delete();
      if (lengths[round] == 0) begin
        for (int s = 0; s < SLICES; s++) begin
          probed.push_back(s);
        end
      end else begin
        first = round % 2 == 1 ? SLICES / 2 : 0;
        responses.hold_low = 1;
        for (int i = 0; i < 160; i++) begin
          void'(send(QUERY, i % AGENTS, line_in_set(first + i % 4, 96, i % WAYS)));
        end
        for (int s = first; s < first + 4; s++) begin
          probed.push_back(s);
        end
        wait_cycles(200);
        responses.hold_low = 0;
        wait_cycles(8 + 4 * round);
        @(negedge clk);
        requests.flush();
        rst_n = 0;
        repeat (lengths[round]) @(negedge clk);
        rst_n = 1;
        wait_ready();
      end

      foreach (probed[i]) begin
        held_intake(probed[i], taken);
        if (lengths[round] == 0) begin
          clean[probed[i]] = taken;
          $display("held intake of slice %0d before the resets: %0d requests", probed[i], taken);
        end else if (taken != clean[probed[i]]) begin
          fail($sformatf("held intake of slice %0d after a %0d-cycle reset: %0d requests, %0d before the resets; the spine counted a request credit from before the reset",
                         probed[i], lengths[round], taken, clean[probed[i]]));
        end
        responses.hold_low = 0;
        drain();
      end
    end
    wait_core_access();
    check_counters();
  endtask

  // rst_n falls in a cycle in which req_ready, ack_ready, rsp_valid and inv_valid are all high and
  // a request, an acknowledgment and the response port offer transfers, and rises again with a
  // request and an acknowledgment offered, so that both edges of the reset meet traffic at every
  // port. The reset monitor holds the outputs low while the core reset is in effect. With
  // hold_response, rsp_ready is low instead and the response has been held for two cycles, so
  // that the reset monitor sees the south end's reset edge against ack_ready.
  task automatic reset_in_flight(bit hold_response);
    bit [31:0] line;
    longint start;
    bit found;
    bit held_before;
    int withdrawn;

    agents.ack_delay_min = 4;
    agents.ack_delay_max = 4;
    for (int s = 0; s < SLICES; s++) begin
      fill_set(s, 70, WAYS, s);
    end
    drain();

    // Loops of up to 64 turns are unrolled into the test process, which is close to the
    // C++ compiler's limit of 32,768 lambdas in one function, so long sequences use one long loop.
    for (int i = 0; i < 48 * SLICES; i++) begin
      line = line_in_set(i % SLICES, 70, WAYS + i / SLICES);
      void'(send(READ_SHARED, i / SLICES, line));
    end

    responses.hold_low = hold_response;
    start = longint'(cycle);
    found = 0;
    held_before = 0;
    while (!found) begin
      @(negedge clk);
      found = req_valid && req_ready && ack_valid && ack_ready && rsp_valid && inv_valid
              && (hold_response ? !rsp_ready && held_before : rsp_ready);
      held_before = rsp_valid && !rsp_ready;
      if (!found && longint'(cycle) - start > 4000) begin
        fail($sformatf("core reset test: no cycle with every port output high and transfers offered at every port before the reset (response %s)",
                       hold_response ? "held" : "taken"));
      end
    end
    $display("reset in flight: rst_n falls after edge %0d with every port output high and the response %s", cycle,
             hold_response ? "held" : "taken");
    withdrawn = resets.withdrawn;
    rst_n = 0;

    // the held response falls just after edge A + RESET_EDGES - 1, and the reset monitor counts it
    // at edge A + RESET_EDGES, so it is looked for one edge later
    wait_cycles(RESET_EDGES + 2);
    requests.flush();
    responses.hold_low = 0;
    if (hold_response && resets.withdrawn == withdrawn) begin
      fail("core reset test: the reset did not withdraw the held response");
    end
    wait_cycles(2);
    void'(send(QUERY, 3, line));
    agents.send_surplus_ack(32'h0BAD_0003);
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1;
    wait_ready();
    wait_cycles(2);
    if (requests.last_accept_edge != resets.ready_edge || agents.last_ack_edge != resets.ready_edge) begin
      fail($sformatf("request (edge %0d) and acknowledgment (edge %0d) offered across the release were not accepted in the first cycle after the walk (edge %0d)",
                     requests.last_accept_edge, agents.last_ack_edge, resets.ready_edge));
    end
    drain();
    wait_core_access();
    check_counters();
  endtask

  // The write queues must start empty after rst_n. In every slice, misses to 25 new sets of each
  // bank, back to back, fill both queues, and every line is read back. The second round puts
  // exactly 25 writes of each bank between two resets, so the two rounds start from queue
  // positions that differ by one.
  task automatic reset_bursts();
    for (int round = 0; round < 2; round++) begin
      core_reset(2);
      wait_ready();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 25; i++) begin
          queue_request(s, READ_SHARED, i, line_in_set(s, 201 + 2 * i, 0));
        end
        for (int i = 0; i < 25; i++) begin
          queue_request(s, READ_SHARED, i + 25, line_in_set(s, 200 + 2 * i, 0));
        end
      end
      send_schedules(0);
      drain();
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 200; set < 250; set++) begin
          queue_request(s, QUERY, 0, line_in_set(s, set, 0));
        end
      end
      send_schedules();
      drain();
    end
    wait_core_access();
    check_counters();
  endtask

  // Resets of one to three cycles while every slice evicts and sends invalidations, then a
  // reset during the walk. The slices leave reset later than the spine, and nothing from before
  // a reset may leave after it.
  // short_resets runs in a process of its own, so that its timing controls are not compiled into
  // the main sequence's, which the C++ compiler of the coverage build can no longer take
  event short_resets_start;
  event short_resets_done;

  initial begin
    @(short_resets_start);
    short_resets();
    -> short_resets_done;
  end

  task automatic short_resets();
    bit [31:0] data;
    bit error;

    agents.ack_delay_min = 4;
    agents.ack_delay_max = 4;
    for (int pulse = 0; pulse < 4; pulse++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < WAYS + 24; k++) begin
          queue_request(s, READ_SHARED, k, line_in_set(s, 30 + pulse, k));
        end
      end
      send_schedules();
      wait_invalidations(agents.received + 12 + 5 * pulse);
      wait_cycles(pulse);

      // A stream of evicting misses to slices 4 to 7 stays offered until the core reset takes
      // effect, so that the head sends a far request at the reset edge itself and slices 4 to 7
      // still send invalidations in the edges before their own reset. The driver is emptied only
      // once its offered request has been taken, or that request would be lost.
      requests.paused = 1;
      do begin
        @(negedge clk);
      end while (req_valid);
      requests.flush();
      requests.paused = 0;
      for (int i = 0; i < 40; i++) begin
        void'(send(READ_SHARED, i, line_in_set(SLICES / 2 + i % 4, 30 + pulse, WAYS + 24 + i / 4)));
      end
      wait_cycles(16);
      @(negedge clk);
      rst_n = 0;
      repeat (pulse % 3 + 1) @(negedge clk);
      rst_n = 1;
      wait_cycles(RESET_EDGES);
      requests.flush();
      wait_ready();
      wait_cycles(20);
      if (agents.received != 0 && agents.last_inv_edge > resets.ready_edge - WALK_CYCLES && agents.last_inv_edge < resets.ready_edge) begin
        fail("invalidation during the SRAM walk");
      end
    end

    // a second reset in the middle of the walk starts the walk again
    core_reset(3);
    wait_cycles(120);
    core_reset(2);
    wait_ready();
    wait_core_access();
    reg_expect(REG_STATUS, 32'h1, "STATUS after a reset during the walk");

    // every slice works after the resets
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < WAYS + 4; k++) begin
        queue_request(s, READ_SHARED, k, line_in_set(s, 30, k));
      end
      queue_request(s, QUERY, 0, line_in_set(s, 30, WAYS));
    end
    send_schedules();
    drain();
    check_counters();
  endtask

  // presetn alone in mid-traffic
  task automatic traffic(int count, int avoid_slice, int gap_max);
    bit [31:0] line;
    int slice;
    for (int i = 0; i < count; i++) begin
      do begin
        slice = random_range(0, SLICES - 1);
      end while (slice == avoid_slice);
      if (random_range(0, 4) < 2) begin
        line = line_in_set(slice, random_range(0, 1), random_range(0, 15));
      end else begin
        line = line_in_set(slice, random_range(0, SETS - 1), random_range(0, 3));
      end
      case (random_range(0, 9))
        0, 1, 2, 3: void'(send(READ_SHARED, random_range(0, 63), line, random_range(0, gap_max)));
        4: void'(send(READ_OWN, random_range(0, 63), line, random_range(0, gap_max)));
        5, 6: void'(send(DROP, random_range(0, 15), line, random_range(0, gap_max)));
        7, 8: void'(send(QUERY, random_range(0, 63), line, random_range(0, gap_max)));
        default: begin
          if (random_range(0, 1) == 0) begin
            void'(send(4'(random_range(4, 15)), random_range(0, 63), line, random_range(0, gap_max)));
          end else begin
            void'(send_reserved(4'(random_range(0, 3)), random_range(0, 63), line, random_range(0, 37)));
          end
        end
      endcase
    end
  endtask

  // The first access after each APB reset has its setup phase sampled at the third or the fourth
  // pclk edge after presetn rises, which is the first or the second cycle after the APB side
  // leaves reset. A read of ACK_ERRORS comes first, an INJECT write after the next reset must arm
  // slice 6 again, and a read of ID follows the last reset.
  event apb_resets_start;
  event apb_resets_done;

  initial begin
    @(apb_resets_start);
    apb_resets();
    -> apb_resets_done;
  end

  task automatic apb_resets();
    bit [11:0] addresses [3] = '{REG_ACK_ERRORS, REG_INJECT, REG_ID};
    int setup_edges [$];
    int kinds [$];
    bit [31:0] data;
    bit error;
    string place;

    setup_edges = '{3, 3, 4, 4, 3};
    kinds = '{0, 1, 0, 1, 2};
    foreach (kinds[round]) begin
      if (requests.queued() < 400) begin
        traffic(600, 6, 1);
      end
      @(negedge pclk);
      presetn = 0;
      apb.access_in_reset(1 + round);
      @(negedge pclk);
      presetn = 1;
      repeat (setup_edges[round] - 1) @(negedge pclk);
      apb.access_now(kinds[round] == 1, addresses[kinds[round]], inject_value(6, 1, 2, 2), data, error);
      place = $sformatf("access to %03h whose setup phase was sampled at pclk edge %0d after presetn rose", addresses[kinds[round]], setup_edges[round]);
      if (error) begin
        fail({"APB reset test: pslverr for the ", place});
      end

      if (kinds[round] == 1) begin
        reg_expect(REG_STATUS, 32'h3, {"STATUS after the INJECT write, ", place});
        reg_expect(REG_INJECT, inject_value(6, 1, 2, 2), {"INJECT after the INJECT write, ", place});
      end else begin
        if (data != (kinds[round] == 0 ? saturate(board.ack_errors) : ID_VALUE)) begin
          fail($sformatf("APB reset test: %s read %08h", place, data));
        end
        reg_expect(REG_INJECT, 32'h0, "INJECT after presetn");
        reg_expect(REG_STATUS, 32'h1, "STATUS after presetn");
        reg_expect(REG_ACK_ERRORS, saturate(board.ack_errors), "ACK_ERRORS kept across presetn");
      end
    end
    if (requests.queued() == 0) begin
      fail("apb reset test: traffic ended before the APB resets were over");
    end
  endtask

  task automatic test_apb_reset();
    agents.ack_delay_min = 10;
    agents.ack_delay_max = 80;
    agents.send_surplus_ack(32'h0BAD_0003);
    agents.send_surplus_ack(32'h0BAD_0004);
    wait_cycles(10);
    reg_write(REG_INJECT, inject_value(6, 1, 2, 2));
    reg_expect(REG_STATUS, 32'h3, "STATUS with an injection armed");

    // traffic keeps running in every slice but slice 6 across the APB resets
    traffic(1500, 6, 1);
    wait_cycles(300);
    -> apb_resets_start;
    @(apb_resets_done);
    drain();

    // the disarmed injection must not hit slice 6
    void'(send(READ_SHARED, 1, line_in_set(6, 5, 0)));
    void'(send(READ_SHARED, 2, line_in_set(6, 5, 1)));
    drain();
    void'(send(QUERY, 1, line_in_set(6, 5, 0)));
    void'(send(QUERY, 1, line_in_set(6, 5, 1)));
    drain();
    check_counters();
  endtask

  // four queries per slice held at the port, then released
  task automatic merge_rounds();
    int tags [$];
    int slice_at [longint];
    int order [$];
    answer_t answer;
    int next;
    bit waiting;
    bit served;

    board.keep_answers = 1;
    responses.hold_low = 1;
    for (int i = 0; i < 4; i++) begin
      for (int s = SLICES - 1; s >= 0; s--) begin
        tags.push_back(send(QUERY, s, line_in_set(s, 60 + i, 0)));
      end
    end
    wait_sent();
    wait_cycles(40);
    responses.hold_low = 0;
    foreach (tags[i]) begin
      wait_answer(tags[i], answer);
      slice_at[answer.response_edge] = int'(slice_of(answer.request.addr));
    end
    foreach (slice_at[edge_index]) begin
      order.push_back(slice_at[edge_index]);
    end

    // Every later response was queued when it was chosen, so a slice that still has one must be
    // served between two responses of another slice. The first two are skipped because they
    // left their queues for the output and skid registers before the others had arrived.
    for (int i = 2; i < order.size(); i++) begin
      next = i + 1;
      while (next < order.size() && order[next] != order[i]) begin
        next++;
      end
      for (int s = 0; s < SLICES; s++) begin
        waiting = 0;
        served = 0;
        for (int k = i + 1; k < order.size(); k++) begin
          if (order[k] == s) begin
            waiting = 1;
            served = served || k < next;
          end
        end
        if (next < order.size() && s != order[i] && waiting && !served) begin
          fail($sformatf("response merge sent responses %0d and %0d of slice %0d while slice %0d waited", i, next, order[i], s));
        end
      end
    end
  endtask

  // response backpressure, credits at zero, surplus credits
  task automatic test_backpressure();
    bit done;
    merge_rounds();
    agents.ack_delay_min = 10;
    agents.ack_delay_max = 150;
    agents.credit_delay = 1;
    agents.credit_delay_max = 12;
    responses.stretch_max = 300;
    traffic(1500, -1, 0);
    done = 0;
    fork
      begin
        wait_sent(40000);
        done = 1;
      end
      begin
        while (!done) begin
          agents.credit_hold = 1;
          wait_cycles(random_range(50, 400));
          agents.credit_hold = 0;
          wait_cycles(random_range(20, 200));
        end
      end
    join
    responses.stretch_max = 0;
    agents.credit_hold = 0;
    drain();
    if (agents.max_outstanding != LINK_CREDITS) begin
      fail($sformatf("backpressure test never used all eight credits (at most %0d)", agents.max_outstanding));
    end
    for (int i = 0; i < 3; i++) begin
      agents.send_surplus_credit();
      wait_cycles(3);
    end
    wait_cycles(10);
    check_counters();
  endtask

  // one query per cycle to the farthest slice
  task automatic test_single_slice();
    bit [31:0] lines [$];
    bit [31:0] line;
    answer_t first;
    answer_t last;
    int first_tag;
    int tag;
    for (int i = 0; lines.size() < 64; i++) begin
      line = 32'(i * 37 + 5);
      if (slice_of(line) == 7) begin
        lines.push_back(line);
        void'(send(READ_SHARED, i % AGENTS, line));
      end
    end
    drain();
    requests.restart_count();
    for (int i = 0; i < 1200; i++) begin
      void'(send(QUERY, i % AGENTS, lines[i % 64]));
    end
    while (requests.first_accept_edge < 0) begin
      @(posedge clk);
    end
    requests.open_window(requests.first_accept_edge + 100, 1000);
    wait_sent();
    drain();
    $display("single_slice queries accepted per 1000 cycles: %0d", requests.window_count);
    if (requests.window_count < 1000) begin
      fail($sformatf("slice 7 accepted %0d queries in 1000 cycles, one per cycle expected", requests.window_count));
    end

    // Back-to-back misses of one set never wait. Pairs of them alternate between the banks, so
    // no bank takes a write in every cycle, and each slice must accept all 32 in 32 cycles.
    board.keep_answers = 1;
    for (int s = 0; s < SLICES; s++) begin
      first_tag = -1;
      for (int p = 0; p < 16; p++) begin
        for (int k = 0; k < 2; k++) begin
          tag = send(READ_SHARED, k + p, line_in_set(s, 300 + p, 100 + k));
          first_tag = first_tag < 0 ? tag : first_tag;
        end
      end
      drain();
      wait_answer(first_tag, first);
      wait_answer(tag, last);
      if (last.request_edge - first.request_edge != 31) begin
        fail($sformatf("slice %0d took %0d cycles to accept 32 back-to-back misses in pairs per set", s, last.request_edge - first.request_edge + 1));
      end
    end
    check_counters();
  endtask

  // random mix with backpressure
  task automatic test_random();
    bit done;
    agents.ack_delay_min = 5;
    agents.ack_delay_max = 200;
    agents.credit_delay = 1;
    agents.credit_delay_max = 30;
    responses.low_percent = 20;
    traffic(3000, -1, 2);
    done = 0;
    fork
      begin
        wait_sent(60000);
        done = 1;
      end
      begin
        while (!done) begin
          wait_cycles(random_range(200, 800));
          case (random_range(0, 2))
            0: begin
              responses.hold_low = 1;
              wait_cycles(random_range(20, 200));
              responses.hold_low = 0;
            end
            1: begin
              agents.credit_hold = 1;
              wait_cycles(random_range(20, 200));
              agents.credit_hold = 0;
            end
            default: begin
              agents.ack_hold = 1;
              wait_cycles(random_range(20, 200));
              agents.ack_hold = 0;
            end
          endcase
        end
      end
    join
    responses.low_percent = 0;
    drain();
    check_counters();
  endtask

  // 20,000 requests on 24 lines of one set, mostly read-shared, with short recalls. Nearly every
  // miss evicts, so a line is often allocated again and recalled again while requests to it still
  // wait on its last recall, and held requests go round the retry queue.
  task automatic test_line_order();
    bit [31:0] lines [24];
    bit [31:0] line;
    int agent;
    int gap;
    bit done;

    foreach (lines[i]) begin
      lines[i] = line_in_set(1, 90, i);
    end
    agents.ack_delay_min = 5;
    agents.ack_delay_max = 30;
    agents.credit_delay = 1;
    agents.credit_delay_max = 30;
    responses.low_percent = 20;
    for (int i = 0; i < 20000; i++) begin
      line = lines[random_range(0, 23)];
      agent = random_range(0, 63);
      gap = random_range(0, 2);
      case (random_range(0, 9))
        0, 1, 2, 3, 4, 5: void'(send(READ_SHARED, agent, line, gap));
        6: void'(send(READ_OWN, agent, line, gap));
        7: void'(send(DROP, agent % 16, line, gap));
        8: void'(send(QUERY, agent, line, gap));
        default: begin
          if (random_range(0, 1) == 0) begin
            void'(send(4'(random_range(4, 15)), agent, line, gap));
          end else begin
            void'(send_reserved(4'(random_range(0, 3)), agent, line, random_range(0, 37)));
          end
        end
      endcase
    end

    done = 0;
    fork
      begin
        wait_sent(80000);
        done = 1;
      end
      begin
        while (!done) begin
          wait_cycles(random_range(200, 800));
          case (random_range(0, 2))
            0: begin
              responses.hold_low = 1;
              wait_cycles(random_range(20, 200));
              responses.hold_low = 0;
            end
            1: begin
              agents.credit_hold = 1;
              wait_cycles(random_range(20, 200));
              agents.credit_hold = 0;
            end
            default: begin
              agents.ack_hold = 1;
              wait_cycles(random_range(20, 200));
              agents.ack_hold = 0;
            end
          endcase
        end
      end
    join
    responses.low_percent = 0;
    drain();
    check_counters();

    // Seeds 1 to 40 give 300 to 390 such recalls, so fewer than 200 means that the traffic no
    // longer reaches the case.
    $display("line_order: %0d recalls of a line with a request still unanswered from before its last recall ended", board.repeat_recalls);
    if (board.repeat_recalls < 200) begin
      fail($sformatf("line order test recalled a line with a request waiting from its last recall only %0d times, at least 200 expected",
                     board.repeat_recalls));
    end
  endtask

  // An allocation waits only behind a full recall buffer. A read-shared hit one or two places
  // ahead of a miss in its full set must not delay the miss while a recall entry is free.
  task automatic expect_no_allocation_wait(int tag, int slice, string step);
    answer_t answer;
    int live;
    int value;

    live = 0;
    foreach (board.live_by_line[line]) begin
      if (slice_of(line) == 3'(slice)) begin
        live++;
      end
    end
    wait_answer(tag, answer);
    value = latency(answer);
    if (live < RECALL_ENTRIES && value != expected_latency(slice)) begin
      fail($sformatf("allocation waited %0d cycles in slice %0d (%s) with %0d of %0d recall entries free: latency %0d, table %0d",
                     value - expected_latency(slice), slice, step, RECALL_ENTRIES - live, RECALL_ENTRIES, value, expected_latency(slice)));
    end
  endtask

  task automatic test_allocation_wait();
    int miss;
    int set;

    board.keep_answers = 1;
    agents.ack_delay_min = 40;
    agents.ack_delay_max = 40;
    for (int s = 0; s < SLICES; s++) begin
      set = 29 + 50 * s;
      fill_set(s, set, WAYS, 32);
      drain();

      // miss right behind the hit
      void'(send(READ_SHARED, 50, line_in_set(s, set, 0)));
      miss = send(READ_SHARED, 51, line_in_set(s, set, WAYS));
      expect_no_allocation_wait(miss, s, "one place behind a read-shared hit of its set");
      drain();

      // miss two places behind the hit, a query of another set between them
      void'(send(READ_SHARED, 52, line_in_set(s, set, 1)));
      void'(send(QUERY, 0, line_in_set(s, set + 1, 0)));
      miss = send(READ_SHARED, 53, line_in_set(s, set, WAYS + 1));
      expect_no_allocation_wait(miss, s, "two places behind a read-shared hit of its set");
      drain();
    end
    check_counters();
  endtask

  task automatic run(string name);
    wait_cycles(20);
    $asserton;
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ready();
    wait_core_access();
    case (name)
      "smoke": test_smoke();
      "latency": test_latency();
      "workload": test_workload();
      "same_set": test_same_set();
      "recall": test_recall();
      "coarse": test_coarse();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "backpressure": test_backpressure();
      "single_slice": test_single_slice();
      // the line-order stress shares the random run, since the bench holds twelve runs
      "random": begin
        test_random();
        test_line_order();
      end
      "line_order": test_line_order();
      "allocation_wait": test_allocation_wait();
      default: fail($sformatf("unknown test %s", name));
    endcase
    drain();
    board.final_check();
    resets.final_check();
    $display("test %s: %0d requests, %0d responses, %0d invalidations, %0d acknowledgments, %0d cycles",
             name, next_tag - 1, board.responses, agents.received, agents.acknowledged, cycle);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // pclk starts off the clk grid, since the two clocks are asynchronous
  initial begin
    pclk = 0;
    #3.3ns;
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

  initial begin
    wiggle = 0;
    forever begin
      @(negedge clk);
      #(period_ns * 0.125 * 1ns);
      wiggle = 1;
      #(period_ns * 0.25 * 1ns);
      wiggle = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_samples <= {reset_samples[14:0], !rst_n};
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
    end
  end

  // Assertions stay off until the reset has reached every register, because a gate-level
  // start fills each register with a random value.
  initial begin
    $assertoff;
    board = new();
    cycle = 0;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 100000;
    end
    random_seed(seed);
    $display("test %s seed %0d clk period %0.3f ns", test, seed, period_ns);
    run(test);
    $display("BENCH PASS");
    $finish;
  end

endmodule
