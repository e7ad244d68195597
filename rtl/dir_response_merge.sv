module dir_response_merge import dir_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [7:0] slice_valid,
  input  logic [7:0][49:0] slice_data,
  output logic [7:0] slice_credit,
  output logic rsp_valid,
  output logic [95:0] rsp_data,
  input  logic rsp_ready
);

  // slice queues, each with its head in a register
  logic [7:0] nonempty;
  logic [7:0] pop;
  logic [7:0][49:0] head;

  for (genvar slice = 0; slice < 8; slice++) begin : g_queue
    dir_spine_queue #(
      .DEPTH(RSP_CREDITS),
      .WIDTH(50)
    ) u_queue (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push(slice_valid[slice]),
      .push_data(slice_data[slice]),
      .pop(pop[slice]),
      .nonempty(nonempty[slice]),
      .head(head[slice])
    );
  end

  // round robin over the queue heads
  // rsp_ready does not reach the arbiter: a head leaves whenever the skid register is empty
  logic any;
  logic pass;
  logic skid_valid_q;
  logic [7:0] grant;
  logic [2:0] grant_index;

  assign pass = any && !skid_valid_q;

  dir_round_robin u_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(nonempty),
    .advance(pass),
    .any(any),
    .grant(grant),
    .grant_index(grant_index)
  );

  logic [49:0] selected_bits;
  slice_response_t selected;

  always_comb begin
    selected_bits = '0;
    for (int slice = 0; slice < 8; slice++) begin
      selected_bits = selected_bits | (head[slice] & {50{grant[slice]}});
    end
  end

  assign selected = slice_response_t'(selected_bits);
  assign pop = grant & {8{pass}};

  // prior mask
  // the response carries no sharer count, so every pointer of a valid line counts. The slice
  // fills the unused pointers of a pointer-format entry with copies of a listed agent.
  logic line_valid;
  logic [63:0] prior_mask;
  logic [6:0] unused_agents;
  logic [88:0] passed_data;

  assign line_valid = selected.state != STATE_INVALID;

  dir_multicast u_multicast (
    .format(selected.format && line_valid),
    .count(line_valid ? 5'd4 : 5'd0),
    .sharers(selected.sharers),
    .mask(prior_mask),
    .agents(unused_agents)
  );

  assign passed_data = {prior_mask, selected.state, selected.status, selected.opcode, selected.tag};

  // output and skid registers
  // rsp_ready only decides whether the output register is reloaded. A response that passes
  // in a cycle in which the output holds waits in the skid register, which takes priority.
  logic output_valid_q;
  logic [88:0] output_data_q;
  logic [2:0] output_slice_q;
  logic [88:0] skid_data_q;
  logic [2:0] skid_slice_q;
  logic take;
  logic output_free;
  logic output_load;
  logic skid_load;
  logic output_clk;
  logic skid_clk;

  assign take = rsp_valid && rsp_ready;
  assign output_free = !output_valid_q || take;
  assign output_load = output_free && (skid_valid_q || pass);
  assign skid_load = pass && !output_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid_q <= 1'b0;
    end else if (output_free) begin
      output_valid_q <= skid_valid_q || pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid_q <= 1'b0;
    end else if (output_free) begin
      skid_valid_q <= 1'b0;
    end else if (pass) begin
      skid_valid_q <= 1'b1;
    end
  end

  dir_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= skid_valid_q ? skid_data_q : passed_data;
    output_slice_q <= skid_valid_q ? skid_slice_q : grant_index;
  end

  dir_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= passed_data;
    skid_slice_q <= grant_index;
  end

  // the core reset lowers the valid one edge ahead of the register's own clear
  assign rsp_valid = output_valid_q && reset_n;
  assign rsp_data = {7'd0, output_data_q};

  // credit back to the slice whose response left
  logic [7:0] credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 8'd0;
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        credit_q[slice] <= take && output_slice_q == 3'(slice);
      end
    end
  end

  assign slice_credit = credit_q;

  // the skid register is only ever full behind a full output register
  skid_behind_output: assert property (@(posedge clk) disable iff (!reset_n) !skid_valid_q || output_valid_q);

endmodule
