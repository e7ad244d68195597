package dir_model_pkg;

  import dir_bench_pkg::*;

  // directory of one slice, applied in the order in which the slice answers
  class dir_slice_model;

    int slice;
    int pointer;

    bit valid [SETS][WAYS];
    bit [31:0] line [SETS][WAYS];
    bit [1:0] state [SETS][WAYS];
    bit coarse [SETS][WAYS];
    bit [5:0] agents [SETS][WAYS][4];
    int agent_count [SETS][WAYS];
    bit [15:0] vector [SETS][WAYS];

    // codeword flips stored by an armed injection (1 or 2 bits)
    int flips [SETS][WAYS];
    int armed_flips;

    function new(int slice_number);
      slice = slice_number;
      reset();
    endfunction

    function void reset();
      pointer = 0;
      armed_flips = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way] = 0;
          line[set][way] = '0;
          state[set][way] = INVALID;
          coarse[set][way] = 0;
          agent_count[set][way] = 0;
          vector[set][way] = '0;
          flips[set][way] = 0;
          for (int i = 0; i < 4; i++) begin
            agents[set][way][i] = '0;
          end
        end
      end
    endfunction

    function void arm(int count);
      armed_flips = count;
    endfunction

    function int sharer_count(int set, int way);
      int bits;
      if (!coarse[set][way]) begin
        return agent_count[set][way];
      end
      bits = 0;
      for (int i = 0; i < 16; i++) begin
        bits += int'(vector[set][way][i]);
      end
      return 4 * bits;
    endfunction

    function bit [63:0] agent_mask(int set, int way);
      bit [63:0] mask;
      mask = '0;
      if (!valid[set][way]) begin
        return mask;
      end
      if (coarse[set][way]) begin
        for (int i = 0; i < 16; i++) begin
          if (vector[set][way][i]) begin
            mask[4*i +: 4] = 4'hF;
          end
        end
      end else begin
        for (int i = 0; i < agent_count[set][way]; i++) begin
          mask[agents[set][way][i]] = 1;
        end
      end
      return mask;
    endfunction

    function void set_single(int set, int way, bit [5:0] agent, bit [1:0] new_state);
      coarse[set][way] = 0;
      agent_count[set][way] = 1;
      agents[set][way][0] = agent;
      vector[set][way] = '0;
      state[set][way] = new_state;
    endfunction

    // fewest sharers, ties from the rotating pointer upward
    function int choose_way(int set);
      int best;
      int best_count;
      int way;
      for (int w = 0; w < WAYS; w++) begin
        if (!valid[set][w]) begin
          return w;
        end
      end
      best = -1;
      best_count = 0;
      for (int step = 0; step < WAYS; step++) begin
        way = (pointer + step) % WAYS;
        if (best < 0 || sharer_count(set, way) < best_count) begin
          best = way;
          best_count = sharer_count(set, way);
        end
      end
      return best;
    endfunction

    function effect_t apply(request_t request);
      effect_t effect;
      int set;
      int hit;
      int way;
      bit [63:0] mask;
      bit [5:0] agent;

      effect = '{default: 0};
      effect.way = -1;
      if (is_noop(request)) begin
        effect.status[0] = 1;
        return effect;
      end

      // read of the set, with correction and dropping of flipped entries
      set = set_of(request.addr);
      for (int w = 0; w < WAYS; w++) begin
        if (flips[set][w] == 1) begin
          effect.corrected++;
          flips[set][w] = 0;
        end else if (flips[set][w] == 2) begin
          effect.uncorrectable++;
          effect.status[1] = 1;
          effect.log_set = set;
          effect.log_way = w;
          valid[set][w] = 0;
          state[set][w] = INVALID;
          flips[set][w] = 0;
        end
      end

      hit = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (valid[set][w] && line[set][w] == request.addr) begin
          hit = w;
        end
      end

      agent = request.agent;
      if (hit >= 0) begin
        effect.state = state[set][hit];
        effect.mask = agent_mask(set, hit);
      end
      mask = effect.mask;

      case (request.opcode)
        READ_SHARED: begin
          if (hit >= 0) begin
            if (!mask[agent]) begin
              way = hit;
              state[set][way] = SHARED;
              if (coarse[set][way]) begin
                vector[set][way][agent[5:2]] = 1;
              end else if (agent_count[set][way] < 4) begin
                agents[set][way][agent_count[set][way]] = agent;
                agent_count[set][way]++;
              end else begin
                coarse[set][way] = 1;
                vector[set][way] = '0;
                for (int i = 0; i < 4; i++) begin
                  vector[set][way][agents[set][way][i][5:2]] = 1;
                end
                vector[set][way][agent[5:2]] = 1;
                agent_count[set][way] = 0;
              end
              effect.wrote = 1;
              effect.way = way;
            end
          end else begin
            way = allocate(set, request.addr, effect);
            set_single(set, way, agent, SHARED);
            effect.wrote = 1;
            effect.way = way;
          end
        end
        READ_OWN: begin
          if (hit >= 0) begin
            way = hit;
            if (!(state[set][way] == EXCLUSIVE && !coarse[set][way] && agent_count[set][way] == 1 && agents[set][way][0] == agent)) begin
              set_single(set, way, agent, EXCLUSIVE);
              effect.wrote = 1;
              effect.way = way;
            end
          end else begin
            way = allocate(set, request.addr, effect);
            set_single(set, way, agent, EXCLUSIVE);
            effect.wrote = 1;
            effect.way = way;
          end
        end
        DROP: begin
          if (hit >= 0 && !coarse[set][hit] && mask[agent]) begin
            way = hit;
            for (int i = 0; i < 4; i++) begin
              if (i < agent_count[set][way] && agents[set][way][i] == agent) begin
                for (int j = i; j < 3; j++) begin
                  agents[set][way][j] = agents[set][way][j + 1];
                end
                agent_count[set][way]--;
                break;
              end
            end
            if (agent_count[set][way] == 0) begin
              valid[set][way] = 0;
              state[set][way] = INVALID;
            end
            effect.wrote = 1;
            effect.way = way;
          end
        end
        default: begin
        end
      endcase

      if (effect.wrote && armed_flips != 0) begin
        flips[set][effect.way] = armed_flips;
        armed_flips = 0;
      end
      return effect;
    endfunction

    function int allocate(int set, bit [31:0] addr, inout effect_t effect);
      int way;
      way = choose_way(set);
      if (valid[set][way]) begin
        effect.evicted = 1;
        effect.victim = line[set][way];
        effect.victim_mask = agent_mask(set, way);
        pointer = (pointer + 1) % WAYS;
      end
      valid[set][way] = 1;
      line[set][way] = addr;
      flips[set][way] = 0;
      return way;
    endfunction

    // lines held in one set, for directed tests
    function int present(bit [31:0] addr);
      int set;
      set = set_of(addr);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[set][w] && line[set][w] == addr) begin
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
