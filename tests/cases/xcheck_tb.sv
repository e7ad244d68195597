`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CHAINS = dir_pkg::TOP_CHAINS;
  localparam int RESET_PCLK_CYCLES = 5;
  localparam int WALK_CYCLES = 400;
  localparam int RESPONSE_CYCLES = 60;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid = 1'b0;
  logic [95:0] req_data = '0;
  logic rsp_ready = 1'b1;
  logic inv_credit = 1'b0;
  logic ack_valid = 1'b0;
  logic [31:0] ack_data = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire req_ready;
  wire rsp_valid;
  wire [95:0] rsp_data;
  wire inv_valid;
  wire [103:0] inv_data;
  wire ack_ready;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [CHAINS-1:0] scan_out;

  sifaka_dir dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .inv_valid(inv_valid),
    .inv_data(inv_data),
    .inv_credit(inv_credit),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_ready(ack_ready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // unknown outputs, counted once the resets have been released
  logic checking = 1'b0;
  integer samples = 0;
  integer unknowns = 0;

  task automatic flag(input string name, input string phase);
    unknowns = unknowns + 1;
    if (unknowns <= 20) begin
      $display("xcheck: %s unknown at %0t ps (%s)", name, $time, phase);
    end
  endtask

  string phase = "reset";

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (req_ready !== 1'b0 && req_ready !== 1'b1) flag("req_ready", phase);
      if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1) flag("rsp_valid", phase);
      if (inv_valid !== 1'b0 && inv_valid !== 1'b1) flag("inv_valid", phase);
      if (ack_ready !== 1'b0 && ack_ready !== 1'b1) flag("ack_ready", phase);
      if (rsp_valid === 1'b1 && ^rsp_data === 1'bx) flag("rsp_data while rsp_valid", phase);
      if (inv_valid === 1'b1 && ^inv_data === 1'bx) flag("inv_data while inv_valid", phase);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples = samples + 1;
      if (pready !== 1'b0 && pready !== 1'b1) flag("pready", phase);
      if (pslverr !== 1'b0 && pslverr !== 1'b1) flag("pslverr", phase);
      if (psel && penable && pready === 1'b1 && !pwrite && ^prdata === 1'bx) flag("prdata while pready", phase);
    end
  end

  // apb read, setup then access until pready
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    integer waited;
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < 40) begin
      waited = waited + 1;
      @(posedge pclk);
    end
    data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      $display("xcheck: apb read of 0x%03h never completed", address);
      unknowns = unknowns + 1;
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  logic [31:0] read_data;
  logic read_error;
  integer cycle;

  initial begin
    // both resets, inputs known, checked once three pclk edges have passed
    repeat (3) @(posedge pclk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_PCLK_CYCLES - 3) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // sram walk
    phase = "walk";
    cycle = 0;
    while (cycle < WALK_CYCLES && !(req_ready === 1'b1 && ack_ready === 1'b1)) begin
      @(negedge clk);
      cycle = cycle + 1;
    end
    if (req_ready !== 1'b1 || ack_ready !== 1'b1) begin
      $display("xcheck: req_ready and ack_ready not both high %0d cycles after reset", WALK_CYCLES);
      unknowns = unknowns + 1;
    end else begin
      $display("xcheck: walk ended %0d cycles after reset", cycle);
    end

    // after the walk, idle, then one apb read and one request
    phase = "after walk";
    repeat (50) @(negedge clk);
    apb_read(12'h000, read_data, read_error);
    apb_read(12'h008, read_data, read_error);

    @(negedge clk);
    req_data = '0;
    req_data[3:0] = 4'd0;
    req_data[9:4] = 6'd5;
    req_data[25:10] = 16'h00a5;
    req_data[57:26] = 32'h0000_0123;
    req_valid = 1'b1;
    @(posedge clk);
    while (req_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    cycle = 0;
    while (rsp_valid !== 1'b1 && cycle < RESPONSE_CYCLES) begin
      @(negedge clk);
      cycle = cycle + 1;
    end
    if (rsp_valid !== 1'b1) begin
      $display("xcheck: no response within %0d cycles", RESPONSE_CYCLES);
      unknowns = unknowns + 1;
    end
    repeat (20) @(negedge clk);

    checking = 1'b0;
    if (unknowns == 0 && samples > 0) begin
      $display("XCHECK PASS samples=%0d", samples);
    end else begin
      $display("XCHECK FAIL unknown=%0d samples=%0d", unknowns, samples);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog at %0t ps", $time);
    $finish;
  end

endmodule
