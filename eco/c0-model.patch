diff -ruN a/model/model_selftest.sv b/model/model_selftest.sv
--- a/model/model_selftest.sv	2026-12-24 10:16:36.904246503 +0000
+++ b/model/model_selftest.sv	2026-12-24 10:16:36.908621515 +0000
@@ -250,6 +250,46 @@
     end
   endtask
 
+  // per-octave limits on one textured frame
+  task automatic test_limits();
+    byte unsigned pixels [$];
+    config_t cfg;
+    config_t limited;
+    frame_result_t full;
+    frame_result_t result;
+    int unsigned state = 32'h0bad_5eed;
+    int detected [OCTAVES];
+    bit prefix;
+    cfg = default_config();
+    cfg.width = 128;
+    cfg.height = 128;
+    cfg.thresh = 32'h0a0a0a10;
+    for (int i = 0; i < cfg.width * cfg.height; i++)
+      pixels.push_back(byte'(next_random(state) >> 8));
+    run_frame(pixels, cfg, pattern, 5, full);
+    count_keypoints(pixels, cfg, detected);
+    check(full.limited == '0 && full.detected[0] == full.records[0].size() && full.detected[1] == full.records[1].size(),
+          "limits of 0 keep every keypoint");
+    check(detected[0] == full.detected[0] && detected[1] == full.detected[1] && detected[2] == full.detected[2] &&
+          detected[3] == full.detected[3], "count_keypoints agrees with run_frame");
+    check(full.detected[0] > 4 && full.detected[1] > 2, "limit frame has keypoints in octaves 0 and 1");
+
+    limited = with_limits(cfg, 32'hf001_f000 | 32'(full.detected[0] - 1), 32'(full.detected[2]) | 32'h0fff_0000);
+    check(limited.limit[0] == full.detected[0] - 1 && limited.limit[1] == 1 && limited.limit[2] == full.detected[2] &&
+          limited.limit[3] == 4095, "register fields decode to the four limits, other bits ignored");
+    run_frame(pixels, limited, pattern, 5, result);
+    prefix = result.records[0].size() == full.detected[0] - 1 && result.records[1].size() == 1 &&
+             result.records[2].size() == full.records[2].size() && result.records[3].size() == full.records[3].size();
+    for (int k = 0; k < OCTAVES && prefix; k++)
+      for (int n = 0; n < result.records[k].size(); n++)
+        if (result.records[k][n] != full.records[k][n])
+          prefix = 0;
+    check(prefix, "each octave keeps the first limit of its unlimited records in raster order");
+    check(result.count == full.count - 1 - (full.detected[1] - 1) &&
+          result.end_of_frame == end_of_frame_record(5, result.count), "end-of-frame count holds kept records only");
+    check(result.limited == 4'b0011, "one below the count and 1 set LIMITED, exactly the count and 4095 do not");
+  endtask
+
   initial begin
     load_pattern("tests/cases/pattern_default.hex", pattern);
     geometry = decode_pattern(pattern);
@@ -264,6 +304,7 @@
     test_records();
     test_uniform();
     test_texture();
+    test_limits();
     if (failures != 0)
       $fatal(1, "MODEL SELFTEST FAIL (%0d)", failures);
     $display("MODEL SELFTEST PASS");
diff -ruN a/model/sailor_model_pkg.sv b/model/sailor_model_pkg.sv
--- a/model/sailor_model_pkg.sv	2026-12-24 10:16:36.904310619 +0000
+++ b/model/sailor_model_pkg.sv	2026-12-24 10:16:36.908678693 +0000
@@ -21,10 +21,12 @@
   typedef bit [RECORD_BITS-1:0] record_t;
   typedef record_t record_queue_t [$];
 
+  // a frame takes WIDTH, HEIGHT and THRESH at its start beat, and its limits when it opens
   typedef struct {
     int width;
     int height;
     bit [31:0] thresh;
+    int limit [OCTAVES];
   } config_t;
 
   typedef struct {
@@ -78,6 +80,8 @@
     keypoint_queue_t keypoints [OCTAVES];
     record_t end_of_frame;
     int count;
+    int detected [OCTAVES];
+    bit [OCTAVES-1:0] limited;
   } frame_result_t;
 
   localparam int CIRCLE_DX [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
@@ -90,9 +94,29 @@
     cfg.width = 256;
     cfg.height = 192;
     cfg.thresh = 32'h14141414;
+    for (int k = 0; k < OCTAVES; k++)
+      cfg.limit[k] = 0;
     return cfg;
   endfunction
 
+  // LIMIT01 holds octaves 0 and 1, LIMIT23 octaves 2 and 3, in bits 11:0 and 27:16
+  function automatic config_t with_limits(input config_t cfg, input bit [31:0] limit01, input bit [31:0] limit23);
+    config_t limited;
+    limited = cfg;
+    limited.limit[0] = int'(limit01[11:0]);
+    limited.limit[1] = int'(limit01[27:16]);
+    limited.limit[2] = int'(limit23[11:0]);
+    limited.limit[3] = int'(limit23[27:16]);
+    return limited;
+  endfunction
+
+  // keypoints of an octave that a frame keeps: the first limit of them, or all when the limit is 0
+  function automatic int kept_keypoints(input config_t cfg, input int octave, input int detected);
+    if (cfg.limit[octave] == 0 || detected <= cfg.limit[octave])
+      return detected;
+    return cfg.limit[octave];
+  endfunction
+
   function automatic int octave_threshold(input config_t cfg, input int octave);
     return int'(cfg.thresh[8*octave +: 8]);
   endfunction
@@ -474,11 +498,14 @@
     image_t image;
     corner_queue_t corners;
     keypoint_t keypoint;
+    int kept;
 
     result.count = 0;
+    result.limited = '0;
     for (int k = 0; k < OCTAVES; k++) begin
       result.records[k].delete();
       result.keypoints[k].delete();
+      result.detected[k] = 0;
     end
 
     message = pattern_error(pattern);
@@ -499,14 +526,38 @@
     for (int k = 0; k < OCTAVES; k++) begin
       image = pyramid[k];
       detect(image, octave_threshold(cfg, k), corners);
-      foreach (corners[n]) begin
+      result.detected[k] = corners.size();
+      kept = kept_keypoints(cfg, k, corners.size());
+      result.limited[k] = kept < corners.size();
+      for (int n = 0; n < kept; n++) begin
         keypoint = describe(image, k, corners[n], geometry);
         result.keypoints[k].push_back(keypoint);
         result.records[k].push_back(keypoint_record(keypoint, frame));
       end
-      result.count += corners.size();
+      result.count += kept;
     end
     result.end_of_frame = end_of_frame_record(frame, result.count);
   endfunction
 
+  // keypoints of each octave before any limit, without describing them
+  function automatic void count_keypoints(const ref byte unsigned pixels [$], input config_t cfg,
+                                          output int detected [OCTAVES]);
+    /*verilator no_inline_task*/
+    pyramid_t pyramid;
+    image_t image;
+    corner_queue_t corners;
+    for (int k = 0; k < OCTAVES; k++)
+      detected[k] = 0;
+    if (pixels.size() != cfg.width * cfg.height) begin
+      $error("sailor_model_pkg: %0d pixels given for a %0d x %0d frame", pixels.size(), cfg.width, cfg.height);
+      return;
+    end
+    build_pyramid(pixels, cfg.width, cfg.height, pyramid);
+    for (int k = 0; k < OCTAVES; k++) begin
+      image = pyramid[k];
+      detect(image, octave_threshold(cfg, k), corners);
+      detected[k] = corners.size();
+    end
+  endfunction
+
 endpackage
