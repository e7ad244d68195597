module dir_sharer_update
  import dir_pkg::*;
(
  input  logic present,
  input  logic [56:0] prior,
  input  logic [3:0] opcode,
  input  logic [5:0] agent,
  input  logic [22:0] tag,
  output logic [56:0] next,
  output logic write
);

  entry_t old_entry;
  entry_t new_entry;
  logic [3:0][5:0] pointer;
  logic coarse;

  assign old_entry = entry_t'(prior);
  assign pointer = old_entry.sharers;
  assign coarse = old_entry.format == FORMAT_COARSE;

  // sharer lookup
  logic [3:0] listed;
  logic is_sharer;
  logic sole_owner;

  for (genvar slot = 0; slot < 4; slot++) begin : g_listed
    assign listed[slot] = old_entry.count > 5'(slot) && pointer[slot] == agent;
  end

  // coarse vector with the agent's group
  logic [15:0] vector;
  logic [15:0] joined;

  assign vector = old_entry.sharers[15:0];
  assign joined = vector | (16'd1 << agent[5:2]);

  assign is_sharer = coarse ? vector[agent[5:2]] : |listed;
  assign sole_owner = !coarse && old_entry.state == STATE_EXCLUSIVE && old_entry.count == 5'd1 && pointer[0] == agent;

  // pointer added in the first free slot
  logic [3:0][5:0] added;

  for (genvar slot = 0; slot < 4; slot++) begin : g_added
    assign added[slot] = old_entry.count > 5'(slot) ? pointer[slot] : old_entry.count == 5'(slot) ? agent : 6'd0;
  end

  // pointer removed, later slots moved down
  logic [4:0] remaining;
  logic [3:0][5:0] compacted;

  assign remaining = old_entry.count - 5'd1;

  for (genvar slot = 0; slot < 4; slot++) begin : g_compacted
    logic [5:0] above;
    if (slot < 3) begin : g_inner
      assign above = pointer[slot + 1];
    end else begin : g_top
      assign above = 6'd0;
    end
    assign compacted[slot] = remaining <= 5'(slot) ? 6'd0 : |listed[slot:0] ? above : pointer[slot];
  end

  // conversion of four pointers and the new agent to groups of four agents
  logic [4:0][3:0] member;
  logic [4:0] first;
  logic [15:0] groups;
  logic [4:0] distinct;

  for (genvar index = 0; index < 4; index++) begin : g_member
    assign member[index] = pointer[index][5:2];
  end
  assign member[4] = agent[5:2];

  for (genvar index = 0; index < 5; index++) begin : g_first
    logic [4:0] same;
    for (genvar earlier = 0; earlier < 5; earlier++) begin : g_same
      assign same[earlier] = earlier < index && member[earlier] == member[index];
    end
    assign first[index] = !(|same);
  end

  always_comb begin
    groups = 16'd0;
    for (int index = 0; index < 5; index++) begin
      groups[member[index]] = 1'b1;
    end
  end

  assign distinct = 5'(first[0]) + 5'(first[1]) + 5'(first[2]) + 5'(first[3]) + 5'(first[4]);

  // next entry
  always_comb begin
    new_entry = old_entry;
    write = 1'b0;
    if (!present) begin
      if (opcode == OP_READ_SHARED || opcode == OP_READ_OWN) begin
        write = 1'b1;
        new_entry = '0;
        new_entry.tag = tag;
        new_entry.state = opcode == OP_READ_OWN ? STATE_EXCLUSIVE : STATE_SHARED;
        new_entry.format = FORMAT_POINTER;
        new_entry.count = 5'd1;
        new_entry.sharers = {18'd0, agent};
      end
    end else begin
      case (opcode)
        OP_READ_SHARED: begin
          if (!is_sharer) begin
            write = 1'b1;
            new_entry.reserved = 2'd0;
            new_entry.state = STATE_SHARED;
            if (coarse) begin
              new_entry.count = old_entry.count + 5'd1;
              new_entry.sharers = {8'd0, joined};
            end else if (old_entry.count < 5'd4) begin
              new_entry.count = old_entry.count + 5'd1;
              new_entry.sharers = added;
            end else begin
              new_entry.format = FORMAT_COARSE;
              new_entry.count = distinct;
              new_entry.sharers = {8'd0, groups};
            end
          end
        end
        OP_READ_OWN: begin
          if (!sole_owner) begin
            write = 1'b1;
            new_entry.reserved = 2'd0;
            new_entry.state = STATE_EXCLUSIVE;
            new_entry.format = FORMAT_POINTER;
            new_entry.count = 5'd1;
            new_entry.sharers = {18'd0, agent};
          end
        end
        OP_DROP: begin
          if (!coarse && is_sharer) begin
            write = 1'b1;
            new_entry.reserved = 2'd0;
            new_entry.count = remaining;
            new_entry.sharers = compacted;
            if (remaining == 5'd0) begin
              new_entry = '0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign next = new_entry;

endmodule
