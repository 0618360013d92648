`timescale 1ns/1ps

module tb_descriptor_sink
  import sailor_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic [63:0]  core_edge,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready,
  output logic         record_valid,
  output logic [639:0] record_data,
  output logic [63:0]  record_edge,
  output logic [31:0]  record_epoch
);

  int ready_percent;
  bit ready_hold;
  int stall_at_beat;
  bit stall_reached;
  longint unsigned random_state;

  // record assembly
  logic [639:0] assembly;
  int beat;
  bit holding;
  logic [127:0] held_data;
  logic held_last;
  logic [63:0] offer_edge;
  int offer_epoch;
  bit record_open;
  bit active;

  // accounting read by the tests
  int epoch;
  longint unsigned records;
  longint unsigned beats;
  longint unsigned truncated;

  // reset windows
  int core_low;
  int core_high;
  int core_last_low;
  bit both_seen;
  bit previous_valid;

  task automatic fail(input string message);
    $display("BENCH FAIL descriptor output: %s (core edge %0d, %0t)", message, core_edge, $realtime);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed_state(seed, 23);
    ready_percent = 100;
    ready_hold = 1'b0;
    stall_at_beat = -1;
    stall_reached = 1'b0;
    assembly = '0;
    beat = 0;
    holding = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    offer_edge = '0;
    offer_epoch = 0;
    record_open = 1'b0;
    active = 1'b0;
    epoch = 0;
    records = 0;
    beats = 0;
    truncated = 0;
    core_low = 0;
    core_high = 0;
    core_last_low = 0;
    both_seen = 1'b0;
    previous_valid = 1'b0;
    tready = 1'b0;
    record_valid = 1'b0;
    record_data = '0;
    record_edge = '0;
    record_epoch = '0;
  end

  always @(posedge clk) begin
    // reset windows, counted in core edges
    if (!rst_core_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low > 0) begin
        core_last_low = core_low;
        epoch++;
      end
      core_low = 0;
      core_high++;
    end
    if (!rst_core_n && !rst_fab_n)
      both_seen = 1'b1;

    // both resets clear the output stage even in mid-record, and it leaves reset idle
    record_valid <= 1'b0;
    if (both_seen && rst_core_n && core_high == 6) begin
      if (tvalid !== 1'b0)
        fail($sformatf("desc_tvalid is %b as both resets end", tvalid));
      if (record_open)
        truncated++;
      beat = 0;
      holding = 1'b0;
      record_open = 1'b0;
      both_seen = 1'b0;
    end

    // nothing is judged before the first reset has ended
    if (!active && rst_core_n && core_last_low >= 6 && core_high > 5)
      active = 1'b1;

    if (active) begin
      // a stalled beat stays offered and unchanged
      if (holding) begin
        if (tvalid !== 1'b1) begin
          if (both_seen) begin
            truncated++;
            beat = 0;
            holding = 1'b0;
            record_open = 1'b0;
          end else
            fail($sformatf("desc_tvalid fell before beat %0d was accepted", beat));
        end else if ((tdata !== held_data || tlast !== held_last) && !both_seen)
          fail($sformatf("beat %0d changed while desc_tready was 0: %h to %h", beat, held_data, tdata));
      end

      if (tvalid === 1'b1) begin
        if (!record_open) begin
          record_open = 1'b1;
          offer_edge = core_edge;
          offer_epoch = epoch;
          if (!rst_core_n && core_low >= 7)
            fail($sformatf("a record started at edge %0d of a core reset", core_low));
          if (rst_core_n && core_last_low >= 7 && core_high <= 5)
            fail($sformatf("a record started at edge %0d after a core reset", core_high));
        end
        if (beat == stall_at_beat)
          stall_reached = 1'b1;
        if (tready === 1'b1) begin
          beats++;
          holding = 1'b0;
          assembly[128 * beat +: 128] = tdata;
          if (tlast !== (beat == 4))
            fail($sformatf("desc_tlast is %b on beat %0d of a record", tlast, beat));
          if (beat == 4) begin
            records++;
            record_valid <= 1'b1;
            record_data <= assembly;
            record_edge <= offer_edge;
            record_epoch <= 32'(offer_epoch);
            beat = 0;
            record_open = 1'b0;
          end else
            beat++;
        end else begin
          holding = 1'b1;
          held_data = tdata;
          held_last = tlast;
        end
      end else if (tvalid !== 1'b0)
        fail($sformatf("desc_tvalid is %b", tvalid));
      // An empty output register loads zeros. Both resets together clear only its valid flags, so the beat
      // that they cut stays on desc_tdata for the one cycle before the next load.
      else if ((tdata !== '0 || tlast !== 1'b0) && !(both_seen && previous_valid))
        fail($sformatf("desc_tdata %h and desc_tlast %b with desc_tvalid at 0", tdata, tlast));
    end

    previous_valid = tvalid === 1'b1;

    // next cycle's ready
    if (ready_hold || beat == stall_at_beat)
      tready <= 1'b0;
    else
      tready <= random_below(random_state, 100) < ready_percent;
  end

endmodule
