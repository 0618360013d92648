`default_nettype none

module fast_lane #(
    parameter FIRST_OCTAVE = 0,
    parameter OCTAVES = 1,
    parameter UNITS = (OCTAVES > 1) ? 1 : 2
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    // frame descriptors from the octave builder
    input  wire [OCTAVES-1:0]    desc_push,
    input  wire [16*OCTAVES-1:0] desc_frame,
    input  wire [8*OCTAVES-1:0]  desc_row,
    input  wire [11*OCTAVES-1:0] desc_width,
    input  wire [12*OCTAVES-1:0] desc_height,
    input  wire [8*OCTAVES-1:0]  desc_thresh,

    // writer position
    input  wire [8*OCTAVES-1:0]  written_row,
    input  wire [7*OCTAVES-1:0]  written_words,

    // line-buffer reads
    output wire                  rd_req,
    output wire [1:0]            rd_octave,
    output wire [7:0]            rd_row,
    output wire [5:0]            rd_word,
    output wire [2:0]            rd_tag,
    input  wire                  rd_grant,
    input  wire                  rd_valid,
    input  wire [2:0]            rd_valid_tag,
    input  wire [127:0]          rd_data,

    // protected points
    output wire [OCTAVES-1:0]    prot_valid,
    output wire [8*OCTAVES-1:0]  prot_row,
    output wire [12*OCTAVES-1:0] prot_col,

    // keypoints
    output wire                  kp_valid,
    input  wire                  kp_ready,
    output wire [1:0]            kp_octave,
    output wire [11:0]           kp_x,
    output wire [11:0]           kp_y,
    output wire [7:0]            kp_row,
    output wire [7:0]            kp_score,
    output wire [15:0]           kp_frame,
    output wire [OCTAVES-1:0]    frame_done,
    output wire                  busy
);

    // A shared lane works the frames of its octaves in order, so that a full ring of a newer
    // frame can never hold back a pass of an older one. It also starts a pass only once the row
    // fifteen below it is complete, so a pass never waits for data mid-row.
    localparam ORDERED = (OCTAVES > 1) ? 1 : 0;

    integer i;
    integer r;
    genvar o;
    genvar n;

    wire unit_clk;
    wire busy_state;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (rst | busy_state | (|desc_push)),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // per-octave views
    wire [OCTAVES-1:0]    candidate;
    reg  [OCTAVES-1:0]    ready_octave;
    wire [55*OCTAVES-1:0] fetch_entries;
    wire [12*OCTAVES-1:0] fetch_passes;
    // finished frames are compared only where a lane serves several octaves
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4*OCTAVES-1:0]  finished_frames;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]            flag_head;
    wire [OCTAVES-1:0]    any_frame;
    wire [OCTAVES-1:0]    any_point;

    // pipeline stall: the output queue is nearly full
    reg                   stall;
    wire                  cur_take;
    localparam [1:0]      BASE = FIRST_OCTAVE;

    // pass fetch
    reg         fetch_active;
    reg  [1:0]  fetch_octave;
    reg  [7:0]  fetch_first_row;
    reg  [7:0]  fetch_row;
    reg  [7:0]  fetch_check_row;
    reg  [7:0]  fetch_target;
    reg  [5:0]  fetch_word;
    reg  [5:0]  fetch_last_word;
    reg  [3:0]  fetch_last_column;
    reg         fetch_last_pass;
    reg         issuing;
    reg  [2:0]  slot;

    reg  [58:0] pass_queue [0:2];
    reg  [1:0]  pass_count;
    wire        pass_pop;

    // lowest candidate octave
    reg  [1:0]  pick;
    reg         pick_any;

    always @(*) begin
        pick = 2'd0;
        pick_any = 1'b0;
        for (i = OCTAVES - 1; i >= 0; i = i - 1) begin
            if (ready_octave[i]) begin
                pick = i[1:0];
                pick_any = 1'b1;
            end
        end
    end

    wire [54:0] picked = fetch_entries[55*pick +: 55];
    wire [11:0] picked_pass = fetch_passes[12*pick +: 12];
    wire [7:0]  picked_row = picked[38:31] + picked_pass[7:0];
    wire [10:0] picked_width = picked[30:20];
    wire [11:0] picked_height = picked[19:8];
    wire [9:0]  picked_span = picked_width[9:0] - 10'd12;
    wire        start_pass = !fetch_active & pick_any & (pass_count != 2'd3);
    wire        picked_last = picked_pass == picked_height - 12'd16;
    wire [58:0] picked_meta = {pick, picked_pass, picked_row, picked[54:39], picked[7:0], picked_width, picked_pass >= 12'd16, picked_last};

    // word-set buffer filled by the reads
    reg         next_filling;
    reg  [7:0]  next_received;
    reg  [127:0] next_words [0:7];
    reg  [1:0]  next_octave;
    reg  [5:0]  next_word;
    reg  [3:0]  next_first_column;
    reg  [3:0]  next_last_column;
    reg         next_first;
    reg         next_last;
    reg  [7:0]  next_target;
    wire        next_full = next_filling & (&next_received);

    wire [31:0] written_rows = {{(32 - 8 * OCTAVES){1'b0}}, written_row};
    wire [27:0] written_counts = {{(28 - 7 * OCTAVES){1'b0}}, written_words};
    wire [7:0]  check_distance = written_rows[8*fetch_octave +: 8] - fetch_check_row;
    wire [6:0]  check_words = written_counts[7*fetch_octave +: 7];
    wire        data_ready = (!check_distance[7] & (check_distance != 8'd0)) | ((check_distance == 8'd0) & (check_words > {1'b0, fetch_word}));
    wire        start_set = fetch_active & !issuing & !next_filling & data_ready;
    wire        last_read = issuing & rd_grant & (slot == 3'd7);
    wire        pass_fetched = last_read & (fetch_word == fetch_last_word);

    // The candidates are registered. A pass that ends clears them for a cycle, so the next pick
    // sees the octave's new pass and frame index. Every other change leaves a registered candidate
    // true, because rows written and frames finished only grow, and a retired frame shifts its
    // entry and the index together.
    always @(posedge unit_clk) begin
        if (rst) begin
            ready_octave <= {OCTAVES{1'b0}};
        end else begin
            ready_octave <= candidate & {OCTAVES{!pass_fetched & !start_pass}};
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            fetch_active <= 1'b0;
            issuing <= 1'b0;
        end else begin
            if (start_pass) begin
                fetch_active <= 1'b1;
            end else if (pass_fetched) begin
                fetch_active <= 1'b0;
            end
            if (start_set) begin
                issuing <= 1'b1;
            end else if (last_read) begin
                issuing <= 1'b0;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (start_pass) begin
            fetch_octave <= pick;
            fetch_first_row <= picked_row - 8'd3;
            fetch_check_row <= picked_row + 8'd4;
            fetch_target <= picked_row + 8'd15;
            fetch_word <= 6'd0;
            fetch_last_word <= picked_span[9:4];
            fetch_last_column <= picked_span[3:0];
            fetch_last_pass <= picked_last;
        end else if (last_read) begin
            fetch_word <= fetch_word + 6'd1;
        end
    end

    // the read row is a register of its own, so requests leave from flops
    always @(posedge unit_clk) begin
        if (start_set) begin
            slot <= 3'd0;
            fetch_row <= fetch_first_row;
        end else if (issuing && rd_grant) begin
            slot <= slot + 3'd1;
            fetch_row <= fetch_row + 8'd1;
        end
    end

    assign rd_req = issuing;
    assign rd_octave = BASE + fetch_octave;
    assign rd_row = fetch_row;
    assign rd_word = fetch_word;
    assign rd_tag = slot;

    // pass descriptions, from the fetch to the suppression
    always @(posedge unit_clk) begin
        if (rst) begin
            pass_count <= 2'd0;
        end else begin
            pass_count <= pass_count + {1'b0, start_pass} - {1'b0, pass_pop};
        end
    end

    always @(posedge unit_clk) begin
        if (pass_pop) begin
            pass_queue[0] <= pass_queue[1];
            pass_queue[1] <= pass_queue[2];
        end
        if (start_pass) begin
            pass_queue[pass_count - {1'b0, pass_pop}] <= picked_meta;
        end
    end

    // word sets
    always @(posedge unit_clk) begin
        if (rst) begin
            next_filling <= 1'b0;
        end else if (start_set) begin
            next_filling <= 1'b1;
        end else if (cur_take) begin
            next_filling <= 1'b0;
        end
    end

    always @(posedge unit_clk) begin
        if (start_set) begin
            next_received <= 8'd0;
        end else if (rd_valid) begin
            next_received[rd_valid_tag] <= 1'b1;
        end
    end

    always @(posedge unit_clk) begin
        if (rd_valid) begin
            next_words[rd_valid_tag] <= rd_data;
        end
    end

    always @(posedge unit_clk) begin
        if (start_set) begin
            next_octave <= fetch_octave;
            next_word <= fetch_word;
            next_first_column <= (fetch_word == 6'd0) ? 4'd12 : 4'd0;
            next_last_column <= (fetch_word == fetch_last_word) ? fetch_last_column : 4'd15;
            next_first <= fetch_word == 6'd0;
            next_last <= fetch_word == fetch_last_word;
            next_target <= fetch_target;
        end
    end

    // column shift
    reg          cur_valid;
    reg  [127:0] cur_words [0:7];
    reg  [1:0]   cur_octave;
    reg  [3:0]   cur_last_column;
    reg          cur_first;
    reg          cur_last;
    reg  [7:0]   cur_target;
    reg  [3:0]   column;
    reg  [10:0]  column_need;
    reg  [2:0]   pass_columns;

    reg  [55:0]  window [0:7];
    reg          window_fresh;
    reg          window_last;
    reg          window_phase;

    wire [7:0]   target_distance = written_rows[8*cur_octave +: 8] - cur_target;
    wire [6:0]   target_words = written_counts[7*cur_octave +: 7];
    wire         column_ready = (!target_distance[7] & (target_distance != 8'd0)) | ((target_distance == 8'd0) & ({target_words, 4'd0} >= column_need));
    wire         window_free = (UNITS == 2) | !window_fresh | window_phase;
    wire         shift = cur_valid & column_ready & !stall & window_free;
    wire         word_end = shift & (column == cur_last_column);
    wire         pass_start = cur_first & (column == 4'd12);
    assign       cur_take = next_full & (!cur_valid | word_end);

    always @(posedge unit_clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
        end else if (cur_take) begin
            cur_valid <= 1'b1;
        end else if (word_end) begin
            cur_valid <= 1'b0;
        end
    end

    always @(posedge unit_clk) begin
        if (cur_take) begin
            for (i = 0; i < 8; i = i + 1) begin
                cur_words[i] <= next_words[i];
            end
            cur_octave <= next_octave;
            cur_last_column <= next_last_column;
            cur_first <= next_first;
            cur_last <= next_last;
            cur_target <= next_target;
            column <= next_first_column;
            column_need <= {1'b0, next_word, next_first_column} + 11'd12;
        end else if (shift) begin
            column <= column + 4'd1;
            column_need <= column_need + 11'd1;
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            pass_columns <= 3'd0;
        end else if (shift) begin
            if (pass_start) begin
                pass_columns <= 3'd1;
            end else if (pass_columns != 3'd6) begin
                pass_columns <= pass_columns + 3'd1;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (shift) begin
            for (r = 0; r < 8; r = r + 1) begin
                window[r] <= {cur_words[r][{column, 3'b000} +: 8], window[r][55:8]};
            end
        end
    end

    // The first six columns of a pass only fill the window, so they are not scored.
    always @(posedge unit_clk) begin
        if (rst) begin
            window_fresh <= 1'b0;
            window_phase <= 1'b0;
        end else if (!stall) begin
            if (shift) begin
                window_fresh <= !pass_start & (pass_columns == 3'd6);
                window_phase <= 1'b0;
            end else if (UNITS == 1 && window_fresh && !window_phase) begin
                window_phase <= 1'b1;
            end else begin
                window_fresh <= 1'b0;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (shift) begin
            window_last <= cur_last & (column == cur_last_column);
        end
    end

    // score units
    localparam [63:0] CIRCLE_ROW = {4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd6, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0, 4'd0};
    localparam [63:0] CIRCLE_COLUMN = {4'd2, 4'd1, 4'd0, 4'd0, 4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd6, 4'd6, 4'd5, 4'd4, 4'd3};

    wire [127:0] circle_upper;
    wire [127:0] circle_lower;

    generate
        for (n = 0; n < 16; n = n + 1) begin : g_circle
            localparam [2:0] ROW = CIRCLE_ROW[4*n +: 3];
            localparam [2:0] COLUMN = CIRCLE_COLUMN[4*n +: 3];

            assign circle_upper[8*n +: 8] = window[ROW][8*COLUMN +: 8];
            assign circle_lower[8*n +: 8] = window[ROW + 1][8*COLUMN +: 8];
        end
    endgenerate

    wire         score_valid;
    wire [1:0]   score_tag;
    wire [7:0]   score_upper;
    wire [7:0]   score_lower;

    generate
        if (UNITS == 2) begin : g_two_units
            fast_score u_upper (
                .clk       (unit_clk),
                .rst       (rst),
                .advance   (!stall),
                .in_valid  (window_fresh),
                .in_tag    ({window_last, 1'b1}),
                .centre    (window[3][31:24]),
                .circle    (circle_upper),
                .out_valid (score_valid),
                .out_tag   (score_tag),
                .out_score (score_upper)
            );

            // the lower unit runs in step with the upper one, so its valid and tag are not read
            /* verilator lint_off UNUSEDSIGNAL */
            wire       lower_valid;
            wire [1:0] lower_tag;
            /* verilator lint_on UNUSEDSIGNAL */

            fast_score u_lower (
                .clk       (unit_clk),
                .rst       (rst),
                .advance   (!stall),
                .in_valid  (window_fresh),
                .in_tag    ({window_last, 1'b1}),
                .centre    (window[4][31:24]),
                .circle    (circle_lower),
                .out_valid (lower_valid),
                .out_tag   (lower_tag),
                .out_score (score_lower)
            );
        end else begin : g_one_unit
            // The row choice is registered ahead of the unit, so that it does not lengthen the
            // unit's first stage.
            reg          chosen_valid;
            reg  [1:0]   chosen_tag;
            reg  [7:0]   chosen_centre;
            reg  [127:0] chosen_circle;

            always @(posedge unit_clk) begin
                if (rst) begin
                    chosen_valid <= 1'b0;
                end else if (!stall) begin
                    chosen_valid <= window_fresh;
                end
            end

            always @(posedge unit_clk) begin
                if (!stall) begin
                    chosen_tag <= {window_last & window_phase, window_phase};
                    chosen_centre <= window_phase ? window[4][31:24] : window[3][31:24];
                    chosen_circle <= window_phase ? circle_lower : circle_upper;
                end
            end

            fast_score u_shared (
                .clk       (unit_clk),
                .rst       (rst),
                .advance   (!stall),
                .in_valid  (chosen_valid),
                .in_tag    (chosen_tag),
                .centre    (chosen_centre),
                .circle    (chosen_circle),
                .out_valid (score_valid),
                .out_tag   (score_tag),
                .out_score (score_upper)
            );

            assign score_lower = score_upper;
        end
    endgenerate

    // threshold and suppression window
    wire [58:0]  pass_head = pass_queue[0];
    wire [7:0]   threshold = pass_head[20:13];
    wire [7:0]   upper_kept = (score_upper > threshold) ? score_upper : 8'd0;
    wire [7:0]   lower_kept = (score_lower > threshold) ? score_lower : 8'd0;

    reg  [7:0]   held_upper;
    reg  [7:0]   above_left;
    reg  [7:0]   above_centre;
    reg  [7:0]   above_right;
    reg  [7:0]   below_left;
    reg  [7:0]   below_centre;
    reg  [7:0]   below_right;
    reg  [10:0]  pass_scores;

    wire         column_scored = !stall & score_valid & score_tag[0];
    wire [7:0]   new_upper = (UNITS == 2) ? upper_kept : held_upper;

    assign pass_pop = column_scored & score_tag[1];

    always @(posedge unit_clk) begin
        if (!stall && score_valid && !score_tag[0]) begin
            held_upper <= upper_kept;
        end
    end

    always @(posedge unit_clk) begin
        if (column_scored) begin
            above_left <= above_centre;
            above_centre <= above_right;
            above_right <= new_upper;
            below_left <= below_centre;
            below_centre <= below_right;
            below_right <= lower_kept;
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            pass_scores <= 11'd0;
        end else if (column_scored) begin
            pass_scores <= score_tag[1] ? 11'd0 : pass_scores + 11'd1;
        end
    end

    // decision stage
    reg          decide_fresh;
    reg  [11:0]  decide_x;
    reg          decide_last;
    reg  [50:0]  decide_meta;

    always @(posedge unit_clk) begin
        if (rst) begin
            decide_fresh <= 1'b0;
        end else if (!stall) begin
            decide_fresh <= column_scored & (pass_scores >= 11'd2);
        end
    end

    always @(posedge unit_clk) begin
        if (column_scored) begin
            decide_x <= {1'b0, pass_scores} + 12'd14;
            decide_last <= score_tag[1];
            decide_meta <= {pass_head[58:21], pass_head[12:0]};
        end
    end

    wire [1:0]   decide_octave = decide_meta[50:49];
    wire [11:0]  decide_y = decide_meta[48:37];
    wire [7:0]   decide_row = decide_meta[36:29];
    wire [15:0]  decide_frame = decide_meta[28:13];
    wire [10:0]  decide_width = decide_meta[12:2];
    wire         decide_pass = decide_meta[1];
    wire         decide_last_pass = decide_meta[0];
    wire         decide_go = decide_fresh & !stall;
    wire         earlier_lower = above_centre > above_left;
    wire         later_not_higher = (above_centre >= above_right) & (above_centre >= below_left)
                                  & (above_centre >= below_centre) & (above_centre >= below_right);
    wire         keypoint = decide_go & decide_pass & flag_head[decide_octave] & earlier_lower & later_not_higher;
    wire         next_flag = (below_centre > above_left) & (below_centre > above_centre) & (below_centre > above_right);
    wire [57:0]  keypoint_entry = {decide_octave, decide_x, decide_y, decide_row, above_centre, decide_frame};

    // Keypoint queue, four deep. The pipeline stops while three are held.
    reg  [57:0]  queue [0:3];
    reg  [2:0]   queue_count;
    wire         queue_pop = (queue_count != 3'd0) & kp_ready;
    wire [2:0]   queue_count_next = queue_count + {2'd0, keypoint} - {2'd0, queue_pop};
    wire [57:0]  queue_head = queue[0];
    wire [1:0]   queue_slot = queue_count[1:0] - {1'b0, queue_pop};

    always @(posedge unit_clk) begin
        if (rst) begin
            queue_count <= 3'd0;
            stall <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            stall <= queue_count_next >= 3'd3;
        end
    end

    always @(posedge unit_clk) begin
        if (queue_pop) begin
            for (i = 0; i < 3; i = i + 1) begin
                queue[i] <= queue[i + 1];
            end
        end
        if (keypoint) begin
            queue[queue_slot] <= keypoint_entry;
        end
    end

    assign kp_valid = queue_count != 3'd0;
    assign kp_octave = BASE + queue_head[57:56];
    assign kp_x = queue_head[55:44];
    assign kp_y = queue_head[43:32];
    assign kp_row = queue_head[31:24];
    assign kp_score = queue_head[23:16];
    assign kp_frame = queue_head[15:0];

    // octaves
    generate
        for (o = 0; o < OCTAVES; o = o + 1) begin : g_octave
            localparam DEPTH = (1024 >> (FIRST_OCTAVE + o)) - 31;
            localparam [1:0] INDEX = o;

            // frame descriptors, two deep: {frame, row, width, height, thresh}
            reg  [1:0]  count;
            reg  [54:0] entry [0:1];
            wire [54:0] pushed = {desc_frame[16*o +: 16], desc_row[8*o +: 8], desc_width[11*o +: 11], desc_height[12*o +: 12], desc_thresh[8*o +: 8]};
            wire [7:0]  head_row = entry[0][38:31];
            wire [7:0]  second_row = entry[1][38:31];
            wire        head_potential = (entry[0][30:20] >= 11'd32) & (entry[0][19:8] >= 12'd32);
            wire        second_potential = (entry[1][30:20] >= 11'd32) & (entry[1][19:8] >= 12'd32);

            reg         finishing;
            reg  [2:0]  finish_count;
            reg  [2:0]  held;
            reg  [1:0]  fetch_index;
            reg  [11:0] pass;
            reg  [3:0]  finished;
            reg         done;

            wire        skip = (count != 2'd0) & !finishing & !head_potential;
            wire        retire = skip | (finishing & (finish_count == 3'd0));
            wire        entry_slot = (count == 2'd2) | ((count == 2'd1) & !retire);
            wire        mine = decide_octave == INDEX;
            wire        decided_last = decide_go & mine & decide_last & decide_last_pass;
            wire        pushed_here = keypoint & mine;
            wire        popped_here = queue_pop & (queue_head[57:56] == INDEX);
            wire [2:0]  held_next = held + {2'd0, pushed_here} - {2'd0, popped_here};
            wire        fetch_done = pass_fetched & (fetch_octave == INDEX) & fetch_last_pass;

            always @(posedge unit_clk) begin
                if (rst) begin
                    count <= 2'd0;
                end else begin
                    count <= count + {1'b0, desc_push[o]} - {1'b0, retire};
                end
            end

            always @(posedge unit_clk) begin
                if (retire) begin
                    entry[0] <= entry[1];
                end
                if (desc_push[o]) begin
                    entry[entry_slot] <= pushed;
                end
            end

            always @(posedge unit_clk) begin
                if (rst) begin
                    finishing <= 1'b0;
                    held <= 3'd0;
                    fetch_index <= 2'd0;
                    pass <= 12'd15;
                    finished <= 4'd0;
                    done <= 1'b0;
                end else begin
                    held <= held_next;
                    done <= retire;
                    if (decided_last) begin
                        finishing <= 1'b1;
                    end else if (retire) begin
                        finishing <= 1'b0;
                    end
                    fetch_index <= fetch_index + {1'b0, fetch_done} - {1'b0, retire & (fetch_index != 2'd0)};
                    if (pass_fetched && fetch_octave == INDEX) begin
                        pass <= fetch_last_pass ? 12'd15 : pass + 12'd1;
                    end
                    if (retire) begin
                        finished <= finished + 4'd1;
                    end
                end
            end

            always @(posedge unit_clk) begin
                if (decided_last) begin
                    finish_count <= held_next;
                end else if (popped_here) begin
                    finish_count <= finish_count - 3'd1;
                end
            end

            // pass scheduling
            wire [54:0] fetch_frame = entry[fetch_index[0]];
            wire        fetch_potential = (fetch_frame[30:20] >= 11'd32) & (fetch_frame[19:8] >= 12'd32);
            wire        order_ready;

            if (ORDERED != 0) begin : g_order
                wire [7:0]  ready_distance = written_row[8*o +: 8] - (fetch_frame[38:31] + pass[7:0] + 8'd15);
                wire        pass_ready = !ready_distance[7] & (ready_distance != 8'd0);
                reg         in_order;

                always @(*) begin
                    in_order = 1'b1;
                    for (i = 0; i < OCTAVES; i = i + 1) begin
                        if (i != o && finished_frames[4*i +: 4] - fetch_frame[42:39] >= 4'd8) begin
                            in_order = 1'b0;
                        end
                    end
                end

                assign order_ready = in_order & pass_ready;
            end else begin : g_single
                assign order_ready = 1'b1;
            end

            assign fetch_entries[55*o +: 55] = fetch_frame;
            assign fetch_passes[12*o +: 12] = pass;
            assign candidate[o] = ({1'b0, fetch_index} < {1'b0, count}) & fetch_potential & order_ready;
            assign finished_frames[4*o +: 4] = finished;
            assign frame_done[o] = done;

            // decision cursor: the next centre to decide, as its patch corner
            reg         cursor_valid;
            reg  [7:0]  cursor_row;
            reg  [11:0] cursor_col;

            always @(posedge unit_clk) begin
                if (rst) begin
                    cursor_valid <= 1'b0;
                end else if (decide_go && mine && decide_pass) begin
                    cursor_valid <= !decide_last_pass | !decide_last;
                end
            end

            always @(posedge unit_clk) begin
                if (decide_go && mine && decide_pass) begin
                    cursor_row <= decide_last ? decide_row - 8'd15 : decide_row - 8'd16;
                    cursor_col <= decide_last ? 12'd0 : decide_x - 12'd15;
                end
            end

            // flags of the row below, for the next pass
            wire [10:0] flag_length = decide_width - 11'd31;

            fast_flags #(
                .DEPTH (DEPTH)
            ) u_flags (
                .clk    (unit_clk),
                .push   (decide_go & mine),
                .value  (next_flag),
                .length (flag_length),
                .head   (flag_head[o])
            );

            // protected point: the oldest queued keypoint, else the cursor, else the first
            // frame not yet decided
            reg         queued;
            reg  [7:0]  oldest_row;
            reg  [11:0] oldest_x;

            always @(*) begin
                queued = 1'b0;
                oldest_row = queue[0][31:24];
                oldest_x = queue[0][55:44];
                for (i = 3; i >= 0; i = i - 1) begin
                    if (i < queue_count && queue[i][57:56] == INDEX) begin
                        queued = 1'b1;
                        oldest_row = queue[i][31:24];
                        oldest_x = queue[i][55:44];
                    end
                end
            end

            wire        head_open = (count != 2'd0) & !finishing & head_potential;
            wire        second_open = (count == 2'd2) & second_potential;
            reg         point_valid;
            reg  [7:0]  point_row;
            reg  [11:0] point_col;

            always @(posedge unit_clk) begin
                if (rst) begin
                    point_valid <= 1'b0;
                end else begin
                    point_valid <= queued | cursor_valid | head_open | second_open;
                end
            end

            always @(posedge unit_clk) begin
                if (queued) begin
                    point_row <= oldest_row - 8'd16;
                    point_col <= oldest_x - 12'd16;
                end else if (cursor_valid) begin
                    point_row <= cursor_row;
                    point_col <= cursor_col;
                end else if (head_open) begin
                    point_row <= head_row;
                    point_col <= 12'd0;
                end else begin
                    point_row <= second_row;
                    point_col <= 12'd0;
                end
            end

            assign prot_valid[o] = point_valid;
            assign prot_row[8*o +: 8] = point_row;
            assign prot_col[12*o +: 12] = point_col;
            assign any_frame[o] = (count != 2'd0) | done | finishing;
            assign any_point[o] = point_valid;
        end
    endgenerate

    generate
        if (OCTAVES < 4) begin : g_flag_pad
            assign flag_head[3:OCTAVES] = {(4 - OCTAVES){1'b0}};
        end
    endgenerate

    assign busy_state = (|any_frame) | (|any_point) | fetch_active | next_filling | cur_valid | (queue_count != 3'd0);
    assign busy = busy_state;

endmodule

`default_nettype wire
