module dir_request_fanout import dir_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic port_enable,
  input  logic rst_n,
  input  logic scan_en,
  input  logic walk_done,
  input  logic req_valid,
  input  logic [95:0] req_data,
  output logic req_ready,
  input  logic [7:0] slice_credit,
  output logic [7:0] slice_valid,
  output logic [58:0] slice_data,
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

  // check and hash
  slice_request_t request;
  logic [31:0] addr;

  assign addr = req_data[57:26];
  assign request.noop = req_data[3:2] != 2'd0 || req_data[95:58] != 38'd0;
  assign request.opcode = req_data[3:0];
  assign request.agent = req_data[9:4];
  assign request.tag = req_data[25:10];
  assign request.addr = addr;

  // port register
  // req_ready comes from ready_q, which is loaded with what req_ready would be in the next
  // cycle, so that the credit state never reaches the port. The assertion below holds it to
  // that rule.
  logic accept;
  logic sent;
  logic ready_q;
  logic port_valid_q;
  logic [7:0] port_slice_q;
  slice_request_t port_request_q;
  logic port_clk;

  assign req_ready = ready_q && rst_n;
  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
    end else if (accept || sent) begin
      port_valid_q <= accept;
    end
  end

  dir_clock_gate u_port_gate (
    .clk(clk),
    .enable(accept || !reset_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  logic [7:0] request_slice;

  assign request_slice = 8'd1 << slice_of(addr);

  always_ff @(posedge port_clk) begin
    port_slice_q <= request_slice;
    port_request_q <= request;
  end

  // request credits, one input place of each slice per credit
  localparam int CREDIT_BITS = (REQ_CREDITS < 8) ? 3 : 4;

  logic [7:0][CREDIT_BITS-1:0] credit_q;
  logic [7:0] credit_open;

  for (genvar slice = 0; slice < 8; slice++) begin : g_credit
    assign credit_open[slice] = credit_q[slice] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_q[slice] <= CREDIT_BITS'(REQ_CREDITS);
      end else if (slice_credit[slice] && !slice_valid[slice]) begin
        credit_q[slice] <= credit_q[slice] + 1'b1;
      end else if (slice_valid[slice] && !slice_credit[slice]) begin
        credit_q[slice] <= credit_q[slice] - 1'b1;
      end
    end

    never_above_start: assert property (@(posedge clk) disable iff (!reset_n) credit_q[slice] <= CREDIT_BITS'(REQ_CREDITS));
  end

  // a request without a credit holds the port register and the link
  assign slice_valid = port_slice_q & credit_open & {8{port_valid_q}};
  assign sent = slice_valid != 8'd0;
  assign slice_data = port_request_q;

  // ready for the next cycle
  // A credit counter can be empty next only if it holds one now and spends it with none
  // returned. The raw reset and the core reset clear ready_q at once, as they clear req_ready.
  logic [7:0] open_next;
  logic [7:0] slice_next;
  logic valid_next;

  for (genvar slice = 0; slice < 8; slice++) begin : g_open
    assign open_next[slice] = credit_q[slice] > CREDIT_BITS'(1) || slice_credit[slice]
      || (credit_q[slice] == CREDIT_BITS'(1) && !slice_valid[slice]);
  end

  assign valid_next = accept || (port_valid_q && !sent);
  assign slice_next = accept ? request_slice : port_slice_q;

  always_ff @(posedge clk) begin
    if (!port_enable) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= walk_done && (!valid_next || (slice_next & open_next) != 8'd0);
    end
  end

  ready_as_registered: assert property (@(posedge clk) disable iff (!reset_n)
    ready_q == (walk_done_q && (!port_valid_q || sent)));

endmodule
