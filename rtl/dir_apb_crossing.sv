module dir_apb_crossing (
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic start,
  input  logic [20:0] request,
  output logic idle,
  output logic done,
  output logic [31:0] reply,
  output logic core_ready,
  input  logic clk,
  input  logic core_rst_n,
  input  logic walk_done,
  output logic arrive,
  output logic [20:0] payload,
  input  logic [31:0] answer
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_REQUEST,
    PHASE_RELEASE
  } phase_t;

  phase_t phase_q;
  phase_t phase_next;
  logic request_q;
  logic acknowledge_q;
  logic ready_q;
  logic acknowledge_sync;
  logic ready_sync;
  logic request_sync;
  logic done_q;
  logic [31:0] reply_q;
  logic [20:0] payload_q;
  logic [31:0] answer_q;

  // core side status towards apb
  // ready follows walk_done only after it has been high for eight cycles, so
  // that a walk_done still high from before a short core reset (it returns
  // through the slices' registers) cannot open the crossing before the walk
  logic [2:0] settle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_q <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      if (!walk_done) begin
        settle_q <= 3'd0;
      end else if (settle_q != 3'd7) begin
        settle_q <= settle_q + 3'd1;
      end
      ready_q <= settle_q == 3'd7;
    end
  end

  // synchronizers
  dir_sync u_request_sync (
    .clk(clk),
    .clear_n(core_rst_n),
    .d(request_q),
    .q(request_sync)
  );

  dir_sync u_acknowledge_sync (
    .clk(pclk),
    .clear_n(apb_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_sync)
  );

  // the core's ready is not cleared by the apb reset, since a reset of the
  // apb side alone leaves the core ready and its first access must pass
  dir_sync u_ready_sync (
    .clk(pclk),
    .clear_n(1'b1),
    .d(ready_q),
    .q(ready_sync)
  );

  // apb side handshake
  assign idle = phase_q == PHASE_IDLE && !acknowledge_sync && ready_sync;

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_IDLE: begin
        if (start && idle) begin
          phase_next = PHASE_REQUEST;
        end
      end
      PHASE_REQUEST: begin
        if (acknowledge_sync) begin
          phase_next = PHASE_RELEASE;
        end
      end
      default: begin
        if (!acknowledge_sync) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      phase_q <= PHASE_IDLE;
      request_q <= 1'b0;
      done_q <= 1'b0;
      reply_q <= 32'd0;
    end else begin
      phase_q <= phase_next;
      request_q <= phase_next == PHASE_REQUEST;
      done_q <= phase_q == PHASE_REQUEST && phase_next == PHASE_RELEASE;
      if (phase_q == PHASE_REQUEST && phase_next == PHASE_RELEASE) begin
        reply_q <= answer_q;
      end
    end
  end

  // held request
  // the held words of both directions have no reset, so that a reset of their
  // own side in mid-transfer cannot change what the other side captures
  always_ff @(posedge pclk) begin
    if (start && idle) begin
      payload_q <= request;
    end
  end

  assign done = done_q;
  assign reply = reply_q;
  assign core_ready = ready_sync;

  // core side handshake
  // a request is taken only while the core is ready, so that a request still
  // seen high after a core reset is answered once, after the walk, and no
  // acknowledge rises during the walk
  assign arrive = request_sync && !acknowledge_q && ready_q;
  assign payload = payload_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (arrive) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      answer_q <= answer;
    end
  end

endmodule
