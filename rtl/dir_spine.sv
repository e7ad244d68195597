module dir_spine import dir_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,
  input  logic [SPINE_CHAINS-1:0] scan_in,
  output logic [SPINE_CHAINS-1:0] scan_out,

  // ports of the block
  input  logic req_valid,
  input  logic [95:0] req_data,
  output logic req_ready,
  output logic rsp_valid,
  output logic [95:0] rsp_data,
  input  logic rsp_ready,
  output logic inv_valid,
  output logic [103:0] inv_data,
  input  logic inv_credit,
  input  logic ack_valid,
  input  logic [31:0] ack_data,
  output logic ack_ready,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // slices
  output logic [7:0] slice_rst_n,
  output logic [7:0] slice_req_valid,
  output logic [7:0][58:0] slice_req_data,
  input  logic [7:0] slice_req_credit,
  input  logic [7:0] slice_rsp_valid,
  input  logic [7:0][49:0] slice_rsp_data,
  output logic [7:0] slice_rsp_credit,
  input  logic [7:0] slice_inv_valid,
  input  logic [7:0][100:0] slice_inv_data,
  output logic [7:0] slice_inv_credit,
  output logic [7:0] slice_ack_valid,
  output logic [7:0][31:0] slice_ack_data,
  output logic [7:0] slice_cfg_valid,
  output logic [7:0][16:0] slice_cfg_data,
  input  logic [7:0] slice_init_done,
  input  logic [7:0] slice_inject_armed,
  input  logic [7:0] slice_err_corrected,
  input  logic [7:0] slice_err_uncorrectable,
  input  logic [7:0] slice_err_ack,
  input  logic [7:0][11:0] slice_err_log
);

  // scan chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // core reset
  // rst_n is synchronized once, at the south end, and carried north through one register at the
  // mid station and one at the north end. The south copy is delayed by two registers and the mid
  // copy by one, so that the whole spine enters and leaves reset at the same edge. Each copy is
  // kept, because synthesis would merge registers that equal those of the other stations.
  logic reset_sync_n;
  logic [1:0] reset_south_q;
  logic reset_chain_mid;
  logic reset_north_q;
  logic core_reset_n;
  logic north_reset_n;

  dir_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(rst_n),
    .q(reset_sync_n)
  );

  (* keep *)
  always_ff @(posedge clk) begin
    reset_south_q <= {reset_south_q[0], reset_sync_n};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_north_q <= reset_chain_mid;
  end

  assign core_reset_n = reset_south_q[1];
  assign north_reset_n = reset_north_q;

  // slice reset of rows 0 and 1; rows 2 and 3 take theirs at the same edge from the mid station
  logic slice_reset_near_q;
  logic slice_reset_far;

  (* keep *)
  always_ff @(posedge clk) begin
    slice_reset_near_q <= core_reset_n;
  end

  assign slice_rst_n = {{4{slice_reset_far}}, {4{slice_reset_near_q}}};

  // configuration broadcast
  logic apb_config_valid;
  logic [16:0] apb_config_data;
  logic config_valid_q;
  logic [16:0] config_data_q;
  logic config_clk;
  logic config_valid_far;
  logic [16:0] config_data_far;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      config_valid_q <= 1'b0;
    end else begin
      config_valid_q <= apb_config_valid;
    end
  end

  dir_clock_gate u_config_gate (
    .clk(clk),
    .enable(apb_config_valid || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_data_q <= apb_config_data;
  end

  assign slice_cfg_valid = {{4{config_valid_far}}, {4{config_valid_q}}};
  assign slice_cfg_data = {{4{config_data_far}}, {4{config_data_q}}};

  // slices leave reset after the spine and can still send for a few cycles from before it,
  // so their pulses are taken only once the walk has ended, here as at the mid station.
  logic walk_done_mid;
  logic walk_done_south;
  logic walk_done_north;
  logic [3:0] request_credit_near;
  logic [3:0] response_valid_near;
  logic [3:0] invalidation_valid_near;

  assign request_credit_near = slice_req_credit[3:0] & {4{walk_done_south}};
  assign response_valid_near = slice_rsp_valid[3:0] & {4{walk_done_south}};
  assign invalidation_valid_near = slice_inv_valid[7:4] & {4{walk_done_north}};

  // request fan-out, south end
  logic [7:0] request_valid;
  logic [58:0] request_data;
  logic request_head;
  logic [3:0] request_open_far;
  logic [3:0] request_valid_far;
  logic [58:0] request_data_far;
  logic [3:0] request_credit_far;

  dir_request_fanout u_request (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .walk_done(walk_done_mid),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .slice_credit({request_credit_far, request_credit_near}),
    .slice_valid(request_valid),
    .slice_data(request_data),
    .head_valid(request_head),
    .far_open(request_open_far),
    .walk_done_south(walk_done_south)
  );

  assign slice_req_valid = {request_valid_far, request_valid[3:0]};
  assign slice_req_data = {{4{request_data_far}}, {4{request_data}}};

  // The mid station sends a far slice exactly what this end counted against its credits. The first
  // edge after a reset is left out, since a request sent at the reset edge is cleared at the station.
  // An immediate assertion on registered copies, since Icarus parses no concurrent one with $past.
  logic past_reset_n_q;
  logic [3:0] past_valid_far_q;
  logic [58:0] past_data_q;

  always_ff @(posedge clk) begin
    past_reset_n_q <= core_reset_n;
    past_valid_far_q <= request_valid[7:4];
    past_data_q <= request_data;
    if (core_reset_n && past_reset_n_q) begin
      far_request_as_sent: assert (request_valid_far == past_valid_far_q
        && (request_valid_far == 4'd0 || request_data_far == past_data_q));
    end
  end

  // response data
  // status bit 2 is always zero, and a slice drives it from a tie cell, so it is not stored in
  // the spine either.
  logic [7:0][49:0] response_data;

  for (genvar slice = 0; slice < 8; slice++) begin : g_response_data
    slice_response_t response;

    always_comb begin
      response = slice_response_t'(slice_rsp_data[slice]);
      response.status[2] = 1'b0;
    end

    assign response_data[slice] = response;
  end

  // response merge, south end
  logic [3:0] response_valid_far;
  logic [3:0][49:0] response_data_far;
  logic [7:0] response_credit;
  logic [3:0] response_credit_far;

  dir_response_merge u_response (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .slice_valid({response_valid_far, response_valid_near}),
    .slice_data({response_data_far, response_data[3:0]}),
    .slice_credit(response_credit),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready)
  );

  assign slice_rsp_credit = {response_credit_far, response_credit[3:0]};

  // invalidation data
  // entry numbers stop below RECALL_ENTRIES, and a slice drives the bits above from tie cells,
  // so those bits are not stored in the spine and stay zero on inv_data.
  localparam int ENTRY_USED = $clog2(RECALL_ENTRIES);
  localparam logic [100:0] ENTRY_KEEP = ~(101'((1 << RECALL_INDEX_BITS) - 1) & ~101'((1 << ENTRY_USED) - 1));

  logic [7:0][100:0] invalidation_data;

  for (genvar slice = 0; slice < 8; slice++) begin : g_invalidation_data
    assign invalidation_data[slice] = slice_inv_data[slice] & ENTRY_KEEP;
  end

  // invalidation arbiter, north end
  logic [3:0] invalidation_valid_far;
  logic [3:0][100:0] invalidation_data_far;
  logic [7:0] invalidation_credit;
  logic [3:0] invalidation_credit_far;
  logic credit_error;

  dir_invalidation_arbiter u_invalidation (
    .clk(clk),
    .reset_n(north_reset_n),
    .scan_en(scan_en),
    .slice_valid({invalidation_valid_near, invalidation_valid_far}),
    .slice_data({invalidation_data[7:4], invalidation_data_far}),
    .slice_credit(invalidation_credit),
    .inv_valid(inv_valid),
    .inv_data(inv_data),
    .inv_credit(inv_credit),
    .credit_error(credit_error)
  );

  assign slice_inv_credit = {invalidation_credit[7:4], invalidation_credit_far};

  // acknowledgment fan-in, north end
  logic [7:0] ack_valid_bus;
  logic [31:0] ack_data_bus;
  logic [3:0] ack_valid_far;
  logic [31:0] ack_data_far;

  dir_ack_fanin u_ack (
    .clk(clk),
    .reset_n(north_reset_n),
    .scan_en(scan_en),
    .walk_done(walk_done_mid),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_ready(ack_ready),
    .slice_valid(ack_valid_bus),
    .slice_data(ack_data_bus),
    .walk_done_north(walk_done_north)
  );

  assign slice_ack_valid = {ack_valid_bus[7:4], ack_valid_far};
  assign slice_ack_data = {{4{ack_data_bus}}, {4{ack_data_far}}};

  // mid station, between rows 1 and 2
  logic [7:0] inject_armed_mid;
  logic [7:0] corrected_mid;
  logic [7:0] uncorrectable_mid;
  logic [7:0] ack_error_mid;
  logic [7:0][11:0] error_log_mid;
  logic credit_error_mid;

  dir_mid_station u_mid (
    .clk(clk),
    .scan_en(scan_en),
    .reset_chain_in(reset_sync_n),
    .reset_chain_out(reset_chain_mid),
    .request_head_in(request_head),
    .request_open_in(request_open_far),
    .request_data_in(request_data),
    .request_valid_out(request_valid_far),
    .request_data_out(request_data_far),
    .response_credit_in(response_credit[7:4]),
    .response_credit_out(response_credit_far),
    .response_valid_in(slice_rsp_valid[7:4]),
    .response_data_in(response_data[7:4]),
    .response_valid_out(response_valid_far),
    .response_data_out(response_data_far),
    .request_credit_in(slice_req_credit[7:4]),
    .request_credit_out(request_credit_far),
    .ack_valid_in(ack_valid_bus[3:0]),
    .ack_data_in(ack_data_bus),
    .ack_valid_out(ack_valid_far),
    .ack_data_out(ack_data_far),
    .invalidation_credit_in(invalidation_credit[3:0]),
    .invalidation_credit_out(invalidation_credit_far),
    .invalidation_valid_in(slice_inv_valid[3:0]),
    .invalidation_data_in(invalidation_data[3:0]),
    .invalidation_valid_out(invalidation_valid_far),
    .invalidation_data_out(invalidation_data_far),
    .config_valid_in(config_valid_q),
    .config_data_in(config_data_q),
    .config_valid_out(config_valid_far),
    .config_data_out(config_data_far),
    .slice_reset_n_out(slice_reset_far),
    .init_done(slice_init_done),
    .inject_armed_in(slice_inject_armed),
    .corrected_in(slice_err_corrected),
    .uncorrectable_in(slice_err_uncorrectable),
    .ack_error_in(slice_err_ack),
    .error_log_in(slice_err_log),
    .credit_error_in(credit_error),
    .walk_done(walk_done_mid),
    .inject_armed_out(inject_armed_mid),
    .corrected_out(corrected_mid),
    .uncorrectable_out(uncorrectable_mid),
    .ack_error_out(ack_error_mid),
    .error_log_out(error_log_mid),
    .credit_error_out(credit_error_mid)
  );

  // error counters and apb, south-west corner
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] ecc_log;
  logic [31:0] ack_errors;
  logic [31:0] credit_errors;
  logic inject_armed;

  dir_error_counters u_errors (
    .clk(clk),
    .reset_n(core_reset_n),
    .corrected(corrected_mid),
    .uncorrectable(uncorrectable_mid),
    .ack_error(ack_error_mid),
    .error_log(error_log_mid),
    .credit_error(credit_error_mid),
    .inject_armed_slice(inject_armed_mid),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_log(ecc_log),
    .ack_errors(ack_errors),
    .credit_errors(credit_errors),
    .inject_armed(inject_armed)
  );

  dir_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .core_rst_n(core_reset_n),
    .walk_done(walk_done_south),
    .cfg_valid(apb_config_valid),
    .cfg_data(apb_config_data),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_log(ecc_log),
    .ack_errors(ack_errors),
    .credit_errors(credit_errors),
    .inject_armed(inject_armed)
  );

endmodule
