module dir_agent_model
  import dir_bench_pkg::*;
  import dir_scoreboard_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic inv_valid,
  input logic [103:0] inv_data,
  output logic inv_credit,
  output logic ack_valid,
  output logic [31:0] ack_data,
  input logic ack_ready
);

  typedef struct {
    bit [31:0] addr;
    longint due;
    bit surplus;
  } ack_t;

  // settings
  int credit_delay;
  int credit_delay_max;
  longint last_credit_due;
  bit credit_hold;
  int ack_delay_min;
  int ack_delay_max;
  int slice_ack_delay [SLICES];
  bit ack_hold;

  int credits;
  int max_outstanding;
  longint credit_due [$];
  int surplus_credits;
  ack_t acks [$];
  ack_t current;
  bit was_in_reset;
  longint received;
  longint acknowledged;
  longint window_start;
  longint window_end;
  longint window_count;
  invalidation_t last_inv;
  bit [31:0] seen_lines [$];
  longint last_inv_edge;
  longint last_ack_edge;

  initial begin
    inv_credit = 0;
    ack_valid = 0;
    ack_data = '0;
    credit_delay = 1;
    credit_delay_max = 1;
    last_credit_due = 0;
    credit_hold = 0;
    ack_delay_min = 20;
    ack_delay_max = 20;
    for (int s = 0; s < SLICES; s++) begin
      slice_ack_delay[s] = 0;
    end
    ack_hold = 0;
    credits = LINK_CREDITS;
    max_outstanding = 0;
    surplus_credits = 0;
    was_in_reset = 0;
    received = 0;
    acknowledged = 0;
    window_start = -1;
    window_end = -1;
    last_inv_edge = -1;
    last_ack_edge = -1;
  end

  function void open_window(longint start, longint length);
    window_start = start;
    window_end = start + length;
    window_count = 0;
  endfunction

  function void add_ack(bit [31:0] addr, longint due, bit surplus);
    ack_t ack;
    int position;
    ack.addr = addr;
    ack.due = due;
    ack.surplus = surplus;
    position = acks.size();
    while (position > 0 && acks[position - 1].due > due) begin
      position--;
    end
    acks.insert(position, ack);
  endfunction

  // an acknowledgment that no invalidation asked for
  function void send_surplus_ack(bit [31:0] addr);
    add_ack(addr, 0, 1);
  endfunction

  // a duplicate that follows the last queued acknowledgment
  function void send_duplicate_ack(bit [31:0] addr);
    longint due;
    due = acks.size() > 0 ? acks[acks.size() - 1].due : 0;
    add_ack(addr, due, 1);
  endfunction

  function void send_surplus_credit();
    surplus_credits++;
  endfunction

  function bit idle();
    return acks.size() == 0 && credit_due.size() == 0 && credits == LINK_CREDITS && !ack_valid && !inv_credit;
  endfunction

  function int pending_acks();
    return acks.size();
  endfunction

  always @(posedge clk) begin
    invalidation_t inv;
    int delay;
    int held;
    longint due;

    // the receiver and every acknowledgment source are reset with rst_n
    if (!rst_n) begin
      if (!was_in_reset) begin
        acks.delete();
        ack_valid <= 0;
        credit_due.delete();
        surplus_credits = 0;
      end
      was_in_reset = 1;
      credits = LINK_CREDITS;
      inv_credit <= 0;

    end else begin
      was_in_reset = 0;
    end

    if (rst_n) begin
      held = credits;
      if (inv_valid && !transfer_void(rst_n)) begin
        inv = invalidation_t'(inv_data);
        if (credits == 0) begin
          fail($sformatf("invalidation of line %08h sent with no credit", inv.addr));
        end
        credits--;
        if (LINK_CREDITS - credits > max_outstanding) begin
          max_outstanding = LINK_CREDITS - credits;
        end
        received++;
        last_inv = inv;
        seen_lines.push_back(inv.addr);
        last_inv_edge = longint'(cycle);
        if (longint'(cycle) >= window_start && longint'(cycle) < window_end) begin
          window_count++;
        end
        board.invalidation(inv, longint'(cycle));
        due = longint'(cycle) + random_range(credit_delay, credit_delay_max > credit_delay ? credit_delay_max : credit_delay);
        if (due > last_credit_due) begin
          last_credit_due = due;
        end
        credit_due.push_back(last_credit_due);
        delay = random_range(ack_delay_min, ack_delay_max) + slice_ack_delay[inv.slice];
        for (int agent = 0; agent < AGENTS; agent++) begin
          if (inv.mask[agent]) begin
            add_ack(inv.addr, longint'(cycle) + delay, 0);
          end
        end
      end
      if (inv_credit) begin
        if (held == LINK_CREDITS) begin
          board.surplus_credit();
        end else begin
          credits++;
        end
      end
    end

    // acknowledgment port
    if (ack_valid && ack_ready && !transfer_void(rst_n)) begin
      board.acknowledgment(ack_data, current.surplus, longint'(cycle));
      acknowledged++;
      last_ack_edge = longint'(cycle);
    end
    if (!(ack_valid && !(ack_ready && !transfer_void(rst_n)))) begin
      if (acks.size() > 0 && (!ack_hold || acks[0].surplus) && acks[0].due <= longint'(cycle) + 1) begin
        current = acks.pop_front();
        ack_valid <= 1;
        ack_data <= current.addr;
      end else begin
        ack_valid <= 0;
      end
    end

    // credit port
    if (rst_n) begin
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= longint'(cycle) + 1) begin
        inv_credit <= 1;
        void'(credit_due.pop_front());
      end else if (surplus_credits > 0 && credit_due.size() == 0) begin
        inv_credit <= 1;
        surplus_credits--;
      end else begin
        inv_credit <= 0;
      end
    end
  end

endmodule
