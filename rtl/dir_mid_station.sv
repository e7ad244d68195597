module dir_mid_station import dir_pkg::*; (
  input  logic clk,
  input  logic scan_en,

  // core reset, from the south synchronizer and on to the north end
  input  logic reset_chain_in,
  output logic reset_chain_out,

  // requests and response credits up to slices 4 to 7
  input  logic request_head_in,
  input  logic [3:0] request_open_in,
  input  logic [58:0] request_data_in,
  output logic [3:0] request_valid_out,
  output logic [58:0] request_data_out,
  input  logic [3:0] response_credit_in,
  output logic [3:0] response_credit_out,

  // responses and request credits down from slices 4 to 7
  input  logic [3:0] response_valid_in,
  input  logic [3:0][49:0] response_data_in,
  output logic [3:0] response_valid_out,
  output logic [3:0][49:0] response_data_out,
  input  logic [3:0] request_credit_in,
  output logic [3:0] request_credit_out,

  // acknowledgments and invalidation credits down to slices 0 to 3
  input  logic [3:0] ack_valid_in,
  input  logic [31:0] ack_data_in,
  output logic [3:0] ack_valid_out,
  output logic [31:0] ack_data_out,
  input  logic [3:0] invalidation_credit_in,
  output logic [3:0] invalidation_credit_out,

  // invalidations up from slices 0 to 3
  input  logic [3:0] invalidation_valid_in,
  input  logic [3:0][100:0] invalidation_data_in,
  output logic [3:0] invalidation_valid_out,
  output logic [3:0][100:0] invalidation_data_out,

  // configuration and reset of rows 2 and 3
  input  logic config_valid_in,
  input  logic [16:0] config_data_in,
  output logic config_valid_out,
  output logic [16:0] config_data_out,
  output logic slice_reset_n_out,

  // status and error events of every slice
  input  logic [7:0] init_done,
  input  logic [7:0] inject_armed_in,
  input  logic [7:0] corrected_in,
  input  logic [7:0] uncorrectable_in,
  input  logic [7:0] ack_error_in,
  input  logic [7:0][11:0] error_log_in,
  input  logic credit_error_in,
  output logic walk_done,
  output logic [7:0] inject_armed_out,
  output logic [7:0] corrected_out,
  output logic [7:0] uncorrectable_out,
  output logic [7:0] ack_error_out,
  output logic [7:0][11:0] error_log_out,
  output logic credit_error_out
);

  // core reset
  // One register passes the south synchronizer's output on to the north end and a second one
  // resets this station, so that the station and both ends switch at the same edge. Each copy
  // is kept, because synthesis would merge registers that equal those of the other stations.
  logic reset_relay_q;
  logic reset_local_q;
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_relay_q <= reset_chain_in;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_local_q <= reset_relay_q;
  end

  assign reset_chain_out = reset_relay_q;
  assign reset_n = reset_local_q;

  // valids, credits and events
  // slices leave reset after the spine and can still send for a few cycles from before it,
  // so their pulses are taken only once the walk after the core reset has ended.
  logic walk_done_q;
  logic request_head_q;
  logic [3:0] request_open_q;
  logic [3:0] response_credit_q;
  logic [3:0] response_valid_q;
  logic [3:0] request_credit_q;
  logic [3:0] ack_valid_q;
  logic [3:0] invalidation_credit_q;
  logic [3:0] invalidation_valid_q;
  logic config_valid_q;
  logic [7:0] inject_armed_q;
  logic [7:0] corrected_q;
  logic [7:0] uncorrectable_q;
  logic [7:0] ack_error_q;
  logic credit_error_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_head_q <= 1'b0;
      request_open_q <= 4'd0;
      response_credit_q <= 4'd0;
      response_valid_q <= 4'd0;
      request_credit_q <= 4'd0;
      ack_valid_q <= 4'd0;
      invalidation_credit_q <= 4'd0;
      invalidation_valid_q <= 4'd0;
      config_valid_q <= 1'b0;
      inject_armed_q <= 8'd0;
      corrected_q <= 8'd0;
      uncorrectable_q <= 8'd0;
      ack_error_q <= 8'd0;
      credit_error_q <= 1'b0;
    end else begin
      request_head_q <= request_head_in;
      request_open_q <= request_open_in;
      response_credit_q <= response_credit_in;
      response_valid_q <= response_valid_in & {4{walk_done_q}};
      request_credit_q <= request_credit_in & {4{walk_done_q}};
      ack_valid_q <= ack_valid_in;
      invalidation_credit_q <= invalidation_credit_in;
      invalidation_valid_q <= invalidation_valid_in & {4{walk_done_q}};
      config_valid_q <= config_valid_in;
      inject_armed_q <= inject_armed_in;
      corrected_q <= corrected_in & {8{walk_done_q}};
      uncorrectable_q <= uncorrectable_in & {8{walk_done_q}};
      ack_error_q <= ack_error_in & {8{walk_done_q}};
      credit_error_q <= credit_error_in;
    end
  end

  assign response_credit_out = response_credit_q;
  assign response_valid_out = response_valid_q;
  assign request_credit_out = request_credit_q;
  assign ack_valid_out = ack_valid_q;
  assign invalidation_credit_out = invalidation_credit_q;
  assign invalidation_valid_out = invalidation_valid_q;
  assign config_valid_out = config_valid_q;
  assign inject_armed_out = inject_armed_q;
  assign corrected_out = corrected_q;
  assign uncorrectable_out = uncorrectable_q;
  assign ack_error_out = ack_error_q;
  assign credit_error_out = credit_error_q;

  // slice reset of rows 2 and 3, at the same edge as rows 0 and 1
  logic slice_reset_n_q;

  (* keep *)
  always_ff @(posedge clk) begin
    slice_reset_n_q <= reset_n;
  end

  assign slice_reset_n_out = slice_reset_n_q;

  // payload, gated by its valids
  // The request data follows the south head whenever the head is valid. Its valid and the far
  // credit states load at every edge above, or a request would stay valid toward its slice.
  logic request_clk;
  logic ack_clk;
  logic config_clk;
  slice_request_t request_data_q;
  logic [31:0] ack_data_q;
  logic [16:0] config_data_q;

  dir_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_head_in || !reset_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_data_q <= request_data_in;
  end

  dir_clock_gate u_ack_gate (
    .clk(clk),
    .enable(ack_valid_in != 4'd0 || !reset_n),
    .test_enable(scan_en),
    .gated_clk(ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_data_q <= ack_data_in;
  end

  dir_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_valid_in || !reset_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_data_q <= config_data_in;
  end

  // slice hash of the copy, as at the south end
  logic [2:0] request_slice;
  logic [3:0] request_far;

  assign request_slice = slice_of(request_data_q.addr);
  assign request_far = {3'd0, request_slice[2]} << request_slice[1:0];
  assign request_valid_out = request_far & request_open_q & {4{request_head_q}};
  assign request_data_out = request_data_q;

  // A far valid comes from the head and credit states of the edge before, with that edge's data.
  // The first edge after a reset is left out, since the south end may have been sending at the
  // edge that cleared this station.
  // An immediate assertion on registered copies, since Icarus parses no concurrent one with $past.
  logic past_reset_n_q;
  logic past_head_q;
  logic [3:0] past_open_q;
  logic [58:0] past_data_q;

  always_ff @(posedge clk) begin
    past_reset_n_q <= reset_n;
    past_head_q <= request_head_in;
    past_open_q <= request_open_in;
    past_data_q <= request_data_in;
    if (reset_n && past_reset_n_q) begin
      far_valid_from_head: assert (request_valid_out == (request_far & past_open_q & {4{past_head_q}})
        && (!past_head_q || request_data_q == past_data_q));
    end
  end

  assign ack_data_out = ack_data_q;
  assign config_data_out = config_data_q;

  for (genvar slice = 0; slice < 4; slice++) begin : g_bus
    logic response_clk;
    logic invalidation_clk;
    logic [49:0] response_data_q;
    logic [100:0] invalidation_data_q;

    dir_clock_gate u_response_gate (
      .clk(clk),
      .enable(response_valid_in[slice] || !reset_n),
      .test_enable(scan_en),
      .gated_clk(response_clk)
    );

    always_ff @(posedge response_clk) begin
      response_data_q <= response_data_in[slice];
    end

    dir_clock_gate u_invalidation_gate (
      .clk(clk),
      .enable(invalidation_valid_in[slice] || !reset_n),
      .test_enable(scan_en),
      .gated_clk(invalidation_clk)
    );

    always_ff @(posedge invalidation_clk) begin
      invalidation_data_q <= invalidation_data_in[slice];
    end

    assign response_data_out[slice] = response_data_q;
    assign invalidation_data_out[slice] = invalidation_data_q;
  end

  // error log, valid with its uncorrectable pulse
  logic [7:0][11:0] error_log_q;

  always_ff @(posedge clk) begin
    error_log_q <= error_log_in;
  end

  assign error_log_out = error_log_q;

  // walk done
  // a slice can still show the previous walk's init_done for a few cycles after its reset
  // begins, so a slice counts as done only after it has been seen busy since the core reset.
  logic [7:0] init_done_q;
  logic [7:0] busy_seen_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done_q <= 8'd0;
      busy_seen_q <= 8'd0;
      walk_done_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
      busy_seen_q <= busy_seen_q | ~init_done;
      walk_done_q <= (busy_seen_q & init_done_q) == 8'hff;
    end
  end

  assign walk_done = walk_done_q;

endmodule
