`timescale 1ns/1ps

package sailor_tb_pkg;

  // the most descriptor lanes that the design can have; +lanes=N gives the count in the design under test
  localparam int LANES = 3;

  // register map
  localparam logic [13:0] ADDRESS_ID = 14'h0000;
  localparam logic [13:0] ADDRESS_CTRL = 14'h0004;
  localparam logic [13:0] ADDRESS_STATUS = 14'h0008;
  localparam logic [13:0] ADDRESS_WIDTH = 14'h000c;
  localparam logic [13:0] ADDRESS_HEIGHT = 14'h0010;
  localparam logic [13:0] ADDRESS_THRESH = 14'h0014;
  localparam logic [13:0] ADDRESS_FRAMES = 14'h0018;
  localparam logic [13:0] ADDRESS_COUNT = 14'h001c;
  localparam logic [13:0] ADDRESS_TABLE0 = 14'h1000;

  localparam logic [31:0] ID_VALUE = 32'h53464430;
  localparam logic [31:0] RESET_WIDTH = 32'd256;
  localparam logic [31:0] RESET_HEIGHT = 32'd192;
  localparam logic [31:0] RESET_THRESH = 32'h14141414;

  // status bits
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_FRAME = 32'h0000_0002;
  localparam logic [31:0] STATUS_COPY = 32'h0000_0004;
  localparam logic [31:0] STATUS_SHORT_LINE = 32'h0000_0100;
  localparam logic [31:0] STATUS_LONG_LINE = 32'h0000_0200;
  localparam logic [31:0] STATUS_SHORT_FRAME = 32'h0000_0400;
  localparam logic [31:0] STATUS_STRAY = 32'h0000_0800;
  localparam logic [31:0] STATUS_FLAGS = 32'h0000_0f00;

  // kinds of control-port request
  localparam int BUS_SINGLE = 0;
  localparam int BUS_PIPELINED = 1;
  localparam int BUS_IGNORED = 2;
  localparam int BUS_MUST_PASS = 3;
  localparam int BUS_MUST_FAIL = 4;

  function automatic logic [13:0] table_address(input int table_index, input int word);
    return ADDRESS_TABLE0 + 14'(table_index * 'h800 + 8 * word);
  endfunction

  // xorshift64* generator, so that every simulator draws the same sequence for a seed
  function automatic longint unsigned next_random(ref longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int random_below(ref longint unsigned state, input int limit);
    longint unsigned value;
    value = next_random(state);
    if (limit <= 1)
      return 0;
    return int'((value >> 20) % longint'(limit));
  endfunction

  function automatic int random_range(ref longint unsigned state, input int low, input int high);
    return low + random_below(state, high - low + 1);
  endfunction

  function automatic longint unsigned seed_state(input int seed, input int salt);
    longint unsigned state;
    state = (longint'(seed) + 64'h1234_5678) * 64'h9e37_79b9_7f4a_7c15;
    state = state ^ (longint'(salt) * 64'hbf58_476d_1ce4_e5b9);
    if (state == 0)
      state = 64'h1;
    return state;
  endfunction

endpackage
