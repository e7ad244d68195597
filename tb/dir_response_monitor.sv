module dir_response_monitor
  import dir_bench_pkg::*;
  import dir_scoreboard_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic rsp_valid,
  input logic [95:0] rsp_data,
  output logic rsp_ready
);

  // ready pattern: held low, or low stretches of random length
  bit hold_low;
  int low_percent;
  int stretch_max;
  int stretch_left;
  bit stretch_low;

  bit presenting;
  longint valid_edge;
  bit [95:0] presented;
  longint accepted;
  longint window_start;
  longint window_end;
  longint window_count;
  answer_t last;

  initial begin
    rsp_ready = 1;
    hold_low = 0;
    low_percent = 0;
    stretch_max = 0;
    stretch_left = 0;
    stretch_low = 0;
    presenting = 0;
    accepted = 0;
    window_start = -1;
    window_end = -1;
  end

  function void open_window(longint start, longint length);
    window_start = start;
    window_end = start + length;
    window_count = 0;
  endfunction

  always @(posedge clk) begin
    bit next_ready;

    if (transfer_void(rst_n)) begin
      presenting = 0;
    end else if (rsp_valid) begin
      if (!presenting) begin
        presenting = 1;
        valid_edge = longint'(cycle);
        presented = rsp_data;
      end else if (presented != rsp_data) begin
        fail($sformatf("response data changed while waiting for rsp_ready: %024h then %024h", presented, rsp_data));
      end
      if (rsp_ready) begin
        last = board.response_accepted(response_t'(rsp_data), valid_edge, longint'(cycle));
        presenting = 0;
        accepted++;
        if (longint'(cycle) >= window_start && longint'(cycle) < window_end) begin
          window_count++;
        end
      end
    end else if (presenting) begin
      fail("rsp_valid fell before the response was accepted");
    end

    if (stretch_max > 0) begin
      if (stretch_left == 0) begin
        stretch_low = !stretch_low;
        stretch_left = random_range(1, stretch_max);
      end
      stretch_left--;
      next_ready = !stretch_low;
    end else begin
      next_ready = low_percent == 0 || random_range(0, 99) >= low_percent;
    end
    rsp_ready <= next_ready && !hold_low;
  end

endmodule
