`timescale 1ns/1ps

module tb_reset_driver (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic [63:0] fabric_edge,
  output logic        rst_core_n,
  output logic        rst_fab_n
);

  // reset pins never move within this distance of a clock edge, so that edge counts are exact
  localparam realtime GUARD = 0.02;

  realtime core_last;
  realtime core_period;
  realtime fabric_last;
  realtime fabric_period;

  // labels of the first edge after each pin change
  logic [63:0] fabric_fall_fabric_edge;
  logic [63:0] fabric_rise_fabric_edge;
  realtime core_fall_time;
  realtime core_rise_time;
  realtime fabric_fall_time;
  int core_resets;
  int fabric_resets;

  // edges seen while each pin was low, for checking the pulse lengths
  int core_low_core_edges;
  int core_low_fabric_edges;
  int fabric_low_fabric_edges;

  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    core_last = 0;
    core_period = 0;
    fabric_last = 0;
    fabric_period = 0;
    fabric_fall_fabric_edge = '0;
    fabric_rise_fabric_edge = '0;
    core_fall_time = 0;
    core_rise_time = 0;
    fabric_fall_time = 0;
    core_resets = 0;
    fabric_resets = 0;
    core_low_core_edges = 0;
    core_low_fabric_edges = 0;
    fabric_low_fabric_edges = 0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_low_core_edges++;
    if (core_last > 0)
      core_period = $realtime - core_last;
    core_last = $realtime;
  end

  always @(posedge clk_fab) begin
    if (!rst_core_n)
      core_low_fabric_edges++;
    if (!rst_fab_n)
      fabric_low_fabric_edges++;
    if (fabric_last > 0)
      fabric_period = $realtime - fabric_last;
    fabric_last = $realtime;
  end

  function automatic realtime distance(input realtime t, input realtime last, input realtime period);
    realtime phase;
    realtime half;
    half = period / 2;
    phase = t - last;
    while (phase >= half)
      phase = phase - half;
    return phase < half - phase ? phase : half - phase;
  endfunction

  function automatic bit safe(input realtime t);
    return distance(t, core_last, core_period) >= GUARD && distance(t, fabric_last, fabric_period) >= GUARD;
  endfunction

  // the earliest time from now at which both ends of a pulse of this length are clear of every edge
  task automatic settle(input realtime length);
    realtime step;
    step = 0.003;
    while (!(safe($realtime) && safe($realtime + length)))
      #(step);
  endtask

  task automatic step_clear();
    while (!safe($realtime))
      #(0.003);
  endtask

  task automatic core_fall();
    step_clear();
    rst_core_n = 1'b0;
    core_low_core_edges = 0;
    core_low_fabric_edges = 0;
    core_fall_time = $realtime;
    core_resets++;
  endtask

  task automatic core_rise();
    step_clear();
    rst_core_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic fabric_fall();
    step_clear();
    rst_fab_n = 1'b0;
    fabric_low_fabric_edges = 0;
    fabric_fall_time = $realtime;
    fabric_fall_fabric_edge = fabric_edge;
    fabric_resets++;
  endtask

  task automatic fabric_rise();
    step_clear();
    rst_fab_n = 1'b1;
    fabric_rise_fabric_edge = fabric_edge;
  endtask

  // minimum lengths: 16 core and 8 fabric cycles for the core reset, 8 fabric cycles for the fabric reset
  function automatic realtime core_minimum();
    realtime core;
    realtime fabric;
    core = 16 * core_period;
    fabric = 8 * fabric_period;
    return core > fabric ? core : fabric;
  endfunction

  function automatic realtime fabric_minimum();
    return 8 * fabric_period;
  endfunction

  task automatic core_pulse(input realtime length);
    settle(length);
    core_fall();
    #(length);
    core_rise();
  endtask

  task automatic fabric_pulse(input realtime length);
    settle(length);
    fabric_fall();
    #(length);
    fabric_rise();
  endtask

  task automatic both_pulse(input realtime length);
    settle(length);
    core_fall();
    fabric_fall();
    #(length);
    core_rise();
    fabric_rise();
  endtask

endmodule
