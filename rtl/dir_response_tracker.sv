module dir_response_tracker
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [31:0] push_line,
  input  logic pop,
  input  logic [31:0] victim_line,
  output logic [RSP_CREDITS-1:0] victim_hold,
  output logic [RSP_CREDITS-1:0] popped
);

  // line addresses of the responses that have left the slice and are not
  // yet accepted at the top's response port, in the order they left. The
  // response credits bound them to RSP_CREDITS.
  localparam int INDEX_BITS = $clog2(RSP_CREDITS);

  logic [RSP_CREDITS-1:0] valid_q;
  logic [RSP_CREDITS-1:0][31:0] line_q;
  logic [INDEX_BITS-1:0] head_q;
  logic [INDEX_BITS-1:0] tail_q;

  for (genvar slot = 0; slot < RSP_CREDITS; slot++) begin : g_slot
    logic load;
    logic slot_clk;

    assign load = push && tail_q == INDEX_BITS'(slot);
    assign popped[slot] = pop && head_q == INDEX_BITS'(slot);

    // a victim waits for every response to its line still in flight,
    // including the one that leaves the slice in this cycle
    assign victim_hold[slot] = (valid_q[slot] && !popped[slot] && line_q[slot] == victim_line) || (load && push_line == victim_line);

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(load || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        line_q[slot] <= '0;
      end else begin
        line_q[slot] <= push_line;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[slot] <= 1'b0;
      end else if (load) begin
        valid_q[slot] <= 1'b1;
      end else if (popped[slot]) begin
        valid_q[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (pop) begin
        head_q <= head_q == INDEX_BITS'(RSP_CREDITS - 1) ? '0 : head_q + 1'b1;
      end
      if (push) begin
        tail_q <= tail_q == INDEX_BITS'(RSP_CREDITS - 1) ? '0 : tail_q + 1'b1;
      end
    end
  end

  // a credit always belongs to a response in flight, and no push finds the list full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pop) begin
        assert (valid_q[head_q]);
      end
      if (push) begin
        assert (!valid_q[tail_q] || (pop && head_q == tail_q));
      end
    end
  end

endmodule
