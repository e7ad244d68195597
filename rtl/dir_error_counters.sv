module dir_error_counters (
  input  logic clk,
  input  logic reset_n,
  input  logic [7:0] corrected,
  input  logic [7:0] uncorrectable,
  input  logic [7:0] ack_error,
  input  logic [7:0][11:0] error_log,
  input  logic credit_error,
  input  logic [7:0] inject_armed_slice,
  output logic [31:0] ecc_corrected,
  output logic [31:0] ecc_uncorrectable,
  output logic [31:0] ecc_log,
  output logic [31:0] ack_errors,
  output logic [31:0] credit_errors,
  output logic inject_armed
);

  function automatic logic [3:0] ones(input logic [7:0] pulses);
    logic [3:0] total;
    total = 4'd0;
    for (int slice = 0; slice < 8; slice++) begin
      total = total + 4'(pulses[slice]);
    end
    return total;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  // events of one cycle
  logic [3:0] corrected_count_q;
  logic [3:0] uncorrectable_count_q;
  logic [3:0] ack_error_count_q;
  logic credit_error_q;
  logic log_valid_q;
  logic [14:0] log_entry_q;
  logic inject_armed_q;
  logic [2:0] log_slice;

  // lowest-numbered slice wins
  always_comb begin
    log_slice = 3'd0;
    for (int slice = 7; slice >= 0; slice--) begin
      if (uncorrectable[slice]) begin
        log_slice = 3'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_count_q <= 4'd0;
      uncorrectable_count_q <= 4'd0;
      ack_error_count_q <= 4'd0;
      credit_error_q <= 1'b0;
      log_valid_q <= 1'b0;
      inject_armed_q <= 1'b0;
    end else begin
      corrected_count_q <= ones(corrected);
      uncorrectable_count_q <= ones(uncorrectable);
      ack_error_count_q <= ones(ack_error);
      credit_error_q <= credit_error;
      log_valid_q <= uncorrectable != 8'd0;
      inject_armed_q <= inject_armed_slice != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    log_entry_q <= {log_slice, error_log[log_slice]};
  end

  // counters
  logic [31:0] corrected_q;
  logic [31:0] uncorrectable_q;
  logic [31:0] ack_errors_q;
  logic [31:0] credit_errors_q;
  logic log_seen_q;
  logic [14:0] log_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_q <= 32'd0;
      uncorrectable_q <= 32'd0;
      ack_errors_q <= 32'd0;
      credit_errors_q <= 32'd0;
      log_seen_q <= 1'b0;
      log_q <= 15'd0;
    end else begin
      corrected_q <= saturating_add(corrected_q, corrected_count_q);
      uncorrectable_q <= saturating_add(uncorrectable_q, uncorrectable_count_q);
      ack_errors_q <= saturating_add(ack_errors_q, ack_error_count_q);
      credit_errors_q <= saturating_add(credit_errors_q, {3'd0, credit_error_q});
      if (log_valid_q) begin
        log_seen_q <= 1'b1;
        log_q <= log_entry_q;
      end
    end
  end

  assign ecc_corrected = corrected_q;
  assign ecc_uncorrectable = uncorrectable_q;
  assign ecc_log = {log_seen_q, 16'd0, log_q};
  assign ack_errors = ack_errors_q;
  assign credit_errors = credit_errors_q;
  assign inject_armed = inject_armed_q;

endmodule
