module dir_recall_buffer
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // acknowledgment register
  input  logic ack_valid,
  input  logic [31:0] ack_line,
  output logic err_ack,

  // line compare for the request in S5
  input  logic [31:0] compare_line,
  output logic [RECALL_ENTRIES-1:0] compare_match,

  // state seen by the request in S5
  output logic [RECALL_ENTRIES-1:0] busy,
  output logic [RECALL_ENTRIES-1:0] taken,
  output logic [RECALL_ENTRIES-1:0][RECALL_ENTRIES-1:0] newer,
  output logic free_any,
  output logic [RECALL_ENTRIES-1:0] live_next,

  // S5 allocation, and the victim and waiting counts from S6
  input  logic allocate,
  input  logic [31:0] fill_line,
  input  logic fill_format,
  input  logic [4:0] fill_count,
  input  logic [23:0] fill_sharers,
  input  logic [RECALL_ENTRIES-1:0] wait_add,
  input  logic wait_remove,
  input  logic [RECALL_INDEX_BITS-1:0] wait_remove_index,

  // responses in flight
  input  logic response_push,
  input  logic [31:0] response_line,
  input  logic response_credit,

  // invalidations
  input  logic inv_credit,
  output logic inv_valid,
  output logic [100:0] inv_data
);

  localparam int ENTRIES = RECALL_ENTRIES;
  localparam int IB = RECALL_INDEX_BITS;
  localparam int EB = $clog2(RECALL_ENTRIES);

  logic [ENTRIES-1:0][31:0] line_q;
  logic [ENTRIES-1:0] format_q;
  logic [ENTRIES-1:0][4:0] count_q;
  logic [ENTRIES-1:0][23:0] sharers_q;
  logic [ENTRIES-1:0][6:0] due_q;
  logic [ENTRIES-1:0][3:0] waiting_q;
  logic [ENTRIES-1:0] unsent_q;
  logic [ENTRIES-1:0][RSP_CREDITS-1:0] hold_q;
  logic [ENTRIES-1:0] taken_q;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] due_one;
  logic [ENTRIES-1:0][3:0] waiting_next;

  // an entry taken at the last edge is busy while S6 loads it, and the
  // waiting counts include the changes that S6 makes at the next edge
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_state
    logic [3:0][3:0] waiting_step;

    assign waiting_step[0] = waiting_q[entry];
    assign waiting_step[1] = waiting_q[entry] - 4'd1;
    assign waiting_step[2] = waiting_q[entry] + 4'd1;
    assign waiting_step[3] = waiting_q[entry];
    assign waiting_next[entry] = waiting_step[{wait_add[entry], wait_remove && wait_remove_index == IB'(entry)}];
    assign live[entry] = due_q[entry] != 7'd0;
    assign due_one[entry] = due_q[entry] == 7'd1;
    assign busy[entry] = live[entry] || taken_q[entry] || waiting_next[entry] != 4'd0;
  end

  assign taken = taken_q;

  // acknowledgment match
  // an entry whose last acknowledgment is being counted in this cycle no
  // longer takes one, so a duplicate is dropped and never wraps the count.
  logic [ENTRIES-1:0] ack_match_q;
  logic [ENTRIES-1:0] retire_now;
  logic [ENTRIES-1:0] ack_candidate;
  logic [ENTRIES-1:0] ack_first;

  assign retire_now = ack_match_q & due_one;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ack
    assign ack_candidate[entry] = live[entry] && !retire_now[entry] && line_q[entry] == ack_line;
  end

  always_comb begin
    ack_first = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (ack_candidate[entry]) begin
        ack_first = '0;
        ack_first[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_match_q <= '0;
      err_ack <= 1'b0;
    end else begin
      ack_match_q <= ack_valid ? ack_first : '0;
      err_ack <= ack_valid && !(|ack_candidate);
    end
  end

  // compare for S5
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign compare_match[entry] = line_q[entry] == compare_line;
  end

  // free entries, including one that retires in this cycle
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_first;
  logic [IB-1:0] free_index;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_free
    assign free[entry] = !taken_q[entry] && waiting_next[entry] == 4'd0 && (!live[entry] || retire_now[entry]);
  end

  always_comb begin
    free_first = '0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
        free_index = IB'(entry);
      end
    end
  end

  assign free_any = |free;
  assign live_next = live & ~retire_now;

  // entry taken at the last edge, loaded from S6 at the next one
  logic new_q;
  logic [IB-1:0] new_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      new_index_q <= '0;
    end else begin
      taken_q <= allocate ? free_first : '0;
      new_index_q <= free_index;
    end
  end

  assign new_q = |taken_q;

  // allocation order
  // newer[i][j] is set when entry i was taken after entry j. The entry taken
  // at the last edge already counts as the newest.
  logic [ENTRIES-1:0][ENTRIES-1:0] newer_q;

  for (genvar row = 0; row < ENTRIES; row++) begin : g_newer_row
    for (genvar column = 0; column < ENTRIES; column++) begin : g_newer_column
      if (row == column) begin : g_self
        assign newer[row][column] = 1'b0;
      end else begin : g_other
        assign newer[row][column] = taken_q[row] || (!taken_q[column] && newer_q[row][column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newer_q <= '0;
    end else begin
      newer_q <= newer;
    end
  end

  // responses in flight
  logic [RSP_CREDITS-1:0] new_hold;
  logic [RSP_CREDITS-1:0] popped;

  dir_response_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(response_push),
    .push_line(response_line),
    .pop(response_credit),
    .victim_line(fill_line),
    .victim_hold(new_hold),
    .popped(popped)
  );

  // invalidation choice
  // loaded entries go oldest first by the allocation order, chosen one cycle
  // ahead. The entry that S6 loads has its hold computed in this cycle and
  // goes only when no loaded entry is ready, so that a stream of reused
  // entries never holds an older one back.
  logic [ENTRIES-1:0] ready_old;
  logic [ENTRIES-1:0] choice;
  logic [ENTRIES-1:0] chosen_q;
  logic [IB-1:0] choice_index;
  logic [IB-1:0] old_index;
  logic old_any;
  logic new_ready;
  logic [2:0] credits_q;
  logic send;
  logic send_new;
  logic [IB-1:0] send_index;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ready
    assign ready_old[entry] = unsent_q[entry] && hold_q[entry] == '0;
  end

  assign old_any = |(chosen_q & ready_old);

  // next choice, without the entry sent in this cycle
  logic [ENTRIES-1:0] ready_later;

  assign ready_later = ready_old & ~(send && !send_new ? chosen_q : '0);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_choice
    assign choice[entry] = ready_later[entry] && !(|(ready_later & newer_q[entry]));
  end

  always_comb begin
    choice_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (choice[entry]) begin
        choice_index = choice_index | IB'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_q <= '0;
      old_index <= '0;
    end else begin
      chosen_q <= choice;
      old_index <= choice_index;
    end
  end
  assign new_ready = new_q && new_hold == '0 && ready_old == '0;
  assign send = credits_q != 3'd0 && (old_any || new_ready);
  assign send_new = !old_any;
  assign send_index = send_new ? new_index_q : old_index;

  logic [3:0][2:0] credits_step;

  assign credits_step[0] = credits_q;
  assign credits_step[1] = credits_q + 3'd1;
  assign credits_step[2] = credits_q - 3'd1;
  assign credits_step[3] = credits_q;

  // masks of both candidates
  logic [63:0] old_mask;
  logic [63:0] new_mask;
  logic [6:0] old_agents;
  logic [6:0] new_agents;

  dir_multicast u_old_multicast (
    .format(format_q[old_index[EB-1:0]]),
    .count(count_q[old_index[EB-1:0]]),
    .sharers(sharers_q[old_index[EB-1:0]]),
    .mask(old_mask),
    .agents(old_agents)
  );

  dir_multicast u_new_multicast (
    .format(fill_format),
    .count(fill_count),
    .sharers(fill_sharers),
    .mask(new_mask),
    .agents(new_agents)
  );

  slice_invalidation_t inv_next;
  logic unused_agents;

  assign unused_agents = ^{old_agents, new_agents};

  assign inv_next.addr = send_new ? fill_line : line_q[old_index[EB-1:0]];
  assign inv_next.mask = send_new ? new_mask : old_mask;
  assign inv_next.entry = send_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_data <= '0;
      credits_q <= 3'(INV_CREDITS);
    end else begin
      inv_valid <= send;
      inv_data <= inv_next;
      credits_q <= credits_step[{send, inv_credit}];
    end
  end

  // acknowledgments due, loaded from the number of agents in the mask
  logic [6:0] fill_agents;

  assign fill_agents = fill_format ? {fill_count, 2'b00} : {2'b00, fill_count};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic take;
    logic entry_clk;

    assign take = taken_q[entry];

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(take || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] line_reg;
    logic format_reg;
    logic [4:0] count_reg;
    logic [23:0] sharers_reg;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        line_reg <= '0;
        format_reg <= 1'b0;
        count_reg <= '0;
        sharers_reg <= '0;
      end else begin
        line_reg <= fill_line;
        format_reg <= fill_format;
        count_reg <= fill_count;
        sharers_reg <= fill_sharers;
      end
    end

    assign line_q[entry] = line_reg;
    assign format_q[entry] = format_reg;
    assign count_q[entry] = count_reg;
    assign sharers_q[entry] = sharers_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        due_q[entry] <= '0;
        waiting_q[entry] <= '0;
        unsent_q[entry] <= 1'b0;
        hold_q[entry] <= '0;
      end else begin
        if (take) begin
          due_q[entry] <= fill_agents;
        end else if (ack_match_q[entry]) begin
          due_q[entry] <= due_q[entry] - 7'd1;
        end
        waiting_q[entry] <= waiting_next[entry];
        if (take) begin
          unsent_q[entry] <= !(send && send_new);
        end else if (send && send_index == IB'(entry)) begin
          unsent_q[entry] <= 1'b0;
        end
        if (take) begin
          hold_q[entry] <= new_hold;
        end else begin
          hold_q[entry] <= hold_q[entry] & ~popped;
        end
      end
    end
  end

  // an allocation always finds a free entry, and credits never exceed the spine's places
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (allocate) begin
        assert (free_any);
      end
      assert (credits_q <= 3'(INV_CREDITS));
    end
  end

endmodule
