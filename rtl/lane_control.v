module lane_control (
    input  wire         clk,
    input  wire         rst,

    input  wire         kp_valid,
    output wire         kp_ready,
    input  wire [11:0]  kp_x,
    input  wire [11:0]  kp_y,
    input  wire [1:0]   kp_octave,
    input  wire [7:0]   kp_score,
    input  wire [15:0]  kp_frame,
    input  wire [3:0]   kp_seq,
    input  wire [15:0]  kp_time,

    output wire         load_start,
    output wire         load_buffer,
    input  wire         load_busy,
    input  wire         load_done,
    input  wire         load_done_buffer,

    output wire         gather_start,
    output wire         gather_kind,
    output wire         gather_buffer,
    input  wire         gather_idle,

    output wire         first_start,
    input  wire         bin_valid,
    input  wire [5:0]   bin,

    output wire         capture,
    output wire [11:0]  capture_x,
    output wire [11:0]  capture_y,
    output wire [1:0]   capture_octave,
    output wire [5:0]   capture_bin,
    output wire [7:0]   capture_score,
    output wire [15:0]  capture_frame,
    output wire [3:0]   capture_seq,
    output wire [15:0]  capture_time,
    input  wire         pack_busy,

    output wire         lane_busy
);

localparam [1:0] FREE = 2'd0;
localparam [1:0] LOADING = 2'd1;
localparam [1:0] READY = 2'd2;
localparam [1:0] ACTIVE = 2'd3;

localparam [2:0] IDLE = 3'd0;
localparam [2:0] FIRST = 3'd1;
localparam [2:0] ORIENT = 3'd2;
localparam [2:0] TURN_WAIT = 3'd3;
localparam [2:0] SECOND = 3'd4;

integer b;

reg  [1:0]  buffer_state [0:1];
reg         next_load;
reg         next_gather;
reg  [2:0]  phase;
reg  [5:0]  held_bin;

// keypoints of the two patch buffers
reg  [11:0] meta_x [0:1];
reg  [11:0] meta_y [0:1];
reg  [1:0]  meta_octave [0:1];
reg  [7:0]  meta_score [0:1];
reg  [15:0] meta_frame [0:1];
reg  [3:0]  meta_seq [0:1];
reg  [15:0] meta_time [0:1];

assign kp_ready = !load_busy && buffer_state[next_load] == FREE;

wire accept = kp_valid & kp_ready;

assign load_start = accept;
assign load_buffer = next_load;

always @(posedge clk) begin
    if (accept) begin
        meta_x[next_load] <= kp_x;
        meta_y[next_load] <= kp_y;
        meta_octave[next_load] <= kp_octave;
        meta_score[next_load] <= kp_score;
        meta_frame[next_load] <= kp_frame;
        meta_seq[next_load] <= kp_seq;
        meta_time[next_load] <= kp_time;
    end
end

// gather sequence: bin-0 gather, orientation and table read, rotated gather
wire other_ready = buffer_state[!next_gather] == READY;
wire this_ready = buffer_state[next_gather] == READY;
wire turn_start = ((phase == ORIENT && bin_valid) || phase == TURN_WAIT) && !pack_busy;
wire turn_done = phase == SECOND && gather_idle;
assign first_start = (phase == IDLE && this_ready && gather_idle) || (turn_done && other_ready);

assign gather_start = first_start | turn_start;
assign gather_kind = turn_start;
assign gather_buffer = (first_start && turn_done) ? !next_gather : next_gather;
assign capture = turn_start;

always @(posedge clk) begin
    if (rst) begin
        next_load <= 1'b0;
        next_gather <= 1'b0;
        phase <= IDLE;
        for (b = 0; b < 2; b = b + 1) begin
            buffer_state[b] <= FREE;
        end
    end else begin
        if (accept) begin
            buffer_state[next_load] <= LOADING;
            next_load <= !next_load;
        end
        if (load_done) begin
            buffer_state[load_done_buffer] <= READY;
        end

        if (turn_done) begin
            buffer_state[next_gather] <= FREE;
            next_gather <= !next_gather;
            phase <= IDLE;
        end

        if (first_start) begin
            buffer_state[gather_buffer] <= ACTIVE;
            phase <= FIRST;
        end

        if (phase == FIRST && gather_idle) begin
            phase <= ORIENT;
        end

        if (phase == ORIENT && bin_valid) begin
            phase <= TURN_WAIT;
        end

        if (turn_start) begin
            phase <= SECOND;
        end
    end
end

always @(posedge clk) begin
    if (phase == ORIENT && bin_valid) begin
        held_bin <= bin;
    end
end

// header of the descriptor entering the rotated gather
assign capture_x = meta_x[next_gather];
assign capture_y = meta_y[next_gather];
assign capture_octave = meta_octave[next_gather];
assign capture_bin = (phase == ORIENT) ? bin : held_bin;
assign capture_score = meta_score[next_gather];
assign capture_frame = meta_frame[next_gather];
assign capture_seq = meta_seq[next_gather];
assign capture_time = meta_time[next_gather];

assign lane_busy = buffer_state[0] != FREE || buffer_state[1] != FREE || phase != IDLE || pack_busy;

endmodule
