package dir_pkg;

  // sizing
  localparam int RECALL_ENTRIES = 8;
  localparam int REPLAY_ENTRIES = (RECALL_ENTRIES - 1 < 8) ? RECALL_ENTRIES - 1 : 8;
  localparam int RECALL_INDEX_BITS = 5;
  localparam int SLICES = 8;
  localparam int WAYS = 8;
  localparam int SETS = 512;
  localparam int AGENTS = 64;

  // slice queues
  localparam int WRITE_QUEUE_DEPTH = 4;
  localparam int FORWARD_ENTRIES = WRITE_QUEUE_DEPTH + 6;
  localparam int FORWARD_INDEX_BITS = 4;

  // spine credits per slice
  localparam int REQ_CREDITS = 6;
  localparam int RSP_CREDITS = 12;
  localparam int INV_CREDITS = 2;
  localparam int LINK_CREDITS = 8;

  // scan
  localparam int SLICE_CHAINS = 8;
  localparam int SPINE_CHAINS = 10;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + SPINE_CHAINS;

  // opcodes
  localparam logic [3:0] OP_READ_SHARED = 4'd0;
  localparam logic [3:0] OP_READ_OWN = 4'd1;
  localparam logic [3:0] OP_DROP = 4'd2;
  localparam logic [3:0] OP_QUERY = 4'd3;

  // entry states
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;

  // sharer formats
  localparam logic FORMAT_POINTER = 1'b0;
  localparam logic FORMAT_COARSE = 1'b1;

  // response status bits
  localparam int STATUS_REQUEST_ERROR = 0;
  localparam int STATUS_UNCORRECTABLE = 1;

  // directory entry, 57 data bits under a (64,57) extended Hamming code
  typedef struct packed {
    logic [1:0] reserved;
    logic [23:0] sharers;
    logic [4:0] count;
    logic format;
    logic [1:0] state;
    logic [22:0] tag;
  } entry_t;

  localparam int ENTRY_BITS = 57;
  localparam int CODE_BITS = 64;

  // request as sent from the spine to a slice
  typedef struct packed {
    logic noop;
    logic [3:0] opcode;
    logic [5:0] agent;
    logic [15:0] tag;
    logic [31:0] addr;
  } slice_request_t;

  // response as sent from a slice to the spine; the spine expands the mask
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0] opcode;
    logic [2:0] status;
    logic [1:0] state;
    logic format;
    logic [23:0] sharers;
  } slice_response_t;

  // invalidation as sent from a slice to the spine
  typedef struct packed {
    logic [31:0] addr;
    logic [63:0] mask;
    logic [RECALL_INDEX_BITS-1:0] entry;
  } slice_invalidation_t;

  // error injection setting, core copy of the INJECT register
  typedef struct packed {
    logic [1:0] flips;
    logic [5:0] second_bit;
    logic [5:0] first_bit;
    logic [2:0] slice;
  } inject_t;

  // slice hash: 3-bit XOR fold of the line address
  function automatic logic [2:0] slice_of(input logic [31:0] addr);
    logic [2:0] fold;
    fold = {1'b0, addr[31:30]};
    for (int group = 0; group < 10; group++) begin
      fold = fold ^ addr[3*group +: 3];
    end
    return fold;
  endfunction

  // agent mask of a sharer field
  function automatic logic [63:0] agent_mask(input logic format, input logic [23:0] sharers, input logic [4:0] count);
    logic [63:0] mask;
    mask = '0;
    if (format == FORMAT_COARSE) begin
      for (int group = 0; group < 16; group++) begin
        mask[4*group +: 4] = {4{sharers[group]}};
      end
    end else begin
      for (int pointer = 0; pointer < 4; pointer++) begin
        if (pointer < count) begin
          mask[sharers[6*pointer +: 6]] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

endpackage
