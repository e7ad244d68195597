module dir_request_fanout import dir_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic walk_done,
  input  logic req_valid,
  input  logic [95:0] req_data,
  output logic req_ready,
  input  logic [7:0] slice_credit,
  output logic [7:0] slice_valid,
  output logic [58:0] slice_data,
  output logic head_valid,
  output logic [3:0] far_open,
  output logic walk_done_south
);

  // walk done, south copy
  logic walk_done_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_done_q <= 1'b0;
    end else begin
      walk_done_q <= walk_done;
    end
  end

  assign walk_done_south = walk_done_q;

  // opcode and reserved-bit check
  // The check stays in front of its flag, off the ready path, so that the 38 reserved bits are not
  // stored in both places.
  slice_request_t incoming;

  assign incoming.noop = req_data[3:2] != 2'd0 || req_data[95:58] != 38'd0;
  assign incoming.opcode = req_data[3:0];
  assign incoming.agent = req_data[9:4];
  assign incoming.tag = req_data[25:10];
  assign incoming.addr = req_data[57:26];

  // request credits, one input place of each slice per credit
  localparam int CREDIT_BITS = (REQ_CREDITS < 8) ? 3 : 4;

  logic [7:0][CREDIT_BITS-1:0] credit_q;
  logic [7:0] open_q;

  for (genvar slice = 0; slice < 8; slice++) begin : g_credit
    logic [CREDIT_BITS-1:0] credit_next;

    always_comb begin
      credit_next = credit_q[slice];
      if (slice_credit[slice] && !slice_valid[slice]) begin
        credit_next = credit_q[slice] + 1'b1;
      end else if (slice_valid[slice] && !slice_credit[slice]) begin
        credit_next = credit_q[slice] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_q[slice] <= CREDIT_BITS'(REQ_CREDITS);
        open_q[slice] <= 1'b1;
      end else begin
        credit_q[slice] <= credit_next;
        open_q[slice] <= credit_next != '0;
      end
    end

    never_above_start: assert property (@(posedge clk) disable iff (!reset_n) credit_q[slice] <= CREDIT_BITS'(REQ_CREDITS));
    open_as_count: assert property (@(posedge clk) disable iff (!reset_n) open_q[slice] == (credit_q[slice] != '0));
  end

  // head and spare places
  // Both hold requests as they arrive at the pins. The hash and the credit test look only at the
  // head, one cycle after acceptance, and requests leave in the order of acceptance.
  logic ready_q;
  logic accept;
  logic head_valid_q;
  logic spare_valid_q;
  slice_request_t head_q;
  slice_request_t spare_q;
  logic leaving;
  logic head_free;
  logic head_clk;
  logic spare_clk;

  assign req_ready = ready_q && reset_n;
  assign accept = req_valid && req_ready;
  assign head_free = !head_valid_q || leaving;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= spare_valid_q || accept;
      spare_valid_q <= 1'b0;
    end else begin
      spare_valid_q <= spare_valid_q || accept;
    end
  end

  dir_clock_gate u_head_gate (
    .clk(clk),
    .enable((head_free && (spare_valid_q || req_valid)) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : incoming;
  end

  dir_clock_gate u_spare_gate (
    .clk(clk),
    .enable((accept && !head_free) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= incoming;
  end

  // slice hash of the head
  // The far slices' valids are only counted here. The mid station repeats the hash on its copy
  // of the head, its valid and the far credit states, all loaded from registers of this end.
  logic [7:0] head_slice;

  assign head_slice = 8'd1 << slice_of(head_q.addr);
  assign slice_valid = head_slice & open_q & {8{head_valid_q}};
  assign leaving = slice_valid != 8'd0;
  assign slice_data = head_q;
  assign head_valid = head_valid_q;
  assign far_open = open_q[7:4];

  // ready for the next cycle
  // The ready register counts itself in place of an accepted request, so that neither req_valid
  // nor the incoming address reaches it. At most one place is then in use whenever it is high.
  logic [2:0] held_next;

  assign held_next = 3'(head_valid_q) + 3'(spare_valid_q) + 3'(ready_q) - 3'(leaving);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= walk_done && held_next <= 3'd1;
    end
  end

  spare_behind_head: assert property (@(posedge clk) disable iff (!reset_n) !spare_valid_q || head_valid_q);
  ready_with_room: assert property (@(posedge clk) disable iff (!reset_n) !ready_q || !spare_valid_q);
  ready_after_walk: assert property (@(posedge clk) disable iff (!reset_n) !ready_q || walk_done_q);

endmodule
