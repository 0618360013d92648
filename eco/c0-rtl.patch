diff -ru a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v	2026-12-24 08:32:29.676451303 +0000
+++ b/rtl/ahb_regs.v	2026-12-24 08:32:48.978676768 +0000
@@ -40,6 +40,10 @@
     input  wire [15:0] frames_opened,
     input  wire [31:0] last_count,
     input  wire        last_count_valid,
+    output wire        limit_load,
+    output wire        limit_slot,
+    output wire [47:0] limit_value,
+    input  wire [3:0]  limit_drop,
     output reg         tbl_req,
     output wire        tbl_write,
     output wire [1:0]  tbl_sel,
@@ -49,7 +53,7 @@
     input  wire [63:0] tbl_rdata
 );
 
-    localparam [31:0] ID_VALUE = 32'h5346_4430;
+    localparam [31:0] ID_VALUE = 32'h5346_4431;
 
     localparam [1:0] CORE_IDLE    = 2'd0;
     localparam [1:0] CORE_EXECUTE = 2'd1;
@@ -116,7 +120,8 @@
     wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout_q;
     wire register_space = ahb_haddr[13:11] == 3'd0;
     wire table_space = (ahb_haddr[13:11] == 3'd2) | (ahb_haddr[13:11] == 3'd3) | (ahb_haddr[13:11] == 3'd4);
-    wire map_bad = register_space ? (ahb_haddr[10:5] != 6'd0) : ~table_space;
+    wire limit_space = ahb_haddr[10:3] == 8'd4;
+    wire map_bad = register_space ? (ahb_haddr[10:5] != 6'd0) & ~limit_space : ~table_space;
     wire format_bad = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
     wire id_access = register_space & (ahb_haddr[10:2] == 9'd0);
     wire refuse = format_bad | map_bad | reset_window | (core_in_reset & ~id_access);
@@ -226,6 +231,9 @@
     reg         frame_open_q;
     reg  [15:0] frames_q;
     reg  [31:0] read_value;
+    reg  [23:0] limit01;
+    reg  [23:0] limit23;
+    reg  [3:0]  limited;
 
     sync_2ff u_request_sync (
         .clk (clk_core),
@@ -257,6 +265,7 @@
     wire [2:0] space = captured_address[11:9];
     wire [2:0] register_index = captured_address[2:0];
     wire       register_access = (space == 3'd0) & (captured_address[8:3] == 6'd0) & (register_index != 3'd0);
+    wire       limit_access = (space == 3'd0) & (captured_address[8:1] == 8'd4);
     wire       table_access = (space == 3'd2) | (space == 3'd3) | (space == 3'd4);
     wire       high_half = captured_address[0];
     wire       table_legal = ~cfg_en & idle_q & ~copy_busy;
@@ -303,8 +312,8 @@
     // response, held from the rise of the acknowledge until the request has fallen
     always @(posedge clk_core) begin
         if (execute) begin
-            response_error <= ~register_access & ~table_ok;
-            response_data <= (register_access & ~captured_write) ? read_value : 32'd0;
+            response_error <= ~register_access & ~limit_access & ~table_ok;
+            response_data <= ((register_access | limit_access) & ~captured_write) ? read_value : 32'd0;
         end else if ((core_state == CORE_TABLE) & tbl_done) begin
             response_data <= captured_write ? 32'd0 : (high_half ? tbl_rdata[63:32] : tbl_rdata[31:0]);
         end
@@ -387,6 +396,40 @@
         end
     end
 
+    // Limits of octaves 0 and 1 (LIMIT01) and 2 and 3 (LIMIT23). The queue copies them into the
+    // slot of a frame in the cycle in which FRAMES counts that frame.
+    wire limit_write = execute & limit_access & captured_write;
+
+    always @(posedge clk_core) begin
+        if (rst_core) begin
+            limit01 <= 24'd0;
+        end else if (limit_write & ~captured_address[0]) begin
+            limit01 <= {captured_wdata[27:16], captured_wdata[11:0]};
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (rst_core) begin
+            limit23 <= 24'd0;
+        end else if (limit_write & captured_address[0]) begin
+            limit23 <= {captured_wdata[27:16], captured_wdata[11:0]};
+        end
+    end
+
+    assign limit_load = frames_q[0] ^ frames_opened[0];
+    assign limit_slot = frames_q[0];
+    assign limit_value = {limit23, limit01};
+
+    always @(posedge clk_core) begin
+        if (rst_core) begin
+            limited <= 4'd0;
+        end else if (register_write & (register_index == REG_STATUS)) begin
+            limited <= (limited & ~captured_wdata[15:12]) | limit_drop;
+        end else begin
+            limited <= limited | limit_drop;
+        end
+    end
+
     // a low half waits here for its high half, and a core reset loses it
     always @(posedge clk_core) begin
         if (rst_core) begin
@@ -397,16 +440,20 @@
     end
 
     always @(*) begin
-        case (register_index)
+        if (limit_access) begin
+            read_value = captured_address[0] ? {4'd0, limit23[23:12], 4'd0, limit23[11:0]} : {4'd0, limit01[23:12], 4'd0, limit01[11:0]};
+        end else begin
+            case (register_index)
             REG_CTRL:   read_value = {31'd0, cfg_en};
-            REG_STATUS: read_value = {20'd0, error_flags, 5'd0, copy_busy, frame_open_q, idle_q};
+            REG_STATUS: read_value = {16'd0, limited, error_flags, 5'd0, copy_busy, frame_open_q, idle_q};
             REG_WIDTH:  read_value = {21'd0, cfg_width};
             REG_HEIGHT: read_value = {20'd0, cfg_height};
             REG_THRESH: read_value = cfg_thresh;
             REG_FRAMES: read_value = {16'd0, frames_q};
             REG_COUNT:  read_value = count;
             default:    read_value = 32'd0;
-        endcase
+            endcase
+        end
     end
 
     // table access, with its fields held from the request until done
diff -ru a/rtl/kp_queue.v b/rtl/kp_queue.v
--- a/rtl/kp_queue.v	2026-12-24 08:32:29.677129380 +0000
+++ b/rtl/kp_queue.v	2026-12-24 09:29:48.631288760 +0000
@@ -17,6 +17,12 @@
     input  wire [31:0]          det_frame,
     input  wire [3:0]           frame_done,
 
+    // per-octave limits, copied into the opened frame's slot
+    input  wire                 limit_load,
+    input  wire                 limit_slot,
+    input  wire [47:0]          limit_value,
+    output wire [3:0]           limit_drop,
+
     // dispatch to the lanes
     output wire [LANES-1:0]     kp_valid,
     input  wire [LANES-1:0]     kp_ready,
@@ -93,13 +99,22 @@
     reg  [55:0]  head [0:3];
     reg  [3:0]   loading;
 
-    // entry: the two detectors take turns
+    // exhausted limits, by slot and octave
+    wire [3:0]   slot_limited [0:1];
+
+    // entry: a keypoint past its octave's limit is dropped, else the two detectors take turns
     reg          turn;
     wire [1:0]   entry_ring = det_octave;
+    wire         entry_slot0 = det_frame[0];
+    wire         entry_slot1 = det_frame[16];
+    wire         limited0 = slot_limited[entry_slot0][0];
+    wire         limited1 = slot_limited[entry_slot1][entry_ring];
+    wire         drop0 = det_valid[0] & limited0;
+    wire         drop1 = det_valid[1] & limited1;
     wire         room0 = count[0] != 6'd32;
     wire         room1 = count[entry_ring] != ring_size(entry_ring);
-    wire         want0 = det_valid[0] & room0;
-    wire         want1 = det_valid[1] & room1;
+    wire         want0 = det_valid[0] & !limited0 & room0;
+    wire         want1 = det_valid[1] & !limited1 & room1;
     wire         take1 = want1 & (!want0 | turn);
     wire         take0 = want0 & !take1;
     wire         take = take0 | take1;
@@ -107,7 +122,42 @@
     wire [55:0]  take_entry = take1 ? pack(det_x[23:12], det_y[23:12], det_row[15:8], det_score[15:8], det_frame[31:16])
                                     : pack(det_x[11:0], det_y[11:0], det_row[7:0], det_score[7:0], det_frame[15:0]);
 
-    assign det_ready = {take1, take0};
+    assign det_ready = {take1 | drop1, take0 | drop0};
+    assign limit_drop = {drop1 & (entry_ring == 2'd3), drop1 & (entry_ring == 2'd2), drop1 & (entry_ring == 2'd1), drop0};
+
+    // A slot is loaded when its frame opens, which is after the older frame of the same slot has
+    // handed over its end-of-frame token, so no keypoint of that frame can still be counted.
+    genvar s;
+
+    generate
+        for (s = 0; s < 2; s = s + 1) begin : g_slot
+            for (k = 0; k < 4; k = k + 1) begin : g_octave
+                // The count stops at 0, and the flag marks the step from 1 to 0, so that a limit of 0
+                // counts nothing and drops nothing. The entry reads the flag, not the count, to keep
+                // the compare off the grant path.
+                reg  [11:0] remaining;
+                reg         exhausted;
+                wire        loaded = limit_load & (limit_slot == s);
+                wire        counted = (k == 0) ? take0 & (entry_slot0 == s) : take1 & (entry_slot1 == s) & (entry_ring == k);
+                wire        live = remaining != 12'd0;
+
+                always @(posedge clk) begin
+                    if (rst) begin
+                        remaining <= 12'd0;
+                        exhausted <= 1'b0;
+                    end else if (loaded) begin
+                        remaining <= limit_value[12*k +: 12];
+                        exhausted <= 1'b0;
+                    end else if (counted & live) begin
+                        remaining <= remaining - 12'd1;
+                        exhausted <= remaining == 12'd1;
+                    end
+                end
+
+                assign slot_limited[s][k] = exhausted;
+            end
+        end
+    endgenerate
 
     always @(posedge clk) begin
         if (rst) begin
diff -ru a/rtl/sailor_fde.v b/rtl/sailor_fde.v
--- a/rtl/sailor_fde.v	2026-12-24 08:32:29.678153936 +0000
+++ b/rtl/sailor_fde.v	2026-12-24 08:34:33.238965112 +0000
@@ -216,6 +216,8 @@
     wire [31:0]  det_prot_row;
     wire [47:0]  det_prot_col;
     wire [1:0]   corner_valid;
+    // kept through synthesis, so that the detectors' logic reads the queue's grant as one net
+    (* keep *)
     wire [1:0]   corner_ready;
     wire [1:0]   corner_octave;
     wire [23:0]  corner_x;
@@ -225,6 +227,12 @@
     wire [31:0]  corner_frame;
     wire [3:0]   frame_done;
 
+    // per-octave limits
+    wire         limit_load;
+    wire         limit_slot;
+    wire [47:0]  limit_value;
+    wire [3:0]   limit_drop;
+
     // queue protected points, one a ring
     wire [3:0]   queue_prot_valid;
     wire [31:0]  queue_prot_row;
@@ -443,6 +451,10 @@
         .det_score       (corner_score),
         .det_frame       (corner_frame),
         .frame_done      (frame_done),
+        .limit_load      (limit_load),
+        .limit_slot      (limit_slot),
+        .limit_value     (limit_value),
+        .limit_drop      (limit_drop),
         .prot_valid      (prot_valid),
         .prot_octave     (prot_octave),
         .eof_issued      (eof_issued),
@@ -604,6 +616,10 @@
         .frames_opened    (frames_opened),
         .last_count       (last_count),
         .last_count_valid (last_count_valid),
+        .limit_load       (limit_load),
+        .limit_slot       (limit_slot),
+        .limit_value      (limit_value),
+        .limit_drop       (limit_drop),
         .tbl_req          (tbl_req),
         .tbl_write        (tbl_write),
         .tbl_sel          (tbl_sel),
