module dir_apb_driver
  import dir_bench_pkg::*;
(
  input logic pclk,
  input logic presetn,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic pready,
  input logic pslverr
);

  localparam int TIMEOUT = 64;

  int last_waits;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // Requester outputs change at the falling edge of pclk and completer outputs are sampled a quarter
  // period before the rising edge, so that no sample races an edge.
  task automatic finish_access(input bit [11:0] addr, output bit [31:0] read_data, output bit error);
    int waits;
    waits = 0;
    forever begin
      #2.5ns;
      if (pready) begin
        break;
      end
      waits++;
      if (waits > TIMEOUT) begin
        fail($sformatf("APB access to %03h did not complete in %0d pclk cycles", addr, TIMEOUT));
      end
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    last_waits = waits;
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  task automatic start_access(input bit write, input bit [11:0] addr, input bit [31:0] data);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1;
  endtask

  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                        output bit [31:0] read_data, output bit error);
    @(negedge pclk);
    start_access(write, addr, data);
    finish_access(addr, read_data, error);
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    access(0, addr, '0, data, error);
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    access(1, addr, data, unused, error);
  endtask

  // setup phase in the pclk cycle that has just begun; called at a falling edge
  task automatic access_now(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    start_access(write, addr, data);
    finish_access(addr, read_data, error);
  endtask

  // an access held in its access phase while presetn is low must not complete
  task automatic access_in_reset(int cycles);
    @(negedge pclk);
    start_access(0, REG_ID, '0);
    repeat (cycles) begin
      #2.5ns;
      if (pready && !presetn) begin
        fail("APB access completed while presetn was low");
      end
      @(negedge pclk);
    end
    psel = 0;
    penable = 0;
  endtask

endmodule
