module miter import dir_pkg::*; (
  input logic clk, input logic rst_n, input logic scan_en,
  input logic [8:0] lookup_set,
  input logic create, input logic create_enable, input logic [8:0] create_set, input logic [1:0] create_pair,
  input logic [1:0][56:0] create_data, input logic create_inject, input logic create_inject_way,
  input logic [1:0] create_flips, input logic [5:0] create_first_bit, input logic [5:0] create_second_bit,
  input logic read3_move, input logic [8:0] read3_set, input logic read4_held, input logic [8:0] read4_set,
  input logic [1:0] bank_read
);
  logic [3:0] hit_a, hit_b;
  logic [3:0][1:0][56:0] data_a, data_b;
  logic [1:0][56:0] last_a, last_b;
  logic [1:0][2:0] count_a, count_b;
  logic [1:0] wv_a, wv_b;
  logic [1:0][7:0] row_a, row_b;
  logic [1:0][1:0] pair_a, pair_b;
  logic [1:0][127:0] code_a, code_b;

  dir_forward_table_old a (.clk, .rst_n, .scan_en, .lookup_set, .lookup_hit(hit_a), .lookup_data(data_a), .last_data(last_a),
    .create, .create_enable, .create_set, .create_pair, .create_data, .create_inject, .create_inject_way, .create_flips,
    .create_first_bit, .create_second_bit, .read3_move, .read3_set, .read4_held, .read4_set, .bank_read,
    .queue_count(count_a), .write_valid(wv_a), .write_row(row_a), .write_pair(pair_a), .write_code(code_a));
  dir_forward_table b (.clk, .rst_n, .scan_en, .lookup_set, .lookup_hit(hit_b), .lookup_data(data_b), .last_data(last_b),
    .create, .create_enable, .create_set, .create_pair, .create_data, .create_inject, .create_inject_way, .create_flips,
    .create_first_bit, .create_second_bit, .read3_move, .read3_set, .read4_held, .read4_set, .bank_read,
    .queue_count(count_b), .write_valid(wv_b), .write_row(row_b), .write_pair(pair_b), .write_code(code_b));

  // clk toggles at every step, inputs change only with its rising edge, two reset cycles
  logic [3:0] steps;
  logic past_clk;
  logic [400:0] past_inputs;
  logic [400:0] inputs;
  assign inputs = {rst_n, scan_en, lookup_set, create, create_enable, create_set, create_pair, create_data, create_inject,
    create_inject_way, create_flips, create_first_bit, create_second_bit, read3_move, read3_set, read4_held, read4_set, bank_read};
  stepper u_stepper (.clk, .inputs, .past_clk, .past_inputs, .steps);
  always @* begin
    if (steps != 0) assume (clk != past_clk);
    if (steps != 0 && !(clk && !past_clk)) assume (inputs == past_inputs);
    if (steps < 4) assume (!rst_n);
    assume (!scan_en);
    if (steps >= 4) begin
      assert (hit_a == hit_b);
      assert (data_a == data_b);
      assert (last_a == last_b);
      assert (count_a == count_b);
      assert (wv_a == wv_b);
      assert (row_a == row_b);
      assert (pair_a == pair_b);
      assert (code_a == code_b);
      assert (a.landing_q == b.landing_q);
      assert (a.landing_entry_q == b.landing_entry_q);
      assert (a.g_bank[0].slot_q == b.g_bank[0].slot_q);
      assert (a.g_bank[1].slot_q == b.g_bank[1].slot_q);
      assert (a.g_bank[0].read_q == b.g_bank[0].read_q);
      assert (a.g_bank[1].read_q == b.g_bank[1].read_q);
      assert (a.g_bank[0].write_q == b.g_bank[0].write_q);
      assert (a.g_bank[1].write_q == b.g_bank[1].write_q);
      assert (a.g_bank[0].count_q == b.g_bank[0].count_q);
      assert (a.g_bank[1].count_q == b.g_bank[1].count_q);
      for (int e = 0; e < 10; e++) begin
        assert (a.data_q[e] == b.data_q[e]);
        assert (a.valid_q[e] == b.valid_q[e]);
        assert (a.set_q[e] == b.set_q[e]);
        assert (a.pair_q[e] == b.pair_q[e]);
        assert (a.check_q[e] == b.check_q[e]);
        assert (a.filled_q[e] == b.filled_q[e]);
        assert (a.pending_q[e] == b.pending_q[e]);
        assert (a.reader_q[e] == b.reader_q[e]);
      end
    end
  end
endmodule
