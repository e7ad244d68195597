module dir_response_merge import dir_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic port_enable,
  input  logic scan_en,
  input  logic [7:0] slice_valid,
  input  logic [7:0][49:0] slice_data,
  output logic [7:0] slice_credit,
  output logic rsp_valid,
  output logic [95:0] rsp_data,
  input  logic rsp_ready
);

  // slice queues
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
  logic any;
  logic load;
  logic [7:0] grant;
  logic [2:0] grant_index;

  dir_round_robin u_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(nonempty),
    .advance(load),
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
  assign pop = grant & {8{load && any}};

  // prior mask
  // the response carries no sharer count, so every pointer of a valid line counts. The slice
  // fills the unused pointers of a pointer-format entry with copies of a listed agent.
  logic line_valid;
  logic [63:0] prior_mask;
  logic [6:0] unused_agents;

  assign line_valid = selected.state != STATE_INVALID;

  dir_multicast u_multicast (
    .format(selected.format && line_valid),
    .count(line_valid ? 5'd4 : 5'd0),
    .sharers(selected.sharers),
    .mask(prior_mask),
    .agents(unused_agents)
  );

  // output register
  logic output_valid_q;
  logic [88:0] output_data_q;
  logic [2:0] output_slice_q;
  logic take;
  logic output_clk;

  assign rsp_valid = output_valid_q && port_enable;
  assign take = rsp_valid && rsp_ready;
  assign load = !output_valid_q || take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid_q <= 1'b0;
    end else if (load) begin
      output_valid_q <= any;
    end
  end

  dir_clock_gate u_output_gate (
    .clk(clk),
    .enable((load && any) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= {prior_mask, selected.state, selected.status, selected.opcode, selected.tag};
    output_slice_q <= grant_index;
  end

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

endmodule
