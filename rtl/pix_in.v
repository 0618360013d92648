`default_nettype none

module pix_in (
    input  wire         clk,
    input  wire         rst,

    // pixel stream
    input  wire [63:0]  pix_tdata,
    input  wire         pix_tvalid,
    input  wire         pix_tuser,
    input  wire         pix_tlast,
    output wire         pix_tready,

    // configuration
    input  wire         cfg_en,
    input  wire         copy_busy,
    input  wire [10:0]  cfg_width,
    input  wire [11:0]  cfg_height,
    input  wire [31:0]  cfg_thresh,

    // status
    output wire         frame_open,
    output wire [15:0]  frames_opened,
    output wire         err_short_line,
    output wire         err_long_line,
    output wire         err_short_frame,
    output wire         err_stray,
    output wire         frontend_busy,
    input  wire         eof_issued,

    // octave-0 words
    output wire         word_valid,
    input  wire         word_ready,
    output wire [127:0] word_data,
    output wire [5:0]   word_index,
    output wire         word_last,
    output wire         word_first,
    output wire [10:0]  frame_width,
    output wire [11:0]  frame_height,
    output wire [31:0]  frame_thresh,
    output wire [15:0]  frame_number
);

    localparam [1:0] PAD_NONE = 2'd0;
    localparam [1:0] PAD_LINE = 2'd1;
    localparam [1:0] PAD_FRAME = 2'd2;

    // Two frames may be open or awaiting their end-of-frame token at once. A third start of frame
    // waits, which bounds every per-frame queue behind this unit.
    localparam [1:0] FRAMES_IN_FLIGHT = 2'd2;

    integer i;

    // input register beside the pins
    reg          ready;
    reg          in_valid;
    reg  [63:0]  in_data;
    reg          in_user;
    reg          in_last;
    reg          in_allowed;
    reg  [54:0]  in_config;

    // The configuration is sampled with each beat, so a frame takes the values current when its
    // first beat was accepted, however long that beat then waits.
    always @(posedge clk) begin
        in_data <= pix_tdata;
        in_user <= pix_tuser;
        in_last <= pix_tlast;
        in_allowed <= cfg_en & !copy_busy;
        in_config <= {cfg_thresh, cfg_height, cfg_width};
    end

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= pix_tvalid & ready;
        end
    end

    // beat queue, four deep: {allowed, last, user, data}
    reg  [66:0]  queue [0:3];
    reg  [2:0]   queue_count;
    wire         pop;
    wire [2:0]   queue_after_pop = queue_count - {2'd0, pop};
    wire [66:0]  head = queue[0];
    wire [63:0]  head_data = head[63:0];
    wire         head_user = head[64];
    wire         head_last = head[65];
    wire         head_allowed = head[66];
    wire         have = queue_count != 3'd0;

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_after_pop + {2'd0, in_valid};
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            for (i = 0; i < 3; i = i + 1) begin
                queue[i] <= queue[i + 1];
            end
        end
        if (in_valid) begin
            queue[queue_after_pop[1:0]] <= {in_allowed, in_last, in_user, in_data};
        end
    end

    // configuration of each start of frame waiting in the queue, three deep
    reg  [54:0]  config_queue [0:2];
    reg  [1:0]   config_count;
    wire         in_start = in_valid & in_user & in_allowed;
    wire         config_pop;
    wire [1:0]   config_after_pop = config_count - {1'b0, config_pop};
    wire [2:0]   starts_waiting = {1'b0, config_count} + {2'd0, in_start};

    always @(posedge clk) begin
        if (rst) begin
            config_count <= 2'd0;
        end else begin
            config_count <= config_after_pop + {1'b0, in_start};
        end
    end

    always @(posedge clk) begin
        if (config_pop) begin
            config_queue[0] <= config_queue[1];
            config_queue[1] <= config_queue[2];
        end
        if (in_start) begin
            config_queue[config_after_pop] <= in_config;
        end
    end

    // Frames open on a registered copy flag, which keeps the input port off the queue's enables.
    // Beats are tagged with the flag as it was when they were taken.
    reg          copying;

    always @(posedge clk) begin
        if (rst) begin
            copying <= 1'b1;
        end else begin
            copying <= copy_busy;
        end
    end

    // frame state
    reg          open;
    reg  [11:0]  row;
    reg  [6:0]   beat;
    reg          discard;
    reg  [1:0]   pad;
    reg  [2:0]   pace;
    reg  [1:0]   in_flight;
    reg  [15:0]  frames;
    reg  [10:0]  width;
    reg  [11:0]  height;
    reg  [31:0]  thresh;
    reg  [15:0]  number;
    reg          first_pending;

    reg          word_full;
    reg  [127:0] word_value;
    reg  [5:0]   word_position;
    reg          word_end;
    reg          word_start;
    reg  [63:0]  low_half;

    wire [9:0]   width_less = width[9:0] - 10'd1;
    wire [6:0]   last_beat_index = width_less[9:3];
    wire         last_beat = beat == last_beat_index;
    wire         last_row = row == height - 12'd1;
    wire         paced = (pace == 3'd0) & !word_full;

    // next action
    reg          emit;
    reg          emit_zero;
    reg          start_frame;
    reg          take;
    reg          stop_discard;
    reg          start_discard;
    reg  [1:0]   pad_next;
    reg          flag_short_line;
    reg          flag_long_line;
    reg          flag_short_frame;
    reg          flag_stray;

    always @(*) begin
        emit = 1'b0;
        emit_zero = 1'b0;
        start_frame = 1'b0;
        take = 1'b0;
        stop_discard = 1'b0;
        start_discard = 1'b0;
        pad_next = pad;
        flag_short_line = 1'b0;
        flag_long_line = 1'b0;
        flag_short_frame = 1'b0;
        flag_stray = 1'b0;
        if (pad != PAD_NONE) begin
            if (paced) begin
                emit = 1'b1;
                emit_zero = 1'b1;
                if (last_beat && (pad == PAD_LINE || last_row)) begin
                    pad_next = PAD_NONE;
                end
            end
        end else if (have && discard) begin
            if (head_user) begin
                stop_discard = 1'b1;
            end else begin
                take = 1'b1;
                stop_discard = head_last;
            end
        end else if (have && !open) begin
            if (head_user && head_allowed) begin
                if (paced && in_flight != FRAMES_IN_FLIGHT && !copying) begin
                    start_frame = 1'b1;
                    emit = 1'b1;
                    take = 1'b1;
                    if (head_last) begin
                        flag_short_line = 1'b1;
                        pad_next = PAD_LINE;
                    end
                end
            end else begin
                take = 1'b1;
                flag_stray = 1'b1;
            end
        end else if (have) begin
            if (head_user) begin
                flag_short_frame = 1'b1;
                pad_next = PAD_FRAME;
            end else if (paced) begin
                emit = 1'b1;
                take = 1'b1;
                if (last_beat && !head_last) begin
                    flag_long_line = 1'b1;
                    start_discard = 1'b1;
                end else if (!last_beat && head_last) begin
                    flag_short_line = 1'b1;
                    pad_next = PAD_LINE;
                end
            end
        end
    end

    assign pop = take;
    assign config_pop = start_frame;

    // pixels of the beat, those past the line's width cleared
    reg  [63:0]  pixels;
    wire [2:0]   last_pixel = width_less[2:0];

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (emit_zero || (last_beat && !start_frame && i > last_pixel)) begin
                pixels[8*i +: 8] = 8'd0;
            end else begin
                pixels[8*i +: 8] = head_data[8*i +: 8];
            end
        end
    end

    // beat position
    wire         beat_even = start_frame | !beat[0];
    wire         row_done = emit & !start_frame & last_beat;

    always @(posedge clk) begin
        if (rst) begin
            open <= 1'b0;
            row <= 12'd0;
            beat <= 7'd0;
            discard <= 1'b0;
            pad <= PAD_NONE;
            pace <= 3'd0;
            in_flight <= 2'd0;
            frames <= 16'd0;
            first_pending <= 1'b0;
        end else begin
            pad <= pad_next;
            if (start_discard) begin
                discard <= 1'b1;
            end else if (stop_discard) begin
                discard <= 1'b0;
            end
            if (emit) begin
                pace <= 3'd7;
            end else if (pace != 3'd0) begin
                pace <= pace - 3'd1;
            end
            in_flight <= in_flight + {1'b0, start_frame} - {1'b0, eof_issued};
            if (start_frame) begin
                open <= 1'b1;
                row <= 12'd0;
                beat <= 7'd1;
                frames <= frames + 16'd1;
                first_pending <= 1'b1;
            end else if (row_done) begin
                beat <= 7'd0;
                row <= row + 12'd1;
                if (last_row) begin
                    open <= 1'b0;
                end
            end else if (emit) begin
                beat <= beat + 7'd1;
            end
            if (emit && !beat_even) begin
                first_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start_frame) begin
            width <= config_queue[0][10:0];
            height <= config_queue[0][22:11];
            thresh <= config_queue[0][54:23];
            number <= frames;
        end
    end

    // Two beats make a word. A line of an odd number of beats ends on half a word.
    wire         word_complete = emit & (!beat_even | row_done);

    always @(posedge clk) begin
        if (emit && beat_even) begin
            low_half <= pixels;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            word_full <= 1'b0;
        end else if (word_complete) begin
            word_full <= 1'b1;
        end else if (word_ready) begin
            word_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (word_complete) begin
            word_value <= beat_even ? {64'd0, pixels} : {pixels, low_half};
            word_position <= beat[6:1];
            word_end <= last_beat;
            word_start <= first_pending | start_frame;
        end
    end

    // pix_tready, registered beside its pin
    wire [2:0]   room_needed = queue_count + {2'd0, in_valid} + {2'd0, ready};

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= !copy_busy & (pad_next == PAD_NONE) & (room_needed <= 3'd3) & (starts_waiting + {2'd0, ready} <= 3'd2);
        end
    end

    // status pulses
    reg  [3:0]   flags;

    always @(posedge clk) begin
        if (rst) begin
            flags <= 4'd0;
        end else begin
            flags <= {flag_stray, flag_short_frame, flag_long_line, flag_short_line};
        end
    end

    assign pix_tready = ready;
    assign frame_open = open;
    assign frames_opened = frames;
    assign err_short_line = flags[0];
    assign err_long_line = flags[1];
    assign err_short_frame = flags[2];
    assign err_stray = flags[3];
    // a start of frame already taken counts as a frame in progress
    assign frontend_busy = open | (in_flight != 2'd0) | (starts_waiting != 3'd0);

    assign word_valid = word_full;
    assign word_data = word_value;
    assign word_index = word_position;
    assign word_last = word_end;
    assign word_first = word_start;
    assign frame_width = width;
    assign frame_height = height;
    assign frame_thresh = thresh;
    assign frame_number = number;

endmodule

`default_nettype wire
