module dir_slice
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] slice_id,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic req_valid,
  input  logic [58:0] req_data,
  output logic req_credit,
  output logic rsp_valid,
  output logic [49:0] rsp_data,
  input  logic rsp_credit,
  output logic inv_valid,
  output logic [100:0] inv_data,
  input  logic inv_credit,
  input  logic ack_valid,
  input  logic [31:0] ack_data,
  input  logic cfg_valid,
  input  logic [16:0] cfg_data,
  output logic init_done,
  output logic inject_armed,
  output logic err_corrected,
  output logic err_uncorrectable,
  output logic err_ack,
  output logic [11:0] err_log
);

  localparam int IB = RECALL_INDEX_BITS;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset tree
  // rst_n arrives late in the cycle from the spine, so it is registered at
  // the pin and then copied once for each unit. Every register of the slice
  // leaves reset at the same edge, two edges after rst_n rises.
  localparam int RESET_SLICE = 0;
  localparam int RESET_MACRO = 1;
  localparam int RESET_INPUT = 2;
  localparam int RESET_REPLAY = 3;
  localparam int RESET_LOOKUP = 4;
  localparam int RESET_FORWARD = 5;
  localparam int RESET_RECALL = 6;
  localparam int RESET_COPIES = 7;

  logic reset_pin_q;
  logic [RESET_COPIES-1:0] reset_q;
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
  end

  // the copies are kept apart, or synthesis merges them into one register
  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_q[copy] <= reset_pin_q;
    end
  end

  assign slice_rst_n = reset_q[RESET_SLICE];

  // input registers
  logic ack_valid_q;
  logic [31:0] ack_data_q;
  logic rsp_credit_q;
  logic inv_credit_q;
  logic cfg_valid_q;
  inject_t cfg_q;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      ack_valid_q <= 1'b0;
      ack_data_q <= '0;
      rsp_credit_q <= 1'b0;
      inv_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_q <= '0;
    end else begin
      ack_valid_q <= ack_valid;
      ack_data_q <= ack_data;
      rsp_credit_q <= rsp_credit;
      inv_credit_q <= inv_credit;
      cfg_valid_q <= cfg_valid;
      cfg_q <= inject_t'(cfg_data);
    end
  end

  // SRAM initialization walk
  logic [7:0] walk_row_q;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      walk_row_q <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      walk_row_q <= walk_row_q + 8'd1;
      init_done <= walk_row_q == 8'd255;
    end
  end

  // error injection setting
  // a setting with no flips disarms every slice. Only a write that updates
  // the request's way takes the injection, never a write-back of its pair.
  inject_t inject_q;
  logic create;
  logic create_update;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      inject_armed <= 1'b0;
      inject_q <= '0;
    end else if (cfg_valid_q && (cfg_q.slice == slice_id || cfg_q.flips == 2'd0)) begin
      inject_armed <= cfg_q.flips != 2'd0;
      inject_q <= cfg_q;
    end else if (create && create_update) begin
      inject_armed <= 1'b0;
    end
  end

  logic unused_test;

  assign unused_test = test_mode ^ (^scan_in) ^ (^inject_q.slice);

  // input queue
  logic input_valid;
  logic [58:0] input_request;
  logic input_take;

  dir_input_queue u_input (
    .clk(clk),
    .rst_n(reset_q[RESET_INPUT]),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .take(input_take),
    .head_valid(input_valid),
    .head(input_request),
    .req_credit(req_credit)
  );

  // replay queue
  logic replay_valid;
  logic replay_issuable;
  logic [1:0] bank_full;
  logic [58:0] replay_request;
  logic [IB-1:0] replay_entry;
  logic replay_take;
  logic replay_insert;
  logic [58:0] replay_insert_request;
  logic [IB-1:0] replay_insert_entry;
  logic [RECALL_ENTRIES-1:0] live_next;

  dir_replay_queue u_replay (
    .clk(clk),
    .rst_n(reset_q[RESET_REPLAY]),
    .scan_en(scan_en),
    .insert(replay_insert),
    .insert_request(replay_insert_request),
    .insert_entry(replay_insert_entry),
    .live_next(live_next),
    .take(replay_take),
    .bank_full(bank_full),
    .head_issuable(replay_issuable),
    .head_valid(replay_valid),
    .head_request(replay_request),
    .head_entry(replay_entry)
  );

  // lookup pipeline
  logic read_valid;
  logic read_bank;
  logic [7:0] read_row;
  logic [1:0][3:0][127:0] read_data;
  logic [8:0] lookup_set;
  logic [3:0] lookup_hit;
  logic [3:0][1:0][56:0] lookup_data;
  logic [1:0][56:0] last_data;
  logic [8:0] create_set;
  logic [1:0] create_pair;
  logic [1:0][56:0] create_data;
  logic create_enable;
  logic create_inject_way;
  logic repair;
  logic [8:0] repair_set;
  logic [1:0] repair_pair;
  logic [1:0][56:0] repair_data;
  logic read3_move;
  logic [8:0] read3_set;
  logic read4_held;
  logic [8:0] read4_set;
  logic [1:0][2:0] queue_count;
  logic [31:0] compare_line;
  logic [RECALL_ENTRIES-1:0] compare_match;
  logic [RECALL_ENTRIES-1:0] recall_busy;
  logic [RECALL_ENTRIES-1:0] recall_taken;
  logic [RECALL_ENTRIES-1:0][RECALL_ENTRIES-1:0] recall_newer;
  logic recall_free_any;
  logic allocate;
  logic [31:0] fill_line;
  logic fill_format;
  logic [4:0] fill_count;
  logic [23:0] fill_sharers;
  logic [RECALL_ENTRIES-1:0] wait_add;
  logic wait_remove;
  logic [IB-1:0] wait_remove_index;
  logic response_push;
  logic [31:0] response_line;
  logic error_valid;
  logic [8:0] error_set;
  logic [7:0] error_corrected;
  logic [7:0] error_uncorrectable;

  dir_lookup u_lookup (
    .clk(clk),
    .rst_n(reset_q[RESET_LOOKUP]),
    .scan_en(scan_en),
    .init_done(init_done),
    .input_valid(input_valid),
    .input_request(input_request),
    .input_take(input_take),
    .replay_valid(replay_valid),
    .replay_issuable(replay_issuable),
    .bank_full(bank_full),
    .replay_request(replay_request),
    .replay_entry(replay_entry),
    .replay_take(replay_take),
    .replay_insert(replay_insert),
    .replay_insert_request(replay_insert_request),
    .replay_insert_entry(replay_insert_entry),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_data(read_data),
    .lookup_set(lookup_set),
    .lookup_hit(lookup_hit),
    .lookup_data(lookup_data),
    .last_data(last_data),
    .create(create),
    .create_enable(create_enable),
    .create_set(create_set),
    .create_pair(create_pair),
    .create_data(create_data),
    .create_inject_way(create_inject_way),
    .create_update(create_update),
    .repair(repair),
    .repair_set(repair_set),
    .repair_pair(repair_pair),
    .repair_data(repair_data),
    .read3_move(read3_move),
    .read3_set(read3_set),
    .read4_held(read4_held),
    .read4_set(read4_set),
    .queue_count(queue_count),
    .compare_line(compare_line),
    .compare_match(compare_match),
    .recall_busy(recall_busy),
    .recall_taken(recall_taken),
    .recall_newer(recall_newer),
    .recall_free_any(recall_free_any),
    .allocate(allocate),
    .fill_line(fill_line),
    .fill_format(fill_format),
    .fill_count(fill_count),
    .fill_sharers(fill_sharers),
    .wait_add(wait_add),
    .wait_remove(wait_remove),
    .wait_remove_index(wait_remove_index),
    .response_push(response_push),
    .response_line(response_line),
    .response_credit(rsp_credit_q),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .error_valid(error_valid),
    .error_set(error_set),
    .error_corrected(error_corrected),
    .error_uncorrectable(error_uncorrectable)
  );

  // forwarding table and write queues
  logic [1:0] bank_read;
  logic [1:0] write_valid;
  logic [1:0][7:0] write_row;
  logic [1:0][1:0] write_pair;
  logic [1:0][127:0] write_code;

  assign bank_read[0] = read_valid && !read_bank;
  assign bank_read[1] = read_valid && read_bank;

  dir_forward_table u_forward (
    .clk(clk),
    .rst_n(reset_q[RESET_FORWARD]),
    .scan_en(scan_en),
    .lookup_set(lookup_set),
    .lookup_hit(lookup_hit),
    .lookup_data(lookup_data),
    .last_data(last_data),
    .create(create),
    .create_enable(create_enable),
    .create_set(create_set),
    .create_pair(create_pair),
    .create_data(create_data),
    .create_inject(inject_armed && create_update),
    .create_inject_way(create_inject_way),
    .create_flips(inject_q.flips),
    .create_first_bit(inject_q.first_bit),
    .create_second_bit(inject_q.second_bit),
    .repair(repair),
    .repair_set(repair_set),
    .repair_pair(repair_pair),
    .repair_data(repair_data),
    .read3_move(read3_move),
    .read3_set(read3_set),
    .read4_held(read4_held),
    .read4_set(read4_set),
    .bank_read(bank_read),
    .queue_count(queue_count),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_pair(write_pair),
    .write_code(write_code)
  );

  // recall buffer
  dir_recall_buffer u_recall (
    .clk(clk),
    .rst_n(reset_q[RESET_RECALL]),
    .scan_en(scan_en),
    .ack_valid(ack_valid_q),
    .ack_line(ack_data_q),
    .err_ack(err_ack),
    .compare_line(compare_line),
    .compare_match(compare_match),
    .busy(recall_busy),
    .taken(recall_taken),
    .newer(recall_newer),
    .free_any(recall_free_any),
    .live_next(live_next),
    .allocate(allocate),
    .fill_line(fill_line),
    .fill_format(fill_format),
    .fill_count(fill_count),
    .fill_sharers(fill_sharers),
    .wait_add(wait_add),
    .wait_remove(wait_remove),
    .wait_remove_index(wait_remove_index),
    .response_push(response_push),
    .response_line(response_line),
    .response_credit(rsp_credit_q),
    .inv_credit(inv_credit_q),
    .inv_valid(inv_valid),
    .inv_data(inv_data)
  );

  // SRAM macros
  // macro (bank, pair) holds ways 2 x pair and 2 x pair + 1 of the sets of
  // its bank, the odd way in the upper half of the word. Every macro input
  // comes straight from a register at the mouth of its pair's channel.
  logic macro_rst_n;

  assign macro_rst_n = reset_q[RESET_MACRO];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic write;
      logic ce_q;
      logic we_q;
      logic [7:0] addr_q;
      logic [127:0] wdata_q;

      assign write = write_valid[bank] && write_pair[bank] == 2'(pair);

      always_ff @(posedge clk) begin
        if (!macro_rst_n) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
        end else begin
          ce_q <= !init_done || bank_read[bank] || write;
          we_q <= !init_done || write;
        end
      end

      // every macro keeps registers of its own at its channel, which
      // synthesis would otherwise share between the macros of a bank
      (* keep *)
      always_ff @(posedge clk) begin
        addr_q <= !init_done ? walk_row_q : bank_read[bank] ? read_row : write_row[bank];
        wdata_q <= !init_done ? 128'd0 : write_code[bank];
      end

      dir_sram u_sram (
        .clk(clk),
        .ce(ce_q),
        .we(we_q),
        .addr(addr_q),
        .wdata(wdata_q),
        .rdata(read_data[bank][pair])
      );
    end
  end

  // corrected entries, one pulse each
  logic [5:0] corrected_pending_q;
  logic [3:0] corrected_found;
  logic [3:0] corrected_found_q;
  logic [6:0] corrected_sum;

  always_comb begin
    corrected_found = '0;
    for (int way = 0; way < 8; way++) begin
      corrected_found = corrected_found + 4'(error_corrected[way]);
    end
  end

  assign corrected_sum = 7'(corrected_pending_q) + 7'(corrected_found_q) - 7'(corrected_pending_q != 6'd0);

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      corrected_pending_q <= '0;
      corrected_found_q <= '0;
      err_corrected <= 1'b0;
    end else begin
      corrected_found_q <= error_valid ? corrected_found : 4'd0;
      if (corrected_found_q != 4'd0) begin
        corrected_pending_q <= corrected_sum > 7'd63 ? 6'd63 : corrected_sum[5:0];
      end else if (corrected_pending_q != 6'd0) begin
        corrected_pending_q <= corrected_pending_q - 6'd1;
      end
      err_corrected <= corrected_pending_q != 6'd0;
    end
  end

  // dropped entries, one pulse and log each
  // findings wait in a queue of four, and the current one gives a pulse
  // per way. A finding that arrives with the queue full is lost.
  localparam int LOG_DEPTH = 4;

  logic [LOG_DEPTH-1:0][8:0] log_set_q;
  logic [LOG_DEPTH-1:0][7:0] log_ways_q;
  logic [1:0] log_read_q;
  logic [1:0] log_write_q;
  logic [2:0] log_count_q;
  logic [8:0] current_set_q;
  logic [7:0] current_ways_q;
  logic [2:0] current_way;
  logic [7:0] current_rest;
  logic log_push;
  logic log_pop;

  always_comb begin
    current_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (current_ways_q[way]) begin
        current_way = 3'(way);
      end
    end
  end

  assign current_rest = current_ways_q & (current_ways_q - 8'd1);
  assign log_pop = current_rest == 8'd0 && log_count_q != 3'd0;
  assign log_push = error_valid && error_uncorrectable != 8'd0 && log_count_q != 3'(LOG_DEPTH);

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      log_set_q <= '0;
      log_ways_q <= '0;
      log_read_q <= '0;
      log_write_q <= '0;
      log_count_q <= '0;
      current_set_q <= '0;
      current_ways_q <= '0;
      err_uncorrectable <= 1'b0;
      err_log <= '0;
    end else begin
      if (log_push) begin
        log_set_q[log_write_q] <= error_set;
        log_ways_q[log_write_q] <= error_uncorrectable;
        log_write_q <= log_write_q + 2'd1;
      end
      if (log_pop) begin
        log_read_q <= log_read_q + 2'd1;
        current_set_q <= log_set_q[log_read_q];
        current_ways_q <= log_ways_q[log_read_q];
      end else begin
        current_ways_q <= current_rest;
      end
      log_count_q <= log_count_q + 3'(log_push) - 3'(log_pop);
      err_uncorrectable <= current_ways_q != 8'd0;
      if (current_ways_q != 8'd0) begin
        err_log <= {current_set_q, current_way};
      end
    end
  end

endmodule
