`timescale 1ns/1ps

module tb_ahb_master
  import sailor_tb_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] fabric_edge,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // the single slave drives HREADY only during its own data phase
  logic data_phase;
  bit read_phase;
  assign hready = data_phase ? hreadyout : 1'b1;

  longint unsigned random_state;
  int timeout_cycles;
  bit idle_check;
  longint unsigned transfers;
  longint unsigned errors;
  int address_phases;

  // result of the last transfer
  logic [63:0] address_edge;
  logic [63:0] response_edge;
  realtime address_time;
  realtime response_time;

  task automatic fail(input string message);
    $display("BENCH FAIL control port: %s (fabric edge %0d, %0t)", message, fabric_edge, $realtime);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed_state(seed, 37);
    timeout_cycles = 400;
    idle_check = 1'b0;
    transfers = 0;
    errors = 0;
    address_phases = 0;
    address_edge = '0;
    response_edge = '0;
    address_time = 0;
    response_time = 0;
    data_phase = 1'b0;
    read_phase = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // a slave outside its data phase keeps HREADYOUT high and HRESP at OKAY, and HRDATA is 0 except in the
  // OKAY cycle of a read
  always @(posedge clk) begin
    if (idle_check && !data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("HREADYOUT %b HRESP %b outside a transfer", hreadyout, hresp));
    if (idle_check && !(data_phase && read_phase && hreadyout === 1'b1 && hresp === 1'b0) && hrdata !== 32'h0)
      fail($sformatf("HRDATA is %h outside the OKAY cycle of a read", hrdata));
  end

  // the bus is driven at falling edges and sampled at rising edges
  task automatic drive_idle();
    logic [63:0] noise;
    noise = next_random(random_state);
    hsel = noise[0];
    htrans = IDLE;
    haddr = noise[29:16];
    hwrite = noise[1];
    hsize = 3'd2;
  endtask

  task automatic drive_address(input bit write, input logic [13:0] address, input logic [2:0] size);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
  endtask

  // the address phase is sampled at the first rising edge with HREADY high
  task automatic address_phase();
    do
      @(posedge clk);
    while (!hready);
    address_edge = fabric_edge;
    address_time = $realtime;
    address_phases++;
    @(negedge clk);
  endtask

  // waits out one data phase, entered at the falling edge after its address phase
  task automatic data_phase_wait(input bit read, input logic [31:0] write_data, output logic [31:0] read_data,
                                 output bit error);
    int waited;
    bit first_error;
    waited = 0;
    first_error = 1'b0;
    hwdata = write_data;
    read_phase = read;
    data_phase = 1'b1;
    forever begin
      @(posedge clk);
      if (hresp !== 1'b0 && hresp !== 1'b1)
        fail($sformatf("HRESP is %b", hresp));
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
        fail($sformatf("HREADYOUT is %b", hreadyout));
      if (hreadyout) begin
        if (hresp && !first_error)
          fail("ERROR response without its first cycle");
        if (!hresp && first_error)
          fail("ERROR response ended with OKAY");
        break;
      end
      if (hresp)
        first_error = 1'b1;
      else if (first_error)
        fail("ERROR response dropped HRESP in its first cycle");
      waited++;
      if (waited > timeout_cycles)
        fail($sformatf("transfer to %h waited %0d cycles", haddr, waited));
    end
    error = first_error;
    read_data = hrdata;
    response_edge = fabric_edge;
    response_time = $realtime;
    transfers++;
    if (error)
      errors++;
    @(negedge clk);
  endtask

  // requests from the tests, served one at a time by the bus process below
  int requested;
  int completed;
  int request_kind;
  bit request_write;
  logic [13:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_data;
  logic [13:0] request_next_address;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  bit request_select;
  logic [1:0] request_htrans;
  logic [31:0] result_data;
  bit result_error;
  logic [31:0] result_next_data;
  bit result_next_error;

  initial begin
    requested = 0;
    completed = 0;
  end

  initial forever begin
    logic [31:0] unused;
    wait (completed != requested);
    @(negedge clk);
    case (request_kind)
      BUS_SINGLE, BUS_MUST_PASS, BUS_MUST_FAIL: begin
        drive_address(request_write, request_address, request_size);
        address_phase();
        drive_idle();
        data_phase_wait(!request_write, request_data, result_data, result_error);
        data_phase = 1'b0;
        hwdata = 32'(next_random(random_state));
        if (!request_write && !result_error && $isunknown(result_data))
          fail($sformatf("read of %h returned %h", request_address, result_data));
        if (request_kind == BUS_MUST_PASS && result_error)
          fail($sformatf("%s of %h at %h ended with ERROR", request_write ? "write" : "read", request_data,
                         request_address));
        if (request_kind == BUS_MUST_PASS && !request_write &&
            (result_data & request_mask) !== (request_expected & request_mask))
          fail($sformatf("register %h reads %h, expected %h under mask %h", request_address, result_data,
                         request_expected, request_mask));
        if (request_kind == BUS_MUST_FAIL && !result_error)
          fail($sformatf("%s of %h with HSIZE %0d ended with OKAY", request_write ? "write" : "read",
                         request_address, request_size));
      end
      BUS_PIPELINED: begin
        drive_address(1'b1, request_address, 3'd2);
        address_phase();
        drive_address(1'b0, request_next_address, 3'd2);
        data_phase_wait(1'b0, request_data, unused, result_error);
        address_edge = response_edge;
        address_time = response_time;
        drive_idle();
        data_phase_wait(1'b1, 32'(next_random(random_state)), result_next_data, result_next_error);
        data_phase = 1'b0;
      end
      default: begin
        hsel = request_select;
        htrans = request_htrans;
        haddr = request_address;
        hwrite = 1'b1;
        hsize = 3'd2;
        @(negedge clk);
        drive_idle();
        hwdata = request_data;
        repeat (3) begin
          @(posedge clk);
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("HREADYOUT %b HRESP %b after an address phase with HSEL %b HTRANS %b", hreadyout, hresp,
                           request_select, request_htrans));
        end
      end
    endcase
    completed++;
  end

  // one transfer, driven at the next falling edge and sampled at the rising edge after it
  task automatic transfer(input bit write, input logic [13:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data, output bit error);
    request_kind = BUS_SINGLE;
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = write_data;
    requested++;
    wait (completed == requested);
    read_data = result_data;
    error = result_error;
  endtask

  // transfers that must end with OKAY (reads compared under a mask) or with ERROR
  task automatic checked(input int kind, input bit write, input logic [13:0] address, input logic [2:0] size,
                         input logic [31:0] data, input logic [31:0] expected, input logic [31:0] mask);
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = write ? data : 32'(next_random(random_state));
    request_expected = expected;
    request_mask = mask;
    requested++;
    wait (completed == requested);
  endtask

  task automatic write(input logic [13:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(1'b1, address, 3'd2, data, unused, error);
  endtask

  task automatic read(input logic [13:0] address, output logic [31:0] data, output bit error);
    transfer(1'b0, address, 3'd2, 32'(next_random(random_state)), data, error);
  endtask

  // a write whose data phase overlaps the address phase of a read that follows it
  task automatic write_then_read(input logic [13:0] write_address, input logic [31:0] write_data,
                                 input logic [13:0] read_address, output bit write_error,
                                 output logic [31:0] read_data, output bit read_error);
    request_kind = BUS_PIPELINED;
    request_address = write_address;
    request_data = write_data;
    request_next_address = read_address;
    requested++;
    wait (completed == requested);
    write_error = result_error;
    read_data = result_next_data;
    read_error = result_next_error;
  endtask

  // an address phase that the slave must ignore
  task automatic ignored_cycle(input bit select, input logic [1:0] kind, input logic [13:0] address,
                               input logic [31:0] data);
    request_kind = BUS_IGNORED;
    request_select = select;
    request_htrans = kind;
    request_address = address;
    request_data = data;
    requested++;
    wait (completed == requested);
  endtask

endmodule
