module dir_spine_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic nonempty,
  output logic [WIDTH-1:0] head
);

  function automatic int index_bits(input int values);
    int bits;
    bits = 1;
    while ((1 << bits) < values) begin
      bits++;
    end
    return bits;
  endfunction

  // the oldest entry sits in a register of its own, and the others in a body behind it
  localparam int BODY = DEPTH - 1;
  localparam int COUNT_BITS = index_bits(BODY + 1);

  logic head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic body_nonempty;
  logic [WIDTH-1:0] body_head;
  logic push_head;
  logic refill;
  logic push_body;

  assign push_head = push && (!head_valid_q || (pop && !body_nonempty));
  assign refill = pop && body_nonempty;
  assign push_body = push && !push_head;

  // head
  // a push into an empty queue lands in the head at once, so the queue adds no edge
  logic head_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= push_head || refill || (head_valid_q && !pop);
    end
  end

  dir_clock_gate u_head_gate (
    .clk(clk),
    .enable(push_head || refill || !reset_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= refill ? body_head : push_data;
  end

  assign nonempty = head_valid_q;
  assign head = head_q;

  // body, one-hot pointers so that its head is a plain and-or of the entries
  logic [BODY-1:0] write_select_q;
  logic [BODY-1:0] read_select_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [WIDTH-1:0] entry [BODY];

  if (BODY > 1) begin : g_rotate
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_select_q <= BODY'(1);
        read_select_q <= BODY'(1);
      end else begin
        if (push_body) begin
          write_select_q <= {write_select_q[BODY-2:0], write_select_q[BODY-1]};
        end
        if (refill) begin
          read_select_q <= {read_select_q[BODY-2:0], read_select_q[BODY-1]};
        end
      end
    end
  end else begin : g_single
    assign write_select_q = 1'b1;
    assign read_select_q = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
    end else if (push_body && !refill) begin
      count_q <= count_q + 1'b1;
    end else if (refill && !push_body) begin
      count_q <= count_q - 1'b1;
    end
  end

  assign body_nonempty = count_q != '0;

  // storage, one clock gate per entry
  // entries hold payload behind the count, so they carry no reset. The gate still opens
  // during reset to keep every gated register of the spine on one rule.
  for (genvar index = 0; index < BODY; index++) begin : g_entry
    logic write;
    logic entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign write = push_body && write_select_q[index];

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(write || !reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[index] = entry_q;
  end

  always_comb begin
    body_head = '0;
    for (int index = 0; index < BODY; index++) begin
      body_head = body_head | (entry[index] & {WIDTH{read_select_q[index]}});
    end
  end

  // the sender holds a credit for every push
  no_overflow: assert property (@(posedge clk) disable iff (!reset_n) !(push_body && !refill && count_q == COUNT_BITS'(BODY)));
  no_underflow: assert property (@(posedge clk) disable iff (!reset_n) !(pop && !head_valid_q));

endmodule
