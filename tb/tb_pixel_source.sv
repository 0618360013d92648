`timescale 1ns/1ps

module tb_pixel_source
  import sailor_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] core_edge,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tuser,
  output logic        tlast,
  input  logic        tready
);

  typedef struct packed {
    logic [63:0] data;
    logic        user;
    logic        last;
    int          work;
  } beat_t;

  beat_t pending [$];
  int valid_percent;
  longint unsigned random_state;

  // accounting read by the tests
  longint unsigned accepted;
  longint unsigned stalled;
  longint unsigned stall_run;
  longint unsigned longest_stall;
  longint unsigned frame_starts;
  longint unsigned last_accept_edge;
  longint unsigned watch_count;
  longint unsigned watch_edge;
  longint slack_least;

  // The block works one pixel a cycle, padding included, and holds at most four beats, so beat n can be
  // taken only once the pixel cycles of every beat up to n - HELD have run since the earliest of them was
  // taken. The tests give each beat its pixel cycles, 0 for a beat that the block discards.
  localparam int HELD = 5;
  longint work_done [$];
  longint accept_edges [$];
  longint work_total;
  longint start_bound;

  // core reset window
  int edges_low;
  int edges_high;
  int last_low_length;

  task automatic fail(input string message);
    $display("BENCH FAIL pixel input: %s (core edge %0d, %0t)", message, core_edge, $realtime);
    $finish;
  endtask

  task automatic push_work(input logic [63:0] data, input logic user, input logic last, input int work);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.work = work;
    pending.push_back(beat);
  endtask

  task automatic push(input logic [63:0] data, input logic user, input logic last);
    push_work(data, user, last, 0);
  endtask

  // padding that the block must run after the last beat pushed
  task automatic add_work(input int work);
    pending[pending.size() - 1].work += work;
  endtask

  // beats of a frame that a core reset cut are stray and cost nothing
  task automatic zero_work();
    foreach (pending[i])
      pending[i].work = 0;
  endtask

  task automatic forget_pace();
    work_done.delete();
    accept_edges.delete();
    work_total = 0;
    start_bound = -(64'sd1 <<< 62);
  endtask

  // the beat that may be on offer stays until it is taken
  task automatic clear();
    while (pending.size() > 1)
      void'(pending.pop_back());
  endtask

  function automatic int queued();
    return pending.size();
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed_state(seed, 11);
    valid_percent = 100;
    accepted = 0;
    stalled = 0;
    stall_run = 0;
    longest_stall = 0;
    frame_starts = 0;
    last_accept_edge = 0;
    watch_count = 0;
    watch_edge = 0;
    slack_least = 64'sd1 <<< 62;
    forget_pace();
    edges_low = 0;
    edges_high = 0;
    last_low_length = 0;
    tvalid = 1'b0;
    tdata = '0;
    tuser = 1'b0;
    tlast = 1'b0;
  end

  // pix_tready is 0 from the 5th edge of a core reset until the 5th edge after it
  always @(posedge clk) begin
    if (!rst_n) begin
      edges_low++;
      edges_high = 0;
    end else begin
      if (edges_low > 0)
        last_low_length = edges_low;
      edges_low = 0;
      edges_high++;
    end
    if (!rst_n && edges_low >= 6 && tready !== 1'b0)
      fail($sformatf("pix_tready is %b at edge %0d of a core reset", tready, edges_low));
    if (rst_n && last_low_length >= 6 && edges_high <= 5 && tready !== 1'b0)
      fail($sformatf("pix_tready is %b at edge %0d after a core reset", tready, edges_high));
  end

  // input pace
  task automatic pace(input longint accept_edge, input int work);
    longint slack;

    // a discarded beat leaves the queue at once and holds no place among the beats being worked on
    if (work == 0)
      return;
    accept_edges.push_back(accept_edge - work_total);
    work_total += work;
    work_done.push_back(work_total);
    if (work_done.size() > HELD) begin
      if (accept_edges[0] > start_bound)
        start_bound = accept_edges[0];
      slack = accept_edge - work_done[0] - start_bound;
      if (slack < slack_least)
        slack_least = slack;
      if (slack < 0)
        fail($sformatf("a beat was taken %0d cycles before the pixels ahead of it could have been processed", -slack));
      void'(accept_edges.pop_front());
      void'(work_done.pop_front());
    end
  endtask

  // stream
  always @(posedge clk) begin
    logic [63:0] noise;
    if (!rst_n) begin
      forget_pace();
      zero_work();
    end
    if (tvalid && tready) begin
      accepted++;
      last_accept_edge = core_edge;
      if (accepted == watch_count)
        watch_edge = core_edge;
      if (tuser)
        frame_starts++;
      pace(longint'(core_edge), pending[0].work);
      void'(pending.pop_front());
    end

    if (tvalid && !tready) begin
      stalled++;
      stall_run++;
      if (stall_run > longest_stall)
        longest_stall = stall_run;
    end else begin
      stall_run = 0;
      if (pending.size() > 0 && random_below(random_state, 100) < valid_percent) begin
        tvalid <= 1'b1;
        tdata <= pending[0].data;
        tuser <= pending[0].user;
        tlast <= pending[0].last;
      end else begin
        noise = next_random(random_state);
        tvalid <= 1'b0;
        tdata <= noise;
        tuser <= noise[7];
        tlast <= noise[13];
      end
    end
  end

endmodule
