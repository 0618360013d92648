module lane_pack #(
    parameter LANE_INDEX = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         capture,
    input  wire [11:0]  capture_x,
    input  wire [11:0]  capture_y,
    input  wire [1:0]   capture_octave,
    input  wire [5:0]   capture_bin,
    input  wire [7:0]   capture_score,
    input  wire [15:0]  capture_frame,
    input  wire [3:0]   capture_seq,
    input  wire [15:0]  capture_time,
    output wire         busy,

    input  wire [1:0]   mean_valid,
    input  wire [1:0]   mean_kind,
    input  wire [511:0] descriptor,

    output wire         rec_valid,
    input  wire         rec_ready,
    output wire [639:0] rec_data,
    output wire [3:0]   rec_seq
);

localparam [1:0] LANE = LANE_INDEX;

// header of the descriptor in progress
reg  [11:0] x;
reg  [11:0] y;
reg  [1:0]  octave;
reg  [5:0]  bin;
reg  [7:0]  score;
reg  [15:0] frame;
reg  [3:0]  seq;
reg  [15:0] start_time;

always @(posedge clk) begin
    if (capture) begin
        x <= capture_x;
        y <= capture_y;
        octave <= capture_octave;
        bin <= capture_bin;
        score <= capture_score;
        frame <= capture_frame;
        seq <= capture_seq;
        start_time <= capture_time;
    end
end

// The descriptor bits come straight from the comparison network, so the rotated means
// stay in place from the capture until the record is accepted.
reg         holding;
reg         complete;
reg  [5:0]  count;
wire [1:0]  arrivals = mean_valid & mean_kind;
wire [5:0]  count_next = count + {5'd0, arrivals[0]} + {5'd0, arrivals[1]};

always @(posedge clk) begin
    if (rst) begin
        holding <= 1'b0;
        complete <= 1'b0;
        count <= 6'd0;
    end else if (capture) begin
        holding <= 1'b1;
        complete <= 1'b0;
        count <= 6'd0;
    end else begin
        count <= count_next;
        if (holding && count_next == 6'd43) begin
            complete <= 1'b1;
        end
        if (complete && rec_ready) begin
            holding <= 1'b0;
            complete <= 1'b0;
        end
    end
end

assign busy = holding;
assign rec_valid = complete;
assign rec_seq = seq;

wire [127:0] header = {start_time, 14'd0, LANE, 32'd0, 8'd1, frame, score, bin, octave, y, x};

assign rec_data = {descriptor, header};

endmodule
