module dir_request_driver
  import dir_bench_pkg::*;
  import dir_scoreboard_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic req_ready,
  output logic req_valid,
  output logic [95:0] req_data
);

  typedef struct {
    request_t request;
    int gap;
  } item_t;

  item_t items [$];
  bit paused;
  bit dropping;
  longint accepted;
  longint first_accept_edge;
  longint last_accept_edge;
  longint window_start;
  longint window_end;
  longint window_count;
  request_t last_request;

  initial begin
    req_valid = 0;
    req_data = '0;
    paused = 0;
    dropping = 0;
    accepted = 0;
    first_accept_edge = -1;
    last_accept_edge = -1;
    window_start = -1;
    window_end = -1;
    window_count = 0;
  end

  function void push(request_t request, int gap);
    item_t item;
    item.request = request;
    item.gap = gap;
    items.push_back(item);
  endfunction

  // a requester reset with the block withdraws what it offered
  function void flush();
    items.delete();
    dropping = 1;
  endfunction

  function int queued();
    return items.size();
  endfunction

  // count acceptances in edges [start, end)
  function void open_window(longint start, longint length);
    window_start = start;
    window_end = start + length;
    window_count = 0;
  endfunction

  function void restart_count();
    accepted = 0;
    first_accept_edge = -1;
    last_accept_edge = -1;
  endfunction

  // a void transfer leaves the request offered until the test withdraws it
  always @(posedge clk) begin
    bit taken;
    bit holding;
    taken = req_valid && req_ready && !transfer_void(rst_n);
    holding = req_valid && !taken;

    if (taken) begin
      if (items.size() == 0 || pack(items[0].request) != req_data) begin
        fail("request driver lost its offered request");
      end
      board.request_accepted(items[0].request, longint'(cycle));
      last_request = items[0].request;
      void'(items.pop_front());
      accepted++;
      if (first_accept_edge < 0) begin
        first_accept_edge = longint'(cycle);
      end
      last_accept_edge = longint'(cycle);
      if (longint'(cycle) >= window_start && longint'(cycle) < window_end) begin
        window_count++;
      end
    end

    if (dropping) begin
      req_valid <= 0;
      dropping = 0;
    end else if (!holding) begin
      if (items.size() > 0 && !paused) begin
        if (items[0].gap > 0) begin
          items[0].gap--;
          req_valid <= 0;
        end else begin
          req_valid <= 1;
          req_data <= pack(items[0].request);
        end
      end else begin
        req_valid <= 0;
      end
    end
  end

  function automatic bit [95:0] pack(request_t request);
    return {request.reserved, request.addr, request.tag, request.agent, request.opcode};
  endfunction

endmodule
