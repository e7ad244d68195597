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

  localparam int COUNT_BITS = index_bits(DEPTH + 1);

  // one-hot pointers, so that the head is a plain and-or of the entries
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // storage, one clock gate per entry
  // entries hold payload behind the count, so they carry no reset. The gate still opens
  // during reset to keep every gated register of the spine on one rule.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write;
    logic entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign write = push && write_select_q[index];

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

  assign nonempty = count_q != '0;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {WIDTH{read_select_q[index]}});
    end
  end

  // the sender holds a credit for every push
  no_overflow: assert property (@(posedge clk) disable iff (!reset_n) !(push && !pop && count_q == COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!reset_n) !(pop && !nonempty));

endmodule
