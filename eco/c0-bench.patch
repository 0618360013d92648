diff -ruN a/tb/sailor_fde_tb.sv b/tb/sailor_fde_tb.sv
--- a/tb/sailor_fde_tb.sv	2026-12-24 10:16:36.904594235 +0000
+++ b/tb/sailor_fde_tb.sv	2026-12-24 10:16:36.908823450 +0000
@@ -162,6 +162,8 @@
   int frame_number;
   int frames_opened;
   config_t current;
+  logic [31:0] limit01;
+  logic [31:0] limit23;
 
   task automatic fail(input string message);
     $display("BENCH FAIL %s: %s (%0t)", test_name, message, $realtime);
@@ -261,10 +263,11 @@
   function automatic logic [31:0] unused_bits(input logic [13:0] address);
     case (address)
       ADDRESS_CTRL: return 32'hffff_fffe;
-      ADDRESS_STATUS: return ~(STATUS_IDLE | STATUS_FRAME | STATUS_COPY | STATUS_FLAGS);
+      ADDRESS_STATUS: return ~(STATUS_IDLE | STATUS_FRAME | STATUS_COPY | STATUS_FLAGS | STATUS_LIMITED);
       ADDRESS_WIDTH: return 32'hffff_f800;
       ADDRESS_HEIGHT: return 32'hffff_f000;
       ADDRESS_FRAMES: return 32'hffff_0000;
+      ADDRESS_LIMIT01, ADDRESS_LIMIT23: return ~LIMIT_BITS;
       default: return 32'h0;
     endcase
   endfunction
@@ -335,23 +338,23 @@
   endtask
 
   task automatic clear_flags();
-    write_register(ADDRESS_STATUS, STATUS_FLAGS);
+    write_register(ADDRESS_STATUS, STATUS_FLAGS | STATUS_LIMITED);
   endtask
 
   task automatic expect_flags(input logic [31:0] flags);
     logic [31:0] status;
     read_register(ADDRESS_STATUS, status);
