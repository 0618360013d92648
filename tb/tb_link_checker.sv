`timescale 1ns/1ps

module tb_link_checker
  import sailor_tb_pkg::*;
(
  input  logic         clk,
  input  logic [63:0]  fabric_edge,
  output logic [287:0] data_in,
  output logic [3:0]   credit_in,
  input  logic [287:0] data_out,
  input  logic [3:0]   credit_out
);

  // values driven at the last three edges; the output seen at an edge was driven three edges before
  logic [287:0] data_history [3];
  logic [3:0] credit_history [3];
  int driven;
  longint unsigned checked;
  longint unsigned random_state;

  task automatic fail(input string message);
    $display("BENCH FAIL display link: %s (fabric edge %0d, %0t)", message, fabric_edge, $realtime);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed_state(seed, 41);
    driven = 0;
    checked = 0;
    for (int i = 0; i < 3; i++) begin
      data_history[i] = '0;
      credit_history[i] = '0;
    end
    data_in = '0;
    credit_in = '0;
  end

  always @(posedge clk) begin
    logic [287:0] data;
    logic [63:0] noise;

    if (driven >= 3) begin
      if (data_out !== data_history[2])
        fail($sformatf("link_out_data %h, expected %h", data_out, data_history[2]));
      if (credit_out !== credit_history[2])
        fail($sformatf("link_credit_out %h, expected %h", credit_out, credit_history[2]));
      checked++;
    end

    for (int i = 0; i < 5; i++) begin
      noise = next_random(random_state);
      data[64 * i +: 64] = noise;
    end
    noise = next_random(random_state);
    data[287:256] = noise[31:0];
    data_history[2] = data_history[1];
    data_history[1] = data_history[0];
    data_history[0] = data;
    credit_history[2] = credit_history[1];
    credit_history[1] = credit_history[0];
    credit_history[0] = noise[43:40];
    data_in <= data;
    credit_in <= noise[43:40];
    if (driven < 3)
      driven++;
  end

endmodule
