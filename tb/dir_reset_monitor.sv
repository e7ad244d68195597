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
  int unregistered;
  string first_unregistered;
  logic [3:0] outputs;
  logic [3:0] outputs_seen;

  initial begin
    in_reset = 0;
    walking = 1;
    walk_start = -1;
    ready_edge = -1;
    resets = 0;
    unregistered = 0;
    first_unregistered = "";
    outputs_seen = '0;
  end

  // Every port output is driven from a register, so it changes only at a rising edge of clk and
  // never follows rst_n or another input between edges. A change is recorded and reported at the
  // end of the run, so that the rest of the run still checks the block.
  assign outputs = {req_ready, ack_ready, rsp_valid, inv_valid};

  always @(outputs) begin
    if (cycle >= 4 && clk === 1'b0 && outputs !== outputs_seen) begin
      if (unregistered == 0) begin
        first_unregistered = $sformatf("req_ready %b to %b, ack_ready %b to %b, rsp_valid %b to %b, inv_valid %b to %b, after edge %0d with rst_n %b",
                                       outputs_seen[3], outputs[3], outputs_seen[2], outputs[2], outputs_seen[1], outputs[1],
                                       outputs_seen[0], outputs[0], cycle, rst_n);
      end
      unregistered++;
    end
    outputs_seen = outputs;
  end

  function void final_check();
    if (unregistered != 0) begin
      fail($sformatf("%0d port output changes between rising edges of clk, the first %s; every port output must come from a register",
                     unregistered, first_unregistered));
    end
  endfunction

  function bit ready();
    return !in_reset && !walking;
  endfunction

  // At the first edge with rst_n low the outputs may still be high, and a transfer there is void.
  // Registers take the first reset only at its first edges, so outputs are judged from edge 4 on.
  always @(posedge clk) begin
    if (cycle >= 4 && core_reset_in_effect() && (req_ready || ack_ready || rsp_valid || inv_valid)) begin
      fail($sformatf("core reset in effect (rst_n low at edge %0d or %0d): req_ready %0b ack_ready %0b rsp_valid %0b inv_valid %0b, all must be low",
                     cycle - RESET_EDGES, cycle - RESET_EDGES - 1, req_ready, ack_ready, rsp_valid, inv_valid));
    end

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