-    if ((status & STATUS_FLAGS) !== flags)
-      fail($sformatf("STATUS flags %h, expected %h", status & STATUS_FLAGS, flags));
-    write_register(ADDRESS_STATUS, STATUS_FLAGS);
-    expect_register(ADDRESS_STATUS, 32'h0, STATUS_FLAGS);
+    if ((status & (STATUS_FLAGS | STATUS_LIMITED)) !== flags)
+      fail($sformatf("STATUS flags %h, expected %h", status & (STATUS_FLAGS | STATUS_LIMITED), flags));
+    write_register(ADDRESS_STATUS, STATUS_FLAGS | STATUS_LIMITED);
+    expect_register(ADDRESS_STATUS, 32'h0, STATUS_FLAGS | STATUS_LIMITED);
   endtask
 
   task automatic write_read_only(input logic [31:0] value);
     write_register(ADDRESS_ID, value);
     write_register(ADDRESS_FRAMES, value);
     write_register(ADDRESS_COUNT, value);
-    write_register(ADDRESS_STATUS, value & ~STATUS_FLAGS);
+    write_register(ADDRESS_STATUS, value & ~(STATUS_FLAGS | STATUS_LIMITED));
   endtask
 
   task automatic expect_idle();
@@ -433,16 +436,24 @@
       push_line(width, y, start && y == first, (width + 7) / 8, 1'b1);
   endtask
 
-  task automatic expect_pixels(input int width, input int height, input logic [31:0] thresh);
+  // the limits are those that the frame takes when it opens
+  task automatic expect_limited_pixels(input int width, input int height, input logic [31:0] thresh,
+                                       input logic [31:0] frame_limit01, input logic [31:0] frame_limit23);
     config_t cfg;
+    cfg = default_config();
     cfg.width = width;
     cfg.height = height;
     cfg.thresh = thresh;
+    cfg = with_limits(cfg, frame_limit01, frame_limit23);
     u_scoreboard.expect_frame(u_sink.epoch, frame_number, cfg, pixels);
     frame_number++;
     frames_opened++;
   endtask
 
+  task automatic expect_pixels(input int width, input int height, input logic [31:0] thresh);
+    expect_limited_pixels(width, height, thresh, limit01, limit23);
+  endtask
+
   // one well-formed frame of the current configuration
   task automatic send_frame();
     expect_pixels(current.width, current.height, current.thresh);
@@ -505,6 +516,8 @@
     frame_number = 0;
     frames_opened = 0;
     current = default_config();
+    limit01 = '0;
+    limit23 = '0;
   endtask
 
   task automatic expect_reset_values();
@@ -515,6 +528,8 @@
     expect_register(ADDRESS_THRESH, RESET_THRESH, 32'hffff_ffff);
     expect_register(ADDRESS_FRAMES, 32'h0, 32'hffff);
     expect_register(ADDRESS_COUNT, 32'h0, 32'hffff_ffff);
+    expect_register(ADDRESS_LIMIT01, 32'h0, 32'hffff_ffff);
+    expect_register(ADDRESS_LIMIT23, 32'h0, 32'hffff_ffff);
   endtask
 
   task automatic power_up(input realtime length);
@@ -802,8 +817,8 @@
     for (int i = 0; i < 8; i++) begin
       logic [13:0] address;
       case (i)
-        0: address = 14'h0020;
-        1: address = 14'h0024;
+        0: address = 14'h0028;
+        1: address = 14'h07fc;
         2: address = 14'h0ffc;
         3: address = 14'h0800;
         4: address = 14'h2800;
@@ -1847,6 +1862,288 @@
   endtask
 
 
+  // a LIMIT01 or LIMIT23 value from the limits of its two octaves
+  function automatic logic [31:0] limit_pair(input int low, input int high);
+    return {4'h0, 12'(high), 4'h0, 12'(low)};
+  endfunction
+
+  task automatic set_limits(input logic [31:0] value01, input logic [31:0] value23);
+    write_register(ADDRESS_LIMIT01, value01);
+    write_register(ADDRESS_LIMIT23, value23);
+    limit01 = value01 & LIMIT_BITS;
+    limit23 = value23 & LIMIT_BITS;
+  endtask
+
+  task automatic expect_limited(input logic [3:0] flags);
+    logic [31:0] status;
+    read_register(ADDRESS_STATUS, status);
+    if (status[15:12] !== flags)
+      fail($sformatf("LIMITED flags %b, expected %b", status[15:12], flags));
+  endtask
+
+  // keypoints of each octave in the current image before any limit
+  task automatic count_current(input int width, input int height, input logic [31:0] thresh, output int detected [4]);
+    config_t cfg;
+    cfg = default_config();
+    cfg.width = width;
+    cfg.height = height;
+    cfg.thresh = thresh;
+    count_keypoints(pixels, cfg, detected);
+  endtask
+
+  // bright squares on black, in one row
+  task automatic texture_squares(input int width, input int height, input int size, input int first_x, input int y,
+                                 input int step, input int count);
+    texture_uniform(width, height, 0);
+    for (int n = 0; n < count; n++)
+      for (int v = y; v < y + size; v++)
+        for (int u = first_x + n * step; u < first_x + n * step + size; u++)
+          pixels[v * width + u] = 8'd255;
+  endtask
+
+  task automatic wait_frame_start(input longint unsigned count, input realtime limit);
+    realtime start;
+    start = $realtime;
+    while (u_source.frame_starts < count) begin
+      core_cycles(4);
+      if ($realtime - start > limit)
+        fail($sformatf("start of frame %0d was not taken", count));
+    end
+  endtask
+
+  // per-octave keypoint limits
+  task automatic test_limits();
+    int detected [4];
+    int other [4];
+    int opened;
+    int low;
+    int high;
+    longint unsigned starts;
+    longint unsigned ends;
+    logic [31:0] value;
+    logic [31:0] thresh_start;
+    logic [31:0] thresh_late;
+    frame_result_t early;
+    frame_result_t late;
+
+    // fields and access
+    expect_reset_values();
+    write_register(ADDRESS_LIMIT01, 32'hffff_ffff);
+    write_register(ADDRESS_LIMIT23, 32'hffff_ffff);
+    expect_register(ADDRESS_LIMIT01, LIMIT_BITS, 32'hffff_ffff);
+    expect_register(ADDRESS_LIMIT23, LIMIT_BITS, 32'hffff_ffff);
+    for (int i = 0; i < 4; i++) begin
+      value = 32'(next_random(random_state));
+      write_register(i % 2 == 0 ? ADDRESS_LIMIT01 : ADDRESS_LIMIT23, value);
+      expect_register(i % 2 == 0 ? ADDRESS_LIMIT01 : ADDRESS_LIMIT23, value & LIMIT_BITS, 32'hffff_ffff);
+    end
+    expect_refused(1'b1, ADDRESS_LIMIT23, 3'd1, 32'h0);
+    expect_refused(1'b1, ADDRESS_LIMIT23, 3'd3, 32'h0);
+    expect_refused(1'b1, ADDRESS_LIMIT23 + 14'd2, 3'd2, 32'h0);
+    expect_refused(1'b0, ADDRESS_LIMIT01, 3'd0, 32'h0);
+    expect_register(ADDRESS_LIMIT23, value & LIMIT_BITS, 32'hffff_ffff);
+    expect_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff);
+
+    // Limits of 1 and none, then exactly the count and one below, then one below and 4,095. The octave-3
+    // limit of 1 stays until the tall frame, the first with octave-3 keypoints.
+    configure(128, 96, 32'h0a0a0a28);
+    enable();
+    texture_noise(128, 96, 128, 50);
+    count_current(128, 96, current.thresh, detected);
+    if (detected[0] < 8 || detected[1] < 8)
+      fail($sformatf("the limit image has %0d and %0d keypoints in octaves 0 and 1", detected[0], detected[1]));
+    set_limits(limit_pair(1, 0), limit_pair(0, 1));
+    send_frame();
+    wait_frames(1000000);
+    check_counters();
+    expect_limited(4'b0001);
+
+    // sticky, and cleared only by writing 1
+    write_register(ADDRESS_STATUS, 32'h0);
+    expect_limited(4'b0001);
+    write_register(ADDRESS_STATUS, STATUS_FLAGS | 32'h0000_e000);
+    expect_limited(4'b0001);
+    write_register(ADDRESS_STATUS, 32'h0000_1000);
+    expect_limited(4'b0000);
+    set_limits(limit_pair(detected[0], detected[1] - 1), limit_pair(0, 1));
+    send_frame();
+    wait_frames(1000000);
+    check_counters();
+    expect_limited(4'b0010);
+    write_register(ADDRESS_STATUS, STATUS_LIMITED & ~32'h0000_2000);
+    expect_limited(4'b0010);
+    write_register(ADDRESS_STATUS, 32'h0000_2000);
+    expect_limited(4'b0000);
+    set_limits(limit_pair(detected[0] - 1, 4095), limit_pair(0, 1));
+    send_frame();
+    wait_frames(1000000);
+    check_counters();
+    expect_flags(32'h0000_1000);
+
+    // both detectors at their limits in frames that follow each other closely
+    texture_noise(128, 96, 128, 50);
+    count_current(128, 96, current.thresh, detected);
+    texture_noise(128, 96, 128, 50);
+    count_current(128, 96, current.thresh, other);
+    low = detected[0] < other[0] ? detected[0] : other[0];
+    high = detected[1] < other[1] ? detected[1] : other[1];
+    if (low < 4 || high < 4)
+      fail($sformatf("the two limit images have only %0d and %0d keypoints in octaves 0 and 1", low, high));
+    low = random_range(random_state, 2, low - 2);
+    high = random_range(random_state, 2, high - 2);
+    set_limits(limit_pair(low, high), limit_pair(0, 1));
+    send_frame();
+    texture_noise(128, 96, 128, 50);
+    send_frame();
+    wait_frames(1000000);
+    check_counters();
+    expect_flags(32'h0000_3000);
+
+    // Frame A keeps 14 records, so with desc_tready held they fill the output and the lane and its
+    // end-of-frame token waits. Frame B opens beside it, and the start of frame C then waits.
+    thresh_start = 32'hffff_ff10;
+    thresh_late = 32'hffff_ff30;
+    configure(128, 64, thresh_start);
+    texture_noise(128, 64, 128, 40);
+    count_current(128, 64, current.thresh, detected);
+    if (detected[0] <= 14)
+      fail($sformatf("frame A has only %0d keypoints", detected[0]));
+    set_limits(limit_pair(14, 0), limit_pair(0, 1));
+    opened = frames_opened;
+    ends = u_scoreboard.end_records;
+    starts = u_source.frame_starts;
+    u_sink.ready_hold = 1'b1;
+    expect_pixels(128, 64, current.thresh);
+    push_lines(128, 0, 19, 1'b1);
+    wait_source(1000000);
+    expect_register(ADDRESS_FRAMES, 32'(opened + 1), 32'hffff);
+
+    // a write during frame A applies to B
+    set_limits(limit_pair(3, 0), limit_pair(0, 1));
+    push_lines(128, 20, 63, 1'b0);
+
+    // B's keypoints lie on its last row of centres, so the three kept ones hold no row that its own input needs
+    texture_squares(128, 64, 1, 16, 48, 4, 25);
+    count_current(128, 64, current.thresh, detected);
+    if (detected[0] != 25)
+      fail($sformatf("frame B has %0d keypoints, not 25", detected[0]));
+    send_frame();
+
+    // C takes THRESH at its start beat and the limits written while that beat waits
+    texture_noise(128, 64, 128, 40);
+    begin
+      config_t cfg;
+      cfg = with_limits(current, limit_pair(6, 0), limit_pair(0, 1));
+      run_frame(pixels, cfg, u_scoreboard.pattern, 0, early);
+      cfg.thresh = thresh_late;
+      run_frame(pixels, cfg, u_scoreboard.pattern, 0, late);
+      if (early.records[0].size() != 6 || (late.records[0].size() == 6 && late.records[0][0] == early.records[0][0]))
+        fail("frame C does not tell the two thresholds apart");
+    end
+    expect_limited_pixels(128, 64, thresh_start, limit_pair(6, 0), limit_pair(0, 1));
+    push_lines(128, 0, 63, 1'b1);
+    wait_frame_start(starts + 3, 1000000);
+    core_cycles(100);
+    expect_register(ADDRESS_FRAMES, 32'(opened + 2), 32'hffff);
+    configure(128, 64, thresh_late);
+    set_limits(limit_pair(6, 0), limit_pair(0, 1));
+    expect_register(ADDRESS_FRAMES, 32'(opened + 2), 32'hffff);
+    if (u_scoreboard.end_records != ends)
+      fail("an end-of-frame record left with desc_tready held");
+    $display("limits: frames A and B in flight, the start of frame C waits, %0d of %0d beats taken", u_source.accepted,
+             u_source.accepted + u_source.queued());
+    u_sink.ready_hold = 1'b0;
+
+    // D, the same image, takes the new THRESH
+    send_frame();
+    wait_frames(1000000);
+    check_counters();
+    expect_flags(32'h0000_1000);
+
+    // an octave-1 limit reached, three frames without octave-1 keypoints, then the same frame again
+    configure(80, 64, 32'h20202020);
+    texture_squares(80, 64, 2, 32, 32, 8, 3);
+    count_current(80, 64, current.thresh, detected);
+    if (detected[0] != 3 || detected[1] != 3)
+      fail($sformatf("the octave-1 image has %0d and %0d keypoints in octaves 0 and 1, not 3 and 3", detected[0],
+                     detected[1]));
+    set_limits(limit_pair(1, 2), limit_pair(0, 1));
+    for (int f = 0; f < 5; f++) begin
+      starts = u_source.frame_starts;
+      if (f == 0 || f == 4) begin
+        configure(80, 64, 32'h20202020);
+        texture_squares(80, 64, 2, 32, 32, 8, 3);
+      end else begin
+        configure(32, 32, 32'h20202020);
+        texture_noise(32, 32, 128, 50);
+      end
+      send_frame();
+      wait_frame_start(starts + 1, 1000000);
+    end
+    wait_frames(1000000);
+    check_counters();
+    expect_flags(32'h0000_3000);
+
+    // Octave 3 limited in its first frame with octave-3 keypoints, and a fabric reset in mid-frame. The
+    // limits differ between the octaves of each register, so that swapped fields change the records.
+    configure(288, 256, 32'h20202020);
+    texture_squares(288, 256, 8, 128, 128, 32, 3);
+    count_current(288, 256, current.thresh, detected);
+    if (detected[0] < 3 || detected[1] < 2 || detected[2] != 3 || detected[3] != 2)
+      fail($sformatf("the tall image has %0d, %0d, %0d and %0d keypoints in octaves 0 to 3", detected[0], detected[1],
+                     detected[2], detected[3]));
+    set_limits(limit_pair(2, 1), limit_pair(2, 1));
+    u_sink.ready_percent = 80;
+    starts = u_source.accepted;
+    send_frame();
+    wait_accepted(starts + 36 * 140, 1000000);
+    u_reset.fabric_pulse(u_reset.fabric_minimum() + 0.001 * random_below(random_state, 3000));
+    fabric_cycles(8);
+    expect_register(ADDRESS_LIMIT01, limit01, 32'hffff_ffff);
+    expect_register(ADDRESS_LIMIT23, limit23, 32'hffff_ffff);
+    expect_register(ADDRESS_THRESH, current.thresh, 32'hffff_ffff);
+    expect_register(ADDRESS_CTRL, 32'h1, 32'h1);
+    wait_frames(1000000);
+    u_sink.ready_percent = 100;
+    check_counters();
+    expect_flags(32'h0000_f000);
+
+    // a core reset in mid-frame clears the limits and the flags, and the same image then gives every record
+    configure(128, 96, 32'h0a0a0a28);
+    texture_noise(128, 96, 128, 50);
+    set_limits(limit_pair(2, 1), limit_pair(1, 1));
+    begin
+      config_t cfg;
+      cfg = with_limits(current, limit_pair(3, 0), 32'h0);
+      run_frame(pixels, cfg, u_scoreboard.pattern, 0, early);
+      if (early.keypoints[0].size() < 3 || early.keypoints[0][2].y > 36)
+        fail("the third octave-0 keypoint of the reset image is not in its first 36 rows");
+    end
+    starts = u_source.accepted;
+    send_frame();
+    wait_accepted(starts + 16 * 60, 1000000);
+    read_register(ADDRESS_STATUS, value);
+    if (!value[12])
+      fail("no octave-0 keypoint was dropped before the core reset");
+    u_reset.settle(20);
+    u_reset.core_fall();
+    #(12 + 0.001 * random_below(random_state, 8000));
+    u_reset.core_rise();
+    after_core_reset();
+    wait_source(1000000);
+    fabric_cycles(16);
+    expect_reset_values();
+    expect_flags(STATUS_STRAY);
+    configure(128, 96, 32'h0a0a0a28);
+    enable();
+    send_frame();
+    wait_frames(1000000);
+    check_counters();
+    if (u_scoreboard.last_end_count <= 4)
+      fail("the frame after the core reset gives too few keypoints to show that no limit is left");
+    expect_flags(32'h0);
+  endtask
+
   // each test runs in a process of its own
   bit test_started;
   bit test_done;
@@ -1946,8 +2243,16 @@
 
   initial begin
     wait (test_started);
+    if (test_name == "limits") begin
+      test_limits();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
     #(0.001);
-    if (!(test_name inside {"workload", "random", "stalls", "control", "core_reset", "fab_reset", "both_resets", "min_reset", "malformed", "patterns", "wide"}))
+    if (!(test_name inside {"workload", "random", "stalls", "control", "core_reset", "fab_reset", "both_resets", "min_reset", "malformed", "patterns", "wide", "limits"}))
       fail("unknown test");
   end
 
@@ -1958,6 +2263,8 @@
     frame_number = 0;
     frames_opened = 0;
     current = default_config();
+    limit01 = '0;
+    limit23 = '0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -1968,6 +2275,8 @@
       watchdog_limit = 450000;
     else if (test_name == "workload")
       watchdog_limit = 250000;
+    else if (test_name == "limits")
+      watchdog_limit = 350000;
     paths[0] = "tests/cases/pattern_default.hex";
     paths[1] = "tests/cases/pattern_bad_box.hex";
     for (int i = 0; i < 2; i++)
diff -ruN a/tb/sailor_tb_pkg.sv b/tb/sailor_tb_pkg.sv
--- a/tb/sailor_tb_pkg.sv	2026-12-24 10:16:36.904705732 +0000
+++ b/tb/sailor_tb_pkg.sv	2026-12-24 10:16:36.908933875 +0000
@@ -14,9 +14,11 @@
   localparam logic [13:0] ADDRESS_THRESH = 14'h0014;
   localparam logic [13:0] ADDRESS_FRAMES = 14'h0018;
   localparam logic [13:0] ADDRESS_COUNT = 14'h001c;
+  localparam logic [13:0] ADDRESS_LIMIT01 = 14'h0020;
+  localparam logic [13:0] ADDRESS_LIMIT23 = 14'h0024;
   localparam logic [13:0] ADDRESS_TABLE0 = 14'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h53464430;
+  localparam logic [31:0] ID_VALUE = 32'h53464431;
   localparam logic [31:0] RESET_WIDTH = 32'd256;
   localparam logic [31:0] RESET_HEIGHT = 32'd192;
   localparam logic [31:0] RESET_THRESH = 32'h14141414;
@@ -30,6 +32,10 @@
   localparam logic [31:0] STATUS_SHORT_FRAME = 32'h0000_0400;
   localparam logic [31:0] STATUS_STRAY = 32'h0000_0800;
   localparam logic [31:0] STATUS_FLAGS = 32'h0000_0f00;
+  localparam logic [31:0] STATUS_LIMITED = 32'h0000_f000;
+
+  // limit fields of LIMIT01 and LIMIT23
+  localparam logic [31:0] LIMIT_BITS = 32'h0fff_0fff;
 
   // kinds of control-port request
   localparam int BUS_SINGLE = 0;
