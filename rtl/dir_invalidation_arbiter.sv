module dir_invalidation_arbiter import dir_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [7:0] slice_valid,
  input  logic [7:0][100:0] slice_data,
  output logic [7:0] slice_credit,
  output logic inv_valid,
  output logic [103:0] inv_data,
  input  logic inv_credit,
  output logic credit_error
);

  // slice queues
  logic [7:0] nonempty;
  logic [7:0] pop;
  logic [7:0][100:0] head;

  for (genvar slice = 0; slice < 8; slice++) begin : g_queue
    dir_spine_queue #(
      .DEPTH(INV_CREDITS),
      .WIDTH(101)
    ) u_queue (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push(slice_valid[slice]),
      .push_data(slice_data[slice]),
      .pop(pop[slice]),
      .nonempty(nonempty[slice]),
      .head(head[slice])
    );
  end

  // link credits
  // inv_credit is registered as it arrives, before it is counted. A registered credit is
  // already spendable in the next cycle, so the count seen by the arbiter is credit_q plus
  // returned_q, exactly the count of a counter that took the credit at once.
  logic [3:0] credit_q;
  logic returned_q;
  logic surplus_q;
  logic full;
  logic link_open;
  logic send;

  assign full = credit_q == 4'(LINK_CREDITS) || (credit_q == 4'(LINK_CREDITS - 1) && returned_q);
  assign link_open = credit_q != 4'd0 || returned_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 4'(LINK_CREDITS);
      returned_q <= 1'b0;
      surplus_q <= 1'b0;
    end else begin
      credit_q <= credit_q + 4'(returned_q) - 4'(send);
      returned_q <= inv_credit && !full;
      surplus_q <= inv_credit && full;
    end
  end

  // round robin over the queue heads
  logic any;
  logic [7:0] grant;
  logic [2:0] grant_index;

  dir_round_robin u_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(nonempty),
    .advance(link_open),
    .any(any),
    .grant(grant),
    .grant_index(grant_index)
  );

  assign send = any && link_open;
  assign pop = grant & {8{link_open}};

  logic [100:0] selected_bits;
  slice_invalidation_t selected;

  always_comb begin
    selected_bits = '0;
    for (int slice = 0; slice < 8; slice++) begin
      selected_bits = selected_bits | (head[slice] & {101{grant[slice]}});
    end
  end

  assign selected = slice_invalidation_t'(selected_bits);

  // output register, one cycle per invalidation
  logic output_valid_q;
  logic [103:0] output_data_q;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= send;
    end
  end

  dir_clock_gate u_output_gate (
    .clk(clk),
    .enable(send || !reset_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= {grant_index, selected.entry, selected.addr, selected.mask};
  end

  // the core reset lowers the valid one edge ahead of the register's own clear
  assign inv_valid = output_valid_q && reset_n;
  assign inv_data = output_data_q;

  // queue place back to the slice, surplus link credit to the counters
  logic [7:0] place_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      place_q <= 8'd0;
    end else begin
      place_q <= pop;
    end
  end

  assign slice_credit = place_q;
  assign credit_error = surplus_q;

  never_above_eight: assert property (@(posedge clk) disable iff (!reset_n) 5'(credit_q) + 5'(returned_q) <= 5'(LINK_CREDITS));

endmodule
