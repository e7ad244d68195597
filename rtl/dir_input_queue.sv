module dir_input_queue
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req_valid,
  input  logic [58:0] req_data,
  input  logic take,
  output logic head_valid,
  output logic [58:0] head,
  output logic req_credit
);

  localparam int DEPTH = REQ_CREDITS - 1;

  // input register
  // it keeps its request while the queue is full. The spine has no credit
  // left then, so no new request can arrive in the same cycle.
  logic input_valid_q;
  logic [58:0] input_q;
  logic input_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_q <= '0;
    end else if (!input_hold) begin
      input_valid_q <= req_valid;
      input_q <= req_data;
    end
  end

  // queue behind the input register
  logic [DEPTH-1:0][58:0] slot_q;
  logic [2:0] read_q;
  logic [2:0] write_q;
  logic [2:0] count_q;
  logic queue_empty;
  logic queue_full;
  logic pop;
  logic push;

  assign queue_empty = count_q == 3'd0;
  assign queue_full = count_q == 3'(DEPTH);
  assign head_valid = !queue_empty || input_valid_q;
  assign head = queue_empty ? input_q : slot_q[read_q];
  assign pop = take && !queue_empty;
  assign push = input_valid_q && !(take && queue_empty) && (!queue_full || pop);
  assign input_hold = input_valid_q && !(take && queue_empty) && !push;

  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    logic slot_clk;
    logic load;

    assign load = push && write_q == 3'(index);

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(load || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [58:0] stored_q;

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        stored_q <= '0;
      end else begin
        stored_q <= input_q;
      end
    end

    assign slot_q[index] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      req_credit <= 1'b0;
    end else begin
      if (pop) begin
        read_q <= read_q == 3'(DEPTH - 1) ? 3'd0 : read_q + 3'd1;
      end
      if (push) begin
        write_q <= write_q == 3'(DEPTH - 1) ? 3'd0 : write_q + 3'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
      req_credit <= take;
    end
  end

  // the spine never sends more than REQ_CREDITS requests ahead
  always_ff @(posedge clk) begin
    if (rst_n && input_hold) begin
      assert (!req_valid);
    end
  end

endmodule
