module dir_forward_table
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lookup by the request in S4
  input  logic [8:0] lookup_set,
  output logic [3:0] lookup_hit,
  output logic [3:0][1:0][56:0] lookup_data,

  // newest update, for S5 to S7
  output logic [1:0][56:0] last_data,

  // update from S7
  input  logic create,
  input  logic create_enable,
  input  logic [8:0] create_set,
  input  logic [1:0] create_pair,
  input  logic [1:0][56:0] create_data,
  input  logic create_inject,
  input  logic create_inject_way,
  input  logic [1:0] create_flips,
  input  logic [5:0] create_first_bit,
  input  logic [5:0] create_second_bit,

  // write-back of a corrected pair that the update does not cover
  input  logic repair,
  input  logic [8:0] repair_set,
  input  logic [1:0] repair_pair,
  input  logic [1:0][56:0] repair_data,

  // requests that have read their set and not yet looked up the table
  input  logic read3_move,
  input  logic [8:0] read3_set,
  input  logic read4_held,
  input  logic [8:0] read4_set,

  // write queues and SRAM write port
  input  logic [1:0] bank_read,
  output logic [1:0][2:0] queue_count,
  output logic [1:0] write_valid,
  output logic [1:0][7:0] write_row,
  output logic [1:0][1:0] write_pair,
  output logic [1:0][127:0] write_code
);

  localparam int ENTRIES = FORWARD_ENTRIES;
  localparam int FB = FORWARD_INDEX_BITS;
  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0][8:0] set_q;
  logic [ENTRIES-1:0][1:0] pair_q;
  logic [ENTRIES-1:0][1:0][56:0] data_q;
  logic [ENTRIES-1:0][1:0][6:0] check_q;
  logic [ENTRIES-1:0] filled_q;
  logic [ENTRIES-1:0][2:0] pending_q;
  logic [ENTRIES-1:0] reader_q;

  // lookup
  for (genvar pair = 0; pair < 4; pair++) begin : g_lookup
    logic [ENTRIES-1:0] hit;
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_hit
      assign hit[entry] = valid_q[entry] && set_q[entry] == lookup_set && pair_q[entry] == 2'(pair);
    end
    assign lookup_hit[pair] = |hit;
    always_comb begin
      lookup_data[pair] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lookup_data[pair] = lookup_data[pair] | (data_q[entry] & {114{hit[entry]}});
      end
    end
  end

  // slot of a new update: the entry of the same set and pair, else the first free one
  logic [ENTRIES-1:0] same;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] target;
  logic [FB-1:0] target_index;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_same
    assign same[entry] = valid_q[entry] && set_q[entry] == create_set && pair_q[entry] == create_pair;
  end

  assign free_first = ~valid_q & (valid_q + ENTRIES'(1));
  assign target = |same ? same : free_first;

  always_comb begin
    target_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (target[entry]) begin
        target_index = target_index | FB'(entry);
      end
    end
  end

  // check bits of the newest update
  // the table entry filled at the last edge takes them from the newest-update
  // register one cycle after its data. A write of that entry in the same
  // cycle takes them straight from the encoder.
  logic [1:0][6:0] last_check;
  logic [1:0][63:0] last_code;

  for (genvar way = 0; way < 2; way++) begin : g_encode
    dir_ecc_encode u_encode (
      .data(last_data[way]),
      .code(last_code[way])
    );

    assign last_check[way] = {last_code[way][32], last_code[way][16], last_code[way][8], last_code[way][4], last_code[way][2], last_code[way][1], last_code[way][0]};
  end

  logic unused_code;

  assign unused_code = ^last_code;

  // repair write
  // loaded from S6, it waits for a cycle in which its bank is neither read
  // nor writing from its queue, and a later update of the same pair cancels
  // it, because that update carries the corrected entries and must not be
  // overwritten. The entries are held as data and encoded on their way to
  // the write port.
  logic repair_valid_q;
  logic [8:0] repair_set_q;
  logic [1:0] repair_pair_q;
  logic [1:0][56:0] repair_data_q;
  logic [1:0][63:0] repair_code;
  logic [1:0][6:0] repair_check;
  logic [1:0] repair_pop;
  logic repair_cancel;

  for (genvar way = 0; way < 2; way++) begin : g_repair_encode
    dir_ecc_encode u_encode (
      .data(repair_data_q[way]),
      .code(repair_code[way])
    );

    assign repair_check[way] = {repair_code[way][32], repair_code[way][16], repair_code[way][8], repair_code[way][4], repair_code[way][2], repair_code[way][1], repair_code[way][0]};
  end

  logic unused_repair_code;

  assign unused_repair_code = ^repair_code;

  assign repair_cancel = create && create_set == repair_set_q && create_pair == repair_pair_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_valid_q <= 1'b0;
      repair_set_q <= '0;
      repair_pair_q <= '0;
      repair_data_q <= '0;
    end else begin
      if (repair) begin
        repair_valid_q <= 1'b1;
        repair_set_q <= repair_set;
        repair_pair_q <= repair_pair;
        repair_data_q <= repair_data;
      end else if (|repair_pop || repair_cancel) begin
        repair_valid_q <= 1'b0;
      end
    end
  end

  // write queues, one per bank
  typedef struct packed {
    logic [FB-1:0] entry;
    logic inject;
    logic inject_way;
    logic [1:0] flips;
    logic [5:0] first_bit;
    logic [5:0] second_bit;
  } write_t;

  write_t queued;
  logic [1:0] landing_q;
  logic [1:0][FB-1:0] landing_entry_q;

  assign queued.entry = target_index;
  assign queued.inject = create_inject;
  assign queued.inject_way = create_inject_way;
  assign queued.flips = create_flips;
  assign queued.first_bit = create_first_bit;
  assign queued.second_bit = create_second_bit;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    write_t [DEPTH-1:0] slot_q;
    logic [1:0] read_q;
    logic [1:0] write_q;
    logic [2:0] count_q;
    logic push;
    logic pop;
    write_t head;
    logic [3:0][2:0] count_step;
    logic [FB-1:0] head_index;
    logic [8:0] head_set;
    logic [1:0][56:0] head_data;
    logic [1:0][6:0] head_check;

    assign push = create && create_set[0] == 1'(bank);
    assign count_step[0] = count_q;
    assign count_step[1] = count_q - 3'd1;
    assign count_step[2] = count_q + 3'd1;
    assign count_step[3] = count_q;
    assign pop = count_q != 3'd0 && !bank_read[bank];
    assign head = slot_q[read_q];
    assign head_index = head.entry;

    // head entry or repair
    // An empty queue hands the write port to the repair. The registered count
    // joins the entry select, so the repair adds no level between the table
    // and the macro registers.
    logic from_queue;
    logic [ENTRIES-1:0] head_select;
    logic [1:0] head_pair;

    assign from_queue = count_q != 3'd0;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_head_select
      assign head_select[entry] = from_queue && head_index == FB'(entry);
    end

    always_comb begin
      head_set = repair_set_q & {9{!from_queue}};
      head_pair = repair_pair_q & {2{!from_queue}};
      head_data = repair_data_q & {114{!from_queue}};
      head_check = repair_check & {14{!from_queue}};
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head_set = head_set | (set_q[entry] & {9{head_select[entry]}});
        head_pair = head_pair | (pair_q[entry] & {2{head_select[entry]}});
        head_data = head_data | (data_q[entry] & {114{head_select[entry]}});
        head_check = head_check | ((filled_q[entry] ? last_check : check_q[entry]) & {14{head_select[entry]}});
      end
    end

    assign queue_count[bank] = count_q;
    assign repair_pop[bank] = repair_valid_q && repair_set_q[0] == 1'(bank) && count_q == 3'd0 && !bank_read[bank];
    assign write_valid[bank] = pop || repair_pop[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_q <= '0;
        read_q <= '0;
        write_q <= '0;
        count_q <= '0;
        landing_q[bank] <= 1'b0;
        landing_entry_q[bank] <= '0;
      end else begin
        if (push) begin
          slot_q[write_q] <= queued;
          write_q <= write_q + 2'd1;
        end
        if (pop) begin
          read_q <= read_q + 2'd1;
        end
        count_q <= count_step[{push, pop}];
        landing_q[bank] <= pop;
        landing_entry_q[bank] <= head_index;
      end
    end

    // a read waits at issue while its bank's queue is full
    always_ff @(posedge clk) begin
      if (rst_n && push) begin
        assert (count_q != 3'(DEPTH) || pop);
      end
    end

    // codewords with an armed error injection
    logic [1:0][63:0] code;
    logic [63:0] flip;

    for (genvar way = 0; way < 2; way++) begin : g_code
      for (genvar position = 0; position < 64; position++) begin : g_position
        localparam int LOG2 = position >= 32 ? 5 : position >= 16 ? 4 : position >= 8 ? 3 : position >= 4 ? 2 : 1;
        if (position == 0) begin : g_parity
          assign code[way][position] = head_check[way][0];
        end else if ((position & (position - 1)) == 0) begin : g_check
          assign code[way][position] = head_check[way][$clog2(position) + 1];
        end else begin : g_data
          assign code[way][position] = head_data[way][position - 2 - LOG2];
        end
      end
    end

    // a repair takes no injection
    assign flip = head.inject && from_queue ? (64'd1 << head.first_bit) | (head.flips == 2'd2 ? 64'd1 << head.second_bit : 64'd0) : 64'd0;
    assign write_code[bank][63:0] = code[0] ^ (head.inject_way ? 64'd0 : flip);
    assign write_code[bank][127:64] = code[1] ^ (head.inject_way ? flip : 64'd0);
    assign write_row[bank] = head_set[8:1];

    // the bank bit of the set is the queue's own
    logic unused_bank_bit;

    assign unused_bank_bit = head_set[0];
    assign write_pair[bank] = head_pair;
  end

  // entry lifetime
  // a write lands in the macro one edge after it leaves its queue. An entry
  // stays until its newest write has landed and the request that read its
  // set before that write has looked it up in S4.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic fill;
    logic landed;
    logic [2:0] pending_next;
    logic [2:0] pending_kept;
    logic stays;
    logic reader_next;
    logic entry_clk;

    assign fill = create && target[entry];
    assign landed = (landing_q[0] && landing_entry_q[0] == FB'(entry)) || (landing_q[1] && landing_entry_q[1] == FB'(entry));
    // the late create only selects between results formed beforehand
    assign pending_kept = pending_q[entry] - 3'(landed);
    assign pending_next = fill ? pending_kept + 3'd1 : pending_kept;
    assign reader_next = (read4_held && reader_q[entry])
      || (landed && ((read3_move && read3_set == set_q[entry]) || (read4_held && read4_set == set_q[entry])));
    assign stays = valid_q[entry] && (pending_kept != 3'd0 || reader_next);

    // the entry loads only when S7 may write, and an update that changes
    // nothing reloads the newest copy of its own pair. The gate opens on
    // the registered create_enable alone, since its clock arrives ahead of
    // the registers below it; the late target selects the entry.
    dir_clock_gate u_gate (
      .clk(clk),
      .enable(create_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [8:0] set_reg;
    logic [1:0] pair_reg;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        set_reg <= '0;
        pair_reg <= '0;
      end else if (target[entry]) begin
        set_reg <= create_set;
        pair_reg <= create_pair;
      end
    end

    // data one edge late
    // the S7 update ends at the newest-update register, not at every entry,
    // so an entry copies its data from that register at the next edge and
    // reads take the register until then.
    logic loaded_q;
    logic data_clk;
    logic [1:0][56:0] data_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded_q <= 1'b0;
      end else begin
        loaded_q <= create_enable && target[entry];
      end
    end

    dir_clock_gate u_data_gate (
      .clk(clk),
      .enable(loaded_q || !rst_n),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_reg <= '0;
      end else begin
        data_reg <= last_data;
      end
    end

    assign set_q[entry] = set_reg;
    assign pair_q[entry] = pair_reg;
    assign data_q[entry] = loaded_q ? last_data : data_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[entry] <= 1'b0;
        pending_q[entry] <= '0;
        reader_q[entry] <= 1'b0;
        filled_q[entry] <= 1'b0;
        check_q[entry] <= '0;
      end else begin
        valid_q[entry] <= fill || stays;
        pending_q[entry] <= pending_next;
        reader_q[entry] <= reader_next && valid_q[entry];
        filled_q[entry] <= fill;
        if (filled_q[entry]) begin
          check_q[entry] <= last_check;
        end
      end
    end
  end

  // newest update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_data <= '0;
    end else if (create_enable) begin
      last_data <= create_data;
    end
  end

  // the two queues hold at most WRITE_QUEUE_DEPTH writes together. A queue
  // holds at most one less, and while both hold writes the bank that is not
  // read pops, so the sum grows only from one queue alone.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (4'(queue_count[0]) + 4'(queue_count[1]) <= 4'(DEPTH));
    end
  end

  // the table cannot overflow. Every live entry has a write queued or on its
  // way to the macro, or waits for the request in S4 that read its set
  // before the write landed. Such an entry had a write pending at that read,
  // which bounds them to WRITE_QUEUE_DEPTH + 2, or was made since by one of
  // the four requests then in S4 to S7, so FORWARD_ENTRIES =
  // WRITE_QUEUE_DEPTH + 6 always has room.
  always_ff @(posedge clk) begin
    if (rst_n && create) begin
      assert (|target);
    end
  end

endmodule
