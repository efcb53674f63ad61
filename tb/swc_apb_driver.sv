// ============================================================================
// swc_apb_driver.sv
// APB3 master for register accesses
// ============================================================================

`timescale 1ns/1ps

module swc_apb_driver (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int      timeout_cycles = 400;
  int      accesses;
  int      hangs;
  int      last_cycles;
  bit      busy;
  realtime last_end = -1.0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // Signals change on the falling edge and are sampled on the rising edge
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit timed_out);
    int cycles;

    // One access at a time; a transfer that follows another at once keeps
    // psel high for its setup phase
    while (busy)
      @(negedge pclk);
    busy = 1;
    if ($realtime != last_end)
      @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    @(negedge pclk);
    penable   = 1'b1;
    cycles    = 0;
    timed_out = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (!pready && cycles < timeout_cycles);
    if (!pready) begin
      timed_out = 1;
      hangs++;
    end
    last_cycles = cycles;
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel     = 1'b0;
    penable  = 1'b0;
    last_end = $realtime;
    busy     = 0;
    accesses++;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit          timed_out;
    transfer(1'b1, address, wdata, rdata, error, timed_out);
    error = error | timed_out;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] rdata, output bit error);
    bit timed_out;
    transfer(1'b0, address, 32'd0, rdata, error, timed_out);
    error = error | timed_out;
  endtask

endmodule
