module reg_driver (
  input  logic        clk,
  output logic        req,
  input  logic        ack,
  output logic        write,
  output logic [4:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // test passed flag, cleared by a failed compare or a time-out
  bit tp = 1'b1;
  int timeout_cycles = 400;
  realtime output_offset = 2.0;
  bit screen_output = 1'b0;
  int transfers;
  bit busy;

  initial begin
    req = 1'b0;
    write = 1'b0;
    addr = '0;
    wdata = '0;
  end

  task automatic synchronise();
    @(posedge clk);
    #(output_offset);
  endtask

  task automatic reg_init();
    synchronise();
    req = 1'b0;
    write = 1'b0;
    addr = '0;
    wdata = '0;
  endtask

  // one four-phase transfer; with back_to_back the caller is already past the clock edge
  task automatic transfer(input bit is_write, input logic [4:0] address, input logic [31:0] data,
                          output logic [31:0] result, input bit back_to_back = 1'b0);
    int waited;
    while (busy) @(posedge clk);
    busy = 1'b1;
    if (!back_to_back) synchronise();
    write = is_write;
    addr = address;
    wdata = is_write ? data : '0;
    #(0.5);
    req = 1'b1;

    waited = 0;
    do begin
      synchronise();
      waited++;
    end while (ack !== 1'b1 && waited < timeout_cycles);
    result = rdata;
    if (ack !== 1'b1) begin
      $display("ERROR %0t: register %s of address %0d got no acknowledge in %0d cycles", $realtime,
               is_write ? "write" : "read", address, timeout_cycles);
      tp = 1'b0;
    end

    req = 1'b0;
    waited = 0;
    do begin
      synchronise();
      waited++;
    end while (ack !== 1'b0 && waited < timeout_cycles);
    if (ack !== 1'b0) begin
      $display("ERROR %0t: register acknowledge of address %0d did not fall", $realtime, address);
      tp = 1'b0;
    end
    write = 1'b0;
    transfers++;
    busy = 1'b0;
  endtask

  task automatic reg_write(input logic [4:0] address, input logic [31:0] data, input bit back_to_back = 1'b0);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, back_to_back);
    if (screen_output) $display("%0t: register write, address %0d, data 0x%08h", $realtime, address, data);
  endtask

  task automatic reg_quiet(input logic [4:0] address, output logic [31:0] data, input bit back_to_back = 1'b0);
    transfer(1'b0, address, '0, data, back_to_back);
  endtask

  task automatic reg_read(input logic [4:0] address, output logic [31:0] data, input bit back_to_back = 1'b0);
    reg_quiet(address, data, back_to_back);
    $display("%0t: register read, address %0d, data 0x%08h", $realtime, address, data);
  endtask

  task automatic reg_comp(input logic [4:0] address, input logic [31:0] expected, output logic [31:0] data,
                          input bit back_to_back = 1'b0);
    reg_quiet(address, data, back_to_back);
    if (data !== expected) begin
      $display("ERROR %0t: register read, address %0d, data 0x%08h, expected 0x%08h", $realtime, address, data,
               expected);
      tp = 1'b0;
    end else if (screen_output) begin
      $display("%0t: register read, address %0d, data 0x%08h", $realtime, address, data);
    end
  endtask

endmodule
