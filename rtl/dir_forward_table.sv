module dir_forward_table
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lookup by the request in S3
  input  logic [8:0] lookup_set,
  output logic [3:0] lookup_hit,
  output logic [3:0][1:0][56:0] lookup_data,

  // newest update, for S4 and S5
  output logic [1:0][56:0] last_data,

  // update from S5
  input  logic create,
  input  logic [8:0] create_set,
  input  logic [1:0] create_pair,
  input  logic [1:0][56:0] create_data,
  input  logic create_inject,
  input  logic create_inject_way,
  input  logic [1:0] create_flips,
  input  logic [5:0] create_first_bit,
  input  logic [5:0] create_second_bit,

  // requests that have read their set and not yet looked up the table
  input  logic stage2_valid,
  input  logic [8:0] stage2_set,
  input  logic stage2_advance,
  input  logic stage3_valid,
  input  logic [8:0] stage3_set,
  input  logic stage3_advance,

  // write queues and SRAM write port
  input  logic [1:0] bank_read,
  output logic [1:0][2:0] queue_count,
  output logic [1:0] write_valid,
  output logic [1:0][7:0] write_row,
  output logic [1:0][1:0] write_pair,
  output logic [1:0][127:0] write_data
);

  localparam int ENTRIES = FORWARD_ENTRIES;
  localparam int FB = FORWARD_INDEX_BITS;
  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0][8:0] set_q;
  logic [ENTRIES-1:0][1:0] pair_q;
  logic [ENTRIES-1:0][1:0][56:0] data_q;
  logic [ENTRIES-1:0][2:0] pending_q;
  logic [ENTRIES-1:0] reader2_q;
  logic [ENTRIES-1:0] reader3_q;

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

  always_comb begin
    free_first = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  assign target = |same ? same : free_first;

  always_comb begin
    target_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (target[entry]) begin
        target_index = target_index | FB'(entry);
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
  logic [1:0][FB-1:0] head_entry;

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

    assign push = create && create_set[0] == 1'(bank);
    assign count_step[0] = count_q;
    assign count_step[1] = count_q - 3'd1;
    assign count_step[2] = count_q + 3'd1;
    assign count_step[3] = count_q;
    assign pop = write_valid[bank];
    assign head = slot_q[read_q];
    assign head_index = head.entry;
    assign head_entry[bank] = head_index;
    assign head_set = set_q[head_index];
    assign head_data = data_q[head_index];
    assign queue_count[bank] = count_q;
    assign write_valid[bank] = count_q != 3'd0 && !bank_read[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_q <= '0;
        read_q <= '0;
        write_q <= '0;
        count_q <= '0;
      end else begin
        if (push) begin
          slot_q[write_q] <= queued;
          write_q <= write_q + 2'd1;
        end
        if (pop) begin
          read_q <= read_q + 2'd1;
        end
        count_q <= count_step[{push, pop}];
      end
    end

    // a read waits at issue while its bank's queue is full
    always_ff @(posedge clk) begin
      if (rst_n && push) begin
        assert (count_q != 3'(DEPTH) || pop);
      end
    end

    // write data with an armed error injection
    logic [1:0][63:0] code;
    logic [63:0] flip;

    for (genvar way = 0; way < 2; way++) begin : g_encode
      dir_ecc_encode u_encode (
        .data(head_data[way]),
        .code(code[way])
      );
    end

    assign flip = head.inject ? (64'd1 << head.first_bit) | (head.flips == 2'd2 ? 64'd1 << head.second_bit : 64'd0) : 64'd0;
    assign write_data[bank][63:0] = code[0] ^ (head.inject_way ? 64'd0 : flip);
    assign write_data[bank][127:64] = code[1] ^ (head.inject_way ? flip : 64'd0);
    assign write_row[bank] = head_set[8:1];

    // the bank bit of the set is the queue's own
    logic unused_bank_bit;

    assign unused_bank_bit = head_set[0];
    assign write_pair[bank] = pair_q[head_index];
  end

  // entry lifetime
  // an entry stays until its newest write has landed and no request that
  // read its set before that write is still short of its lookup in S3.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic fill;
    logic landed;
    logic [2:0] pending_next;
    logic [2:0] pending_kept;
    logic stays;
    logic reader2_next;
    logic reader3_next;
    logic entry_clk;

    assign fill = create && target[entry];
    assign landed = (write_valid[0] && head_entry[0] == FB'(entry)) || (write_valid[1] && head_entry[1] == FB'(entry));
    // the late create only selects between results formed beforehand
    assign pending_kept = pending_q[entry] - 3'(landed);
    assign pending_next = fill ? pending_kept + 3'd1 : pending_kept;
    assign stays = valid_q[entry] && (pending_kept != 3'd0 || reader2_next || reader3_next);

    always_comb begin
      reader2_next = stage2_advance ? 1'b0 : reader2_q[entry];
      reader3_next = stage2_advance ? reader2_q[entry] : stage3_advance ? 1'b0 : reader3_q[entry];
      if (landed) begin
        if (stage2_valid && !stage2_advance && stage2_set == set_q[entry]) begin
          reader2_next = 1'b1;
        end
        if (stage2_valid && stage2_advance && stage2_set == set_q[entry]) begin
          reader3_next = 1'b1;
        end
        if (stage3_valid && !stage3_advance && stage3_set == set_q[entry]) begin
          reader3_next = 1'b1;
        end
      end
    end

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(fill || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [8:0] set_reg;
    logic [1:0] pair_reg;
    logic [1:0][56:0] data_reg;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        set_reg <= '0;
        pair_reg <= '0;
        data_reg <= '0;
      end else begin
        set_reg <= create_set;
        pair_reg <= create_pair;
        data_reg <= create_data;
      end
    end

    assign set_q[entry] = set_reg;
    assign pair_q[entry] = pair_reg;
    assign data_q[entry] = data_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[entry] <= 1'b0;
        pending_q[entry] <= '0;
        reader2_q[entry] <= 1'b0;
        reader3_q[entry] <= 1'b0;
      end else begin
        valid_q[entry] <= fill || stays;
        pending_q[entry] <= pending_next;
        reader2_q[entry] <= reader2_next && valid_q[entry];
        reader3_q[entry] <= reader3_next && valid_q[entry];
      end
    end
  end

  // newest update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_data <= '0;
    end else if (create) begin
      last_data <= create_data;
    end
  end

  // the table cannot overflow. Every live entry has a write queued, at most
  // 2 x WRITE_QUEUE_DEPTH of them, or waits for a request that read before
  // its write landed. Such a request is in S2 or S3, and only the three
  // requests ahead of the oldest of them can have added entries since its
  // read, so FORWARD_ENTRIES = 2 x WRITE_QUEUE_DEPTH + 3 always has room.
  always_ff @(posedge clk) begin
    if (rst_n && create) begin
      assert (|target);
    end
  end

endmodule
