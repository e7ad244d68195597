module dir_apb
  import dir_pkg::*;
(
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic clk,
  input  logic core_rst_n,
  input  logic walk_done,
  output logic cfg_valid,
  output logic [16:0] cfg_data,
  input  logic [31:0] ecc_corrected,
  input  logic [31:0] ecc_uncorrectable,
  input  logic [31:0] ecc_log,
  input  logic [31:0] ack_errors,
  input  logic [31:0] credit_errors,
  input  logic inject_armed
);

  localparam logic [31:0] ID_VALUE = 32'h5344_4952;
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_INJECT = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_ECC_CORRECTED = 3'd3;
  localparam logic [2:0] INDEX_ECC_UNCORRECTABLE = 3'd4;
  localparam logic [2:0] INDEX_ECC_LOG = 3'd5;
  localparam logic [2:0] INDEX_ACK_ERRORS = 3'd6;

  // apb reset synchronizer
  logic apb_rst_n;

  dir_sync u_reset_sync (
    .clk(pclk),
    .clear_n(presetn),
    .d(1'b1),
    .q(apb_rst_n)
  );

  // access decode
  logic [2:0] index;
  logic mapped;
  logic core_ready;

  assign index = paddr[4:2];
  assign mapped = paddr[11:5] == 7'd0 && paddr[1:0] == 2'd0;

  // unused INJECT bits
  logic unused_pwdata;

  assign unused_pwdata = ^{pwdata[31:18], pwdata[3]};

  // access sequence
  // an access is taken in its setup phase so that local registers answer
  // without wait states; an access phase with no setup seen (the requester
  // kept its access across a reset of this side) is taken late
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_CROSSING,
    ACCESS_RESPOND
  } access_t;

  access_t access_q;
  logic access_write_q;
  logic [2:0] access_index_q;
  inject_t inject_q;
  logic [31:0] prdata_q;
  logic pready_q;
  logic pslverr_q;
  logic reload_q;
  logic ready_seen_q;
  logic config_in_flight_q;
  logic crossing_idle;
  logic crossing_start;
  logic crossing_done;
  logic [31:0] crossing_reply;
  logic [20:0] crossing_request;
  logic access_start;
  logic reload_start;

  assign access_start = access_q == ACCESS_WAIT && crossing_idle;
  assign reload_start = access_q != ACCESS_WAIT && reload_q && crossing_idle;
  assign crossing_start = access_start || reload_start;
  assign crossing_request = access_start ? {access_write_q, access_index_q, inject_q} : {1'b1, INDEX_INJECT, inject_q};

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      access_q <= ACCESS_IDLE;
      access_write_q <= 1'b0;
      access_index_q <= 3'd0;
      inject_q <= '0;
      prdata_q <= 32'd0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      case (access_q)
        ACCESS_IDLE: begin
          if (psel) begin
            access_q <= ACCESS_RESPOND;
            pready_q <= 1'b1;
            access_write_q <= pwrite;
            access_index_q <= index;
            if (!mapped) begin
              pslverr_q <= 1'b1;
            end else if (index == INDEX_ID) begin
              pslverr_q <= pwrite;
              prdata_q <= pwrite ? 32'd0 : ID_VALUE;
            end else if (index == INDEX_INJECT && !pwrite) begin
              prdata_q <= {14'd0, inject_q.flips, inject_q.second_bit, inject_q.first_bit, 1'b0, inject_q.slice};
            end else if (pwrite && index != INDEX_INJECT) begin
              pslverr_q <= 1'b1;
            end else if (!core_ready) begin
              pslverr_q <= 1'b1;
            end else begin
              access_q <= ACCESS_WAIT;
              pready_q <= 1'b0;
              if (pwrite) begin
                inject_q <= {pwdata[17:16], pwdata[15:10], pwdata[9:4], pwdata[2:0]};
              end
            end
          end
        end
        ACCESS_WAIT: begin
          if (crossing_idle) begin
            access_q <= ACCESS_CROSSING;
          end
        end
        ACCESS_CROSSING: begin
          if (crossing_done) begin
            access_q <= ACCESS_RESPOND;
            pready_q <= 1'b1;
            prdata_q <= access_write_q ? 32'd0 : crossing_reply;
          end
        end
        default: begin
          if (psel && penable) begin
            access_q <= ACCESS_IDLE;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
          end
        end
      endcase
    end
  end

  // reload of the core's copy of INJECT
  // it is due whenever the core becomes ready and at the end of an apb reset,
  // whose clear of ready_seen_q makes a core that stayed ready look new; a
  // configuration transfer that completes afterwards carries the same value,
  // so it serves as the reload
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready_seen_q <= 1'b0;
      reload_q <= 1'b0;
      config_in_flight_q <= 1'b0;
    end else begin
      ready_seen_q <= core_ready;
      if (crossing_start) begin
        config_in_flight_q <= crossing_request[20];
      end
      if (crossing_done && config_in_flight_q) begin
        reload_q <= 1'b0;
      end else if (core_ready && !ready_seen_q) begin
        reload_q <= 1'b1;
      end
    end
  end

  // no access completes while presetn is low
  assign pready = pready_q && presetn;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

  // clock-domain crossing
  logic arrive;
  logic [20:0] payload;
  logic [31:0] answer;

  dir_apb_crossing u_crossing (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .start(crossing_start),
    .request(crossing_request),
    .idle(crossing_idle),
    .done(crossing_done),
    .reply(crossing_reply),
    .core_ready(core_ready),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .walk_done(walk_done),
    .arrive(arrive),
    .payload(payload),
    .answer(answer)
  );

  // core registers
  logic [2:0] core_index;

  assign core_index = payload[19:17];

  always_comb begin
    case (core_index)
      INDEX_STATUS: answer = {30'd0, inject_armed, walk_done};
      INDEX_ECC_CORRECTED: answer = ecc_corrected;
      INDEX_ECC_UNCORRECTABLE: answer = ecc_uncorrectable;
      INDEX_ECC_LOG: answer = ecc_log;
      INDEX_ACK_ERRORS: answer = ack_errors;
      default: answer = credit_errors;
    endcase
  end

  // core copy of the injection setting
  logic cfg_valid_q;
  logic [16:0] cfg_data_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_data_q <= 17'd0;
    end else begin
      cfg_valid_q <= arrive && payload[20];
      if (arrive && payload[20]) begin
        cfg_data_q <= payload[16:0];
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_data = cfg_data_q;

endmodule
