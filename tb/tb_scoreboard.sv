`timescale 1ns/1ps

module tb_scoreboard
  import sailor_model_pkg::*;
  import sailor_tb_pkg::*;
(
  input  logic [63:0]  core_edge,
  input  logic         record_valid,
  input  logic [639:0] record_data,
  input  logic [63:0]  record_edge,
  input  logic [31:0]  record_epoch
);

  typedef struct packed {
    logic [31:0]  epoch;
    logic [15:0]  frame;
    logic [31:0]  count;
    logic [639:0] record;
  } expected_t;

  // expected records, one queue an octave, and the end-of-frame records in frame order
  expected_t octave0 [$];
  expected_t octave1 [$];
  expected_t octave2 [$];
  expected_t octave3 [$];
  expected_t frames [$];

  // model requests, served by one process so that the model is built once
  pattern_t pattern;
  config_t request_config;
  byte unsigned request_pixels [$];
  int request_epoch;
  int request_frame;
  int requests;
  int served;
  int last_expected_count;

  // accounting
  longint unsigned keypoint_records;
  longint unsigned end_records;
  longint unsigned octave_records [4];
  longint unsigned lane_records [LANES];
  longint unsigned lane_octave_records [LANES][4];
  realtime last_end_time;
  int last_end_count;

  // start-time statistics for each lane
  bit lane_seen [LANES];
  logic [47:0] lane_frame [LANES];
  logic [15:0] lane_start [LANES];
  logic [63:0] lane_edge [LANES];
  longint lane_within_sum [LANES];
  longint lane_within_count [LANES];
  longint lane_gap_sum [LANES];
  longint lane_gap_count [LANES];

  // start-time statistics for the octaves whose loads the dispatcher serialises
  bit octave_seen [4];
  logic [31:0] octave_epoch [4];
  logic [15:0] octave_start [4];
  logic [63:0] octave_edge [4];
  longint octave_closest [4];

  task automatic fail(input string message);
    $display("BENCH FAIL records: %s (core edge %0d, %0t)", message, core_edge, $realtime);
    $finish;
  endtask

  int lanes;

  initial begin
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = LANES;
    if (lanes < 1 || lanes > LANES)
      fail($sformatf("+lanes=%0d is outside 1 to %0d", lanes, LANES));
    requests = 0;
    served = 0;
    last_expected_count = 0;
    keypoint_records = 0;
    end_records = 0;
    last_end_time = 0;
    last_end_count = 0;
    for (int k = 0; k < 4; k++) begin
      octave_records[k] = 0;
      octave_seen[k] = 1'b0;
      octave_epoch[k] = '0;
      octave_start[k] = '0;
      octave_edge[k] = '0;
      octave_closest[k] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_records[l] = 0;
      for (int k = 0; k < 4; k++)
        lane_octave_records[l][k] = 0;
      lane_seen[l] = 1'b0;
      lane_frame[l] = '0;
      lane_start[l] = '0;
      lane_edge[l] = '0;
      lane_within_sum[l] = 0;
      lane_within_count[l] = 0;
      lane_gap_sum[l] = 0;
      lane_gap_count[l] = 0;
    end
  end

  // frame expectations
  task automatic expect_frame(input int epoch, input int frame, input config_t cfg, ref byte unsigned pixels [$]);
    request_pixels = pixels;
    request_config = cfg;
    request_epoch = epoch;
    request_frame = frame;
    requests++;
    wait (served == requests);
  endtask

  initial begin
    frame_result_t result;
    expected_t entry;
    forever begin
      wait (served != requests);
      run_frame(request_pixels, request_config, pattern, request_frame, result);
      if (!result.pattern_ok)
        fail("the model rejected the pattern in use");
      entry.epoch = 32'(request_epoch);
      entry.frame = 16'(request_frame);
      entry.count = 32'(result.count);
      for (int n = 0; n < result.records[0].size(); n++) begin
        entry.record = result.records[0][n];
        octave0.push_back(entry);
      end
      for (int n = 0; n < result.records[1].size(); n++) begin
        entry.record = result.records[1][n];
        octave1.push_back(entry);
      end
      for (int n = 0; n < result.records[2].size(); n++) begin
        entry.record = result.records[2][n];
        octave2.push_back(entry);
      end
      for (int n = 0; n < result.records[3].size(); n++) begin
        entry.record = result.records[3][n];
        octave3.push_back(entry);
      end
      entry.record = result.end_of_frame;
      frames.push_back(entry);
      last_expected_count = result.count;
      served++;
    end
  end

  // frames of the given epoch whose end-of-frame record has not arrived
  function automatic int outstanding_frames(input int epoch);
    int count;
    count = 0;
    foreach (frames[i])
      if (frames[i].epoch == epoch)
        count++;
    return count;
  endfunction

  function automatic int outstanding_records();
    return octave0.size() + octave1.size() + octave2.size() + octave3.size();
  endfunction

  // records of an epoch that a core reset ended are never completed
  task automatic forget_epochs(input logic [31:0] epoch);
    while (octave0.size() > 0 && octave0[0].epoch < epoch)
      void'(octave0.pop_front());
    while (octave1.size() > 0 && octave1[0].epoch < epoch)
      void'(octave1.pop_front());
    while (octave2.size() > 0 && octave2[0].epoch < epoch)
      void'(octave2.pop_front());
    while (octave3.size() > 0 && octave3[0].epoch < epoch)
      void'(octave3.pop_front());
    while (frames.size() > 0 && frames[0].epoch < epoch)
      void'(frames.pop_front());
  endtask

  function automatic string header(input logic [639:0] record);
    return $sformatf("kind %0d frame %0d octave %0d (x %0d, y %0d) bin %0d score %0d lane %0d start %0d",
                     record[63:56], record[55:40], record[25:24], record[11:0], record[23:12], record[31:26],
                     record[39:32], record[97:96], record[127:112]);
  endfunction

  function automatic int descriptor_differences(input logic [639:0] expected, input logic [639:0] actual);
    logic [511:0] difference;
    int count;
    difference = expected[639:128] ^ actual[639:128];
    count = 0;
    for (int k = 0; k < 512; k++)
      count += int'(difference[k]);
    return count;
  endfunction

  task automatic mismatch(input string what, input logic [639:0] expected, input logic [639:0] actual);
    $display("expected %s", header(expected));
    $display("actual   %s", header(actual));
    $display("descriptor bits that differ: %0d", descriptor_differences(expected, actual));
    $display("expected record %h", expected);
    $display("actual record   %h", actual);
    fail(what);
  endtask

  // the start time of a record, unwrapped against the output edges of two records
  function automatic longint start_delta(input logic [15:0] start, input logic [15:0] previous_start,
                                         input logic [63:0] edge_now, input logic [63:0] previous_edge);
    longint delta;
    longint approximate;
    delta = longint'(16'(start - previous_start));
    approximate = longint'(edge_now) - longint'(previous_edge);
    while (approximate - delta > 32768)
      delta += 65536;
    while (delta - approximate > 32768)
      delta -= 65536;
    return delta;
  endfunction

  task automatic lane_statistics(input logic [639:0] record, input logic [63:0] edge_now, input logic [31:0] epoch);
    int lane;
    int octave;
    logic [47:0] frame;
    logic [15:0] start;
    longint delta;

    lane = int'(record[97:96]);
    octave = int'(record[25:24]);
    frame = {epoch, record[55:40]};
    start = record[127:112];
    lane_records[lane]++;
    lane_octave_records[lane][octave]++;

    if (lane_seen[lane] && lane_frame[lane][47:16] == epoch) begin
      delta = start_delta(start, lane_start[lane], edge_now, lane_edge[lane]);
      if (delta <= 0)
        fail($sformatf("lane %0d start times do not increase: %0d after %0d", lane, start, lane_start[lane]));
      if (frame == lane_frame[lane]) begin
        lane_within_sum[lane] += delta;
        lane_within_count[lane]++;
      end else if (frame == lane_frame[lane] + 1) begin
        lane_gap_sum[lane] += delta;
        lane_gap_count[lane]++;
      end
    end
    lane_seen[lane] = 1'b1;
    lane_frame[lane] = frame;
    lane_start[lane] = start;
    lane_edge[lane] = edge_now;

    // a second octave-2 or octave-3 load starts only when the first is done, and a load takes 48 or 96 cycles
    if (octave >= 2) begin
      if (octave_seen[octave] && octave_epoch[octave] == epoch) begin
        delta = start_delta(start, octave_start[octave], edge_now, octave_edge[octave]);
        if (octave_closest[octave] == 0 || delta < octave_closest[octave])
          octave_closest[octave] = delta;
        if (delta < (octave == 2 ? 48 : 96))
          fail($sformatf("octave-%0d descriptors started %0d cycles apart: %s", octave, delta, header(record)));
      end
      octave_seen[octave] = 1'b1;
      octave_epoch[octave] = epoch;
      octave_start[octave] = start;
      octave_edge[octave] = edge_now;
    end
  endtask

  task automatic check_record(input logic [639:0] record, input logic [63:0] edge_now, input logic [31:0] epoch);
    int kind;
    int octave;
    expected_t frame_entry;
    expected_t entry;
    bit found;

    if ($isunknown(record))
      fail($sformatf("record with unknown bits: %h", record));
    forget_epochs(epoch);
    kind = int'(record[63:56]);
    octave = int'(record[25:24]);
    if (frames.size() == 0 || frames[0].epoch != epoch)
      mismatch("a record arrived while no frame was expected", '0, record);
    frame_entry = frames[0];
    if (record[55:40] != frame_entry.frame)
      mismatch($sformatf("a record of frame %0d arrived before the end of frame %0d", record[55:40],
                         frame_entry.frame), frame_entry.record, record);
    if (record[111:98] != '0)
      mismatch("header bits 111:98 are not 0", frame_entry.record, record);

    if (kind == KIND_KEYPOINT) begin
      if (int'(record[97:96]) >= lanes)
        mismatch("lane field out of range", frame_entry.record, record);
      found = 1'b0;
      case (octave)
        0: if (octave0.size() > 0 && octave0[0].epoch == epoch && octave0[0].frame == frame_entry.frame) begin
             entry = octave0.pop_front();
             found = 1'b1;
           end
        1: if (octave1.size() > 0 && octave1[0].epoch == epoch && octave1[0].frame == frame_entry.frame) begin
             entry = octave1.pop_front();
             found = 1'b1;
           end
        2: if (octave2.size() > 0 && octave2[0].epoch == epoch && octave2[0].frame == frame_entry.frame) begin
             entry = octave2.pop_front();
             found = 1'b1;
           end
        default: if (octave3.size() > 0 && octave3[0].epoch == epoch && octave3[0].frame == frame_entry.frame) begin
             entry = octave3.pop_front();
             found = 1'b1;
           end
      endcase
      if (!found)
        mismatch($sformatf("an octave-%0d keypoint record that the model does not give", octave), '0, record);
      if (!records_match(entry.record, record))
        mismatch($sformatf("octave-%0d keypoint record differs from the model", octave), entry.record, record);
      keypoint_records++;
      octave_records[octave]++;
      lane_statistics(record, edge_now, epoch);
    end else if (kind == KIND_END_OF_FRAME) begin
      if ((octave0.size() > 0 && octave0[0].epoch == epoch && octave0[0].frame == frame_entry.frame) ||
          (octave1.size() > 0 && octave1[0].epoch == epoch && octave1[0].frame == frame_entry.frame) ||
          (octave2.size() > 0 && octave2[0].epoch == epoch && octave2[0].frame == frame_entry.frame) ||
          (octave3.size() > 0 && octave3[0].epoch == epoch && octave3[0].frame == frame_entry.frame))
        mismatch("the end-of-frame record came before all keypoint records of its frame", frame_entry.record, record);
      if (record[95:64] != frame_entry.count)
        mismatch($sformatf("end-of-frame count %0d, the model gives %0d", record[95:64], frame_entry.count),
                 frame_entry.record, record);
      if (record[97:96] != '0 || record[127:112] != '0)
        mismatch("end-of-frame lane or start time is not 0", frame_entry.record, record);
      if (record[39:0] != '0)
        mismatch("end-of-frame position, octave, orientation or score is not 0", frame_entry.record, record);
      if (record[639:128] != '0)
        mismatch("end-of-frame descriptor beats are not 0", frame_entry.record, record);
      if (record !== frame_entry.record)
        mismatch("end-of-frame record differs from the model", frame_entry.record, record);
      void'(frames.pop_front());
      end_records++;
      last_end_time = $realtime;
      last_end_count = int'(record[95:64]);
    end else
      mismatch($sformatf("record kind %0d", kind), frame_entry.record, record);
  endtask

  // checked only when a record arrives, to keep the wide temporaries out of every clock cycle
  always @(posedge record_valid)
    check_record(record_data, record_edge, record_epoch);

  // per-lane mean start interval within frames, and the mean gap between frames
  task automatic report_intervals(output int worst, output int gap);
    real mean;
    real worst_mean;
    real gap_total;
    int gap_lanes;
    worst_mean = 0;
    gap_total = 0;
    gap_lanes = 0;
    for (int l = 0; l < lanes; l++) begin
      if (lane_within_count[l] == 0)
        fail($sformatf("lane %0d started fewer than two descriptors in a frame", l));
      mean = real'(lane_within_sum[l]) / real'(lane_within_count[l]);
      $display("lane %0d: %0d descriptors, mean start interval %.2f cycles over %0d intervals", l,
               lane_records[l], mean, lane_within_count[l]);
      if (mean > worst_mean)
        worst_mean = mean;
      if (lane_gap_count[l] > 0) begin
        gap_total += real'(lane_gap_sum[l]) / real'(lane_gap_count[l]);
        gap_lanes++;
      end
    end
    worst = int'($ceil(worst_mean));
    gap = gap_lanes > 0 ? int'($ceil(gap_total / gap_lanes)) : 0;
  endtask

  task automatic report_lanes();
    for (int l = 0; l < lanes; l++)
      $display("lane %0d: %0d descriptors (octaves 0 to 3: %0d %0d %0d %0d), %.1f%% of all", l, lane_records[l],
               lane_octave_records[l][0], lane_octave_records[l][1], lane_octave_records[l][2],
               lane_octave_records[l][3], keypoint_records > 0 ? 100.0 * lane_records[l] / keypoint_records : 0.0);
    for (int k = 2; k < 4; k++)
      if (octave_closest[k] > 0)
        $display("octave %0d: closest start-to-start spacing %0d cycles", k, octave_closest[k]);
  endtask

endmodule
