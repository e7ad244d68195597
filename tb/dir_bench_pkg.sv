package dir_bench_pkg;

  // sizes
  localparam int SLICES = 8;
  localparam int WAYS = 8;
  localparam int SETS = 512;
  localparam int AGENTS = 64;
  localparam int LINK_CREDITS = 8;
  localparam int RECALL_ENTRIES = dir_pkg::RECALL_ENTRIES;

  // opcodes
  localparam bit [3:0] READ_SHARED = 4'd0;
  localparam bit [3:0] READ_OWN = 4'd1;
  localparam bit [3:0] DROP = 4'd2;
  localparam bit [3:0] QUERY = 4'd3;

  // states
  localparam bit [1:0] INVALID = 2'd0;
  localparam bit [1:0] SHARED = 2'd1;
  localparam bit [1:0] EXCLUSIVE = 2'd2;

  // apb registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_INJECT = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h00C;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h010;
  localparam bit [11:0] REG_ECC_LOG = 12'h014;
  localparam bit [11:0] REG_ACK_ERRORS = 12'h018;
  localparam bit [11:0] REG_CREDIT_ERRORS = 12'h01C;
  localparam bit [31:0] ID_VALUE = 32'h5344_4952;
  localparam bit [31:0] INJECT_MASK = 32'h0003_FFF7;

  // latency table of the interface specification, by slice row
  localparam int REQUEST_LATENCY_NEAR = 10;
  localparam int REQUEST_LATENCY_FAR = 12;
  localparam int REPLAY_LATENCY_NEAR = 9;
  localparam int REPLAY_LATENCY_FAR = 10;
  localparam int RETIRE_LATENCY_NEAR = 4;
  localparam int RETIRE_LATENCY_FAR = 3;
  localparam int INVALIDATION_OFFSET_NEAR = 0;
  localparam int INVALIDATION_OFFSET_FAR = -2;
  localparam int ACK_LATENCY_LIMIT = 6;
  localparam int REQUEST_LATENCY_LIMIT = 12;
  localparam int WALK_CYCLES = 256;

  // core reset edges: with rst_n first sampled low at edge A and sampled high again from edge R on,
  // the core reset is in effect at edges A + RESET_EDGES to R + RESET_EDGES - 1, and the registered
  // ready and valid outputs are low at edges A + RESET_EDGES to R + RESET_EDGES
  localparam int RESET_EDGES = 4;

  typedef struct packed {
    bit [37:0] reserved;
    bit [31:0] addr;
    bit [15:0] tag;
    bit [5:0] agent;
    bit [3:0] opcode;
  } request_t;

  typedef struct packed {
    bit [6:0] reserved;
    bit [63:0] mask;
    bit [1:0] state;
    bit [2:0] status;
    bit [3:0] opcode;
    bit [15:0] tag;
  } response_t;

  typedef struct packed {
    bit [2:0] slice;
    bit [4:0] entry;
    bit [31:0] addr;
    bit [63:0] mask;
  } invalidation_t;

  // outcome of one request in the reference model
  typedef struct {
    bit [2:0] status;
    bit [1:0] state;
    bit [63:0] mask;
    bit evicted;
    bit [31:0] victim;
    bit [63:0] victim_mask;
    bit wrote;
    int way;
    int corrected;
    int uncorrectable;
    int log_set;
    int log_way;
  } effect_t;

  // edge counter, advanced by the top at every rising edge of clk
  longint unsigned cycle = 0;

  // rst_n low at the edges before this one, bit 0 the latest, shifted by the top at every edge
  bit [15:0] reset_samples = '0;

  bit failed = 0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
      $error("%s", message);
    end
    $finish;
  endfunction

  function automatic bit core_reset_in_effect();
    return reset_samples[RESET_EDGES - 1] || reset_samples[RESET_EDGES];
  endfunction

  // The other party is reset with rst_n, so a transfer is void on both sides from the first edge
  // at which rst_n is low until the core reset has ended.
  function automatic bit transfer_void(logic rst_n);
    return !rst_n || reset_samples[RESET_EDGES:0] != '0;
  endfunction

  function automatic bit [2:0] slice_of(bit [31:0] addr);
    bit [2:0] fold;
    fold = {1'b0, addr[31:30]};
    for (int group = 0; group < 10; group++) begin
      fold = fold ^ addr[3*group +: 3];
    end
    return fold;
  endfunction

  function automatic int unsigned set_of(bit [31:0] addr);
    return int'(addr[8:0]);
  endfunction

  function automatic int popcount(bit [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic bit is_noop(request_t request);
    return request.opcode > QUERY || request.reserved != '0;
  endfunction

  // base of a 512-line block whose high part folds to zero, so a line's slice is the fold of its set
  function automatic bit [31:0] zero_fold_block(int index);
    bit [31:0] block;
    block = {20'(index + 1), 12'd0};
    block[11:9] = slice_of(block);
    return block;
  endfunction

  // distinct lines of one set of one slice
  function automatic bit [31:0] line_in_set(int slice, int set, int index);
    bit [31:0] line;
    line = {20'(index + 1), 3'd0, 9'(set)};
    line[11:9] = slice_of(line) ^ 3'(slice);
    return line;
  endfunction

  // xorshift generator, own state so that runs repeat on every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

endpackage
