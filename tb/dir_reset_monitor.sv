module dir_reset_monitor
  import dir_bench_pkg::*;
  import dir_scoreboard_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic req_ready,
  input logic ack_ready,
  input logic rsp_valid,
  input logic rsp_ready,
  input logic [95:0] rsp_data,
  input logic inv_valid,
  input logic [103:0] inv_data
);

  localparam int WALK_SLACK = 16;

  bit in_reset;
  bit walking;
  longint walk_start;
  longint ready_edge;
  int resets;
  bit response_held;
  int withdrawn;
  realtime edge_time;
  int unregistered;
  string first_unregistered;
  logic [203:0] outputs;
  logic [203:0] outputs_seen;

  initial begin
    in_reset = 0;
    walking = 1;
    walk_start = -1;
    ready_edge = -1;
    resets = 0;
    response_held = 0;
    withdrawn = 0;
    edge_time = 0;
    unregistered = 0;
    first_unregistered = "";
    outputs_seen = '0;
  end

  // Every core port output is driven from a register, so it changes only at a rising edge of clk
  // and never follows rst_n or another input between edges. A change is recorded and reported at
  // the end of the run, so that the rest of the run still checks the block.
  assign outputs = {req_ready, ack_ready, rsp_valid, inv_valid, rsp_data, inv_data};

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(outputs) begin
    string response_data;
    string invalidation_data;
    if (cycle >= 4 && $realtime != edge_time && outputs !== outputs_seen) begin
      if (unregistered == 0) begin
        response_data = outputs_seen[199:104] === outputs[199:104] ? "kept" : "changed";
        invalidation_data = outputs_seen[103:0] === outputs[103:0] ? "kept" : "changed";
        first_unregistered = $sformatf("req_ready %b to %b, ack_ready %b to %b, rsp_valid %b to %b, inv_valid %b to %b, rsp_data %s, inv_data %s, %0.3f ns after edge %0d with rst_n %b",
                                       outputs_seen[203], outputs[203], outputs_seen[202], outputs[202], outputs_seen[201], outputs[201],
                                       outputs_seen[200], outputs[200], response_data, invalidation_data, ($realtime - edge_time) / 1ns, cycle, rst_n);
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

  // One core reset serves the whole spine, so its ends enter reset at the same edge. ack_ready is
  // high at every edge after the walk until the core reset takes effect, which makes it the north
  // end's witness, and a response held for rsp_ready is withdrawn only by the core reset, which
  // makes it the south end's.
  always @(posedge clk) begin
    if (cycle >= 4 && !ack_ready && (req_ready || rsp_valid || inv_valid)) begin
      fail($sformatf("ack_ready low with req_ready %0b rsp_valid %0b inv_valid %0b: the north end is in reset and the south end is not",
                     req_ready, rsp_valid, inv_valid));
    end
    if (cycle >= 4 && response_held && !rsp_valid) begin
      if (ack_ready) begin
        fail("a response held for rsp_ready was withdrawn while ack_ready is high: the south end is in reset and the north end is not");
      end
      withdrawn++;
    end
    response_held = rsp_valid && !rsp_ready;
  end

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

        // After a pulse of one to three cycles rst_n is high again before the core reset takes
        // effect, and the outputs run as before the reset until then, so the walk is judged only
        // from the first edge at which no transfer is void.
        if (!transfer_void(rst_n)) begin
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
        end
      end else if (!ack_ready) begin
        fail("ack_ready low out of reset after the walk");
      end
    end
  end

endmodule
