module dir_ack_fanin import dir_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic walk_done,
  input  logic ack_valid,
  input  logic [31:0] ack_data,
  output logic ack_ready,
  output logic [7:0] slice_valid,
  output logic [31:0] slice_data,
  output logic walk_done_north
);

  // walk done, north copy
  logic walk_done_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_done_q <= 1'b0;
    end else begin
      walk_done_q <= walk_done;
    end
  end

  assign walk_done_north = walk_done_q;

  // port register
  // The acknowledgment is registered as it arrives and hashed behind the register. The core
  // reset lowers ack_ready one edge ahead of the ready register's own clear.
  logic accept;
  logic ready_q;
  logic port_valid_q;
  logic [31:0] port_data_q;
  logic port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= walk_done;
    end
  end

  assign ack_ready = ready_q && reset_n;
  assign accept = ack_valid && ack_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  dir_clock_gate u_port_gate (
    .clk(clk),
    .enable(accept || !reset_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= ack_data;
  end

  assign slice_valid = (8'd1 << slice_of(port_data_q)) & {8{port_valid_q}};
  assign slice_data = port_data_q;

  ready_as_registered: assert property (@(posedge clk) disable iff (!reset_n) ready_q == walk_done_q);

endmodule
