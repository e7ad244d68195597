`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 1;
  parameter int MAX_LENGTH = 1;

  localparam int FLUSH = MAX_LENGTH + 4;
  localparam int CYCLES = FLUSH + MAX_LENGTH + 16;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_dut dut (
    .shift_clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 shift_clk = ~shift_clk;

  // chain table: length, parity
  logic [31:0] table_words [0:2*CHAINS-1];
  string table_file;

  // Zeros fill every chain before the 0011 pattern starts, so that a chain of the wrong
  // length shows even where the pattern repeats.
  function automatic logic pattern(input integer cycle);
    if (cycle < FLUSH) begin
      return 1'b0;
    end
    return ((cycle - FLUSH) / 2) % 2;
  endfunction

  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer failures = 0;
  integer length;
  logic parity;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no +chains= table");
      $finish;
    end
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    for (integer cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = table_words[2*chain];
        parity = table_words[2*chain+1][0];
        if (cycle >= length) begin
          expected = pattern(cycle - length) ^ parity;
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (wrong[chain] <= 12) begin
              $display("scan: chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d parity %0d checked %0d wrong %0d", chain, table_words[2*chain],
               table_words[2*chain+1], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] == 0) begin
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS chains=%0d", CHAINS);
    end else begin
      $display("SCAN FAIL chains=%0d failed=%0d", CHAINS, failures);
    end
    $finish;
  end

endmodule
