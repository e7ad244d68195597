module dir_replay_queue
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic insert,
  input  logic [58:0] insert_request,
  input  logic [RECALL_INDEX_BITS-1:0] insert_entry,
  input  logic [RECALL_ENTRIES-1:0] live_next,
  input  logic take,
  input  logic [1:0] bank_full,
  output logic head_issuable,
  output logic head_valid,
  output logic [58:0] head_request,
  output logic [RECALL_INDEX_BITS-1:0] head_entry
);

  localparam int EB = $clog2(RECALL_ENTRIES);

  // slots are kept in arrival order, oldest at slot 0, and close up when
  // a request leaves. A slot is ready once its recall entry has no
  // acknowledgments due, and the oldest ready slot issues first.
  logic [REPLAY_ENTRIES-1:0] valid_q;
  logic [REPLAY_ENTRIES-1:0] ready_q;
  logic [REPLAY_ENTRIES-1:0][58:0] request_q;
  logic [REPLAY_ENTRIES-1:0][RECALL_INDEX_BITS-1:0] entry_q;

  // oldest ready slot
  logic [REPLAY_ENTRIES-1:0] candidate;
  logic [REPLAY_ENTRIES-1:0] chosen;

  assign candidate = valid_q & ready_q;

  always_comb begin
    chosen = '0;
    for (int slot = REPLAY_ENTRIES - 1; slot >= 0; slot--) begin
      if (candidate[slot]) begin
        chosen = '0;
        chosen[slot] = 1'b1;
      end
    end
  end

  always_comb begin
    head_request = '0;
    head_entry = '0;
    for (int slot = 0; slot < REPLAY_ENTRIES; slot++) begin
      head_request = head_request | (request_q[slot] & {59{chosen[slot]}});
      head_entry = head_entry | (entry_q[slot] & {RECALL_INDEX_BITS{chosen[slot]}});
    end
  end

  assign head_valid = |candidate;

  logic [REPLAY_ENTRIES-1:0] slot_blocked;

  for (genvar slot = 0; slot < REPLAY_ENTRIES; slot++) begin : g_blocked
    assign slot_blocked[slot] = bank_full[request_q[slot][0]];
  end

  assign head_issuable = |(chosen & ~slot_blocked);

  // removal and insertion
  logic [REPLAY_ENTRIES-1:0] removed;
  logic [REPLAY_ENTRIES-1:0] shift;
  logic [REPLAY_ENTRIES-1:0] valid_next;
  logic [REPLAY_ENTRIES-1:0] tail;

  assign removed = take ? chosen : '0;

  // slot s takes slot s+1 when the removed slot is at or below s
  for (genvar slot = 0; slot < REPLAY_ENTRIES; slot++) begin : g_shift
    assign shift[slot] = |removed[slot:0];
  end

  always_comb begin
    for (int slot = 0; slot < REPLAY_ENTRIES; slot++) begin
      if (slot == REPLAY_ENTRIES - 1) begin
        valid_next[slot] = valid_q[slot] && !shift[slot];
      end else begin
        valid_next[slot] = shift[slot] ? valid_q[slot + 1] : valid_q[slot];
      end
    end
  end

  // first free slot after the removal
  always_comb begin
    tail = '0;
    for (int slot = REPLAY_ENTRIES - 1; slot >= 0; slot--) begin
      if (!valid_next[slot]) begin
        tail = '0;
        tail[slot] = 1'b1;
      end
    end
  end

  // readiness of every slot's entry, before the close-up picks one
  logic [REPLAY_ENTRIES-1:0] slot_ready;
  logic insert_ready;

  for (genvar slot = 0; slot < REPLAY_ENTRIES; slot++) begin : g_ready
    assign slot_ready[slot] = !live_next[entry_q[slot][EB-1:0]];
  end

  assign insert_ready = !live_next[insert_entry[EB-1:0]];

  if (EB < RECALL_INDEX_BITS) begin : g_high
    logic unused_high;
    assign unused_high = ^insert_entry[RECALL_INDEX_BITS-1:EB];
  end

  for (genvar slot = 0; slot < REPLAY_ENTRIES; slot++) begin : g_slot
    logic load;
    logic ready_next;
    logic slot_clk;
    logic [58:0] request_next;
    logic [RECALL_INDEX_BITS-1:0] entry_next;
    logic fill;

    assign fill = insert && tail[slot];

    if (slot == REPLAY_ENTRIES - 1) begin : g_last
      assign request_next = insert_request;
      assign entry_next = insert_entry;
      assign ready_next = fill ? insert_ready : slot_ready[slot];
    end else begin : g_inner
      assign request_next = fill ? insert_request : request_q[slot + 1];
      assign entry_next = fill ? insert_entry : entry_q[slot + 1];
      assign ready_next = fill ? insert_ready : shift[slot] ? slot_ready[slot + 1] : slot_ready[slot];
    end

    assign load = fill || (shift[slot] && slot != REPLAY_ENTRIES - 1);

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(load || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [58:0] request_reg;
    logic [RECALL_INDEX_BITS-1:0] entry_reg;

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        request_reg <= '0;
        entry_reg <= '0;
      end else begin
        request_reg <= request_next;
        entry_reg <= entry_next;
      end
    end

    assign request_q[slot] = request_reg;
    assign entry_q[slot] = entry_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[slot] <= 1'b0;
        ready_q[slot] <= 1'b0;
      end else begin
        valid_q[slot] <= valid_next[slot] || fill;
        ready_q[slot] <= ready_next;
      end
    end
  end

  // places are reserved at issue, so an insertion always finds one
  always_ff @(posedge clk) begin
    if (rst_n && insert) begin
      assert (|(~valid_next));
    end
  end

endmodule
