module dir_reset_monitor
  import dir_bench_pkg::*;
  import dir_scoreboard_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic req_ready,
  input logic ack_ready,
  input logic rsp_valid,
  input logic inv_valid
);

  localparam int WALK_SLACK = 16;

  bit in_reset;
  bit walking;
  longint walk_start;
  longint ready_edge;
  int resets;

  initial begin
    in_reset = 0;
    walking = 1;
    walk_start = -1;
    ready_edge = -1;
    resets = 0;
  end

  function bit ready();
    return !in_reset && !walking;
  endfunction

  // registers take the first reset only at its first edges, so outputs are judged from edge 4 on
  always @(posedge clk) begin
    if (!rst_n && cycle < 4) begin
      walking = 1;
      walk_start = -1;
    end else if (!rst_n) begin
      if (!in_reset) begin
        board.core_reset();
        resets++;
      end
      in_reset = 1;
      walking = 1;
      walk_start = -1;
      if (req_ready || ack_ready || rsp_valid || inv_valid) begin
        fail($sformatf("with rst_n low: req_ready %0b ack_ready %0b rsp_valid %0b inv_valid %0b, all must be low",
                       req_ready, ack_ready, rsp_valid, inv_valid));
      end
    end else begin
      in_reset = 0;
      if (walking) begin
        if (walk_start < 0) begin
          walk_start = longint'(cycle);
        end
        if (rsp_valid || inv_valid) begin
          fail("response or invalidation during the SRAM walk");
        end
        if (req_ready || ack_ready) begin
          if (req_ready != ack_ready) begin
            fail($sformatf("req_ready %0b and ack_ready %0b did not rise together after the walk", req_ready, ack_ready));
          end
          if (longint'(cycle) - walk_start < WALK_CYCLES) begin
            fail($sformatf("ready rose %0d edges after rst_n, before a %0d-cycle walk could end", longint'(cycle) - walk_start, WALK_CYCLES));
          end
          walking = 0;
          ready_edge = longint'(cycle);
        end else if (longint'(cycle) - walk_start > WALK_CYCLES + WALK_SLACK) begin
          fail($sformatf("ready still low %0d edges after rst_n rose", longint'(cycle) - walk_start));
        end
      end else if (!ack_ready) begin
        fail("ack_ready low out of reset after the walk");
      end
    end
  end

endmodule
