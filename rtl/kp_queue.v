`default_nettype none

module kp_queue #(
    parameter LANES = 3
) (
    input  wire                 clk,
    input  wire                 rst,

    // keypoints of the octave-0 detector and of the octave 1 to 3 detector
    input  wire [1:0]           det_valid,
    output wire [1:0]           det_ready,
    input  wire [1:0]           det_octave,
    input  wire [23:0]          det_x,
    input  wire [23:0]          det_y,
    input  wire [15:0]          det_row,
    input  wire [15:0]          det_score,
    input  wire [31:0]          det_frame,
    input  wire [3:0]           frame_done,

    // dispatch to the lanes
    output wire [LANES-1:0]     kp_valid,
    input  wire [LANES-1:0]     kp_ready,
    output wire [12*LANES-1:0]  kp_x,
    output wire [12*LANES-1:0]  kp_y,
    output wire [2*LANES-1:0]   kp_octave,
    output wire [8*LANES-1:0]   kp_score,
    output wire [16*LANES-1:0]  kp_frame,
    output wire [8*LANES-1:0]   kp_row,
    output wire [4*LANES-1:0]   kp_seq,
    output wire [16*LANES-1:0]  kp_time,
    input  wire [LANES-1:0]     prot_valid,
    input  wire [2*LANES-1:0]   prot_octave,

    // end of frame
    output wire                 eof_valid,
    input  wire                 eof_ready,
    output wire [3:0]           eof_seq,
    output wire [15:0]          eof_frame,
    output wire [31:0]          eof_count,
    input  wire                 retire,
    output wire                 eof_issued,

    // protected points, one a ring
    output wire [3:0]           ring_prot_valid,
    output wire [31:0]          ring_prot_row,
    output wire [47:0]          ring_prot_col
);

    integer i;
    genvar k;

    // entry: {frame, score, row, y, x}
    function [55:0] pack;
        input [11:0] x;
        input [11:0] y;
        input [7:0]  row;
        input [7:0]  score;
        input [15:0] frame;
        begin
            pack = {frame, score, row, y, x};
        end
    endfunction

    // rings of 32, 16, 8 and 8 entries in one SRAM
    function [5:0] ring_address;
        input [1:0] ring;
        input [4:0] index;
        begin
            case (ring)
                2'd0: ring_address = {1'b0, index};
                2'd1: ring_address = {2'b10, index[3:0]};
                2'd2: ring_address = {3'b110, index[2:0]};
                default: ring_address = {3'b111, index[2:0]};
            endcase
        end
    endfunction

    function [5:0] ring_size;
        input [1:0] ring;
        begin
            case (ring)
                2'd0: ring_size = 6'd32;
                2'd1: ring_size = 6'd16;
                default: ring_size = 6'd8;
            endcase
        end
    endfunction

    reg  [4:0]   write_index [0:3];
    reg  [4:0]   read_index [0:3];
    reg  [5:0]   count [0:3];
    reg  [3:0]   head_valid;
    reg  [55:0]  head [0:3];
    reg  [3:0]   loading;

    // entry: the two detectors take turns
    reg          turn;
    wire [1:0]   entry_ring = det_octave;
    wire         room0 = count[0] != 6'd32;
    wire         room1 = count[entry_ring] != ring_size(entry_ring);
    wire         want0 = det_valid[0] & room0;
    wire         want1 = det_valid[1] & room1;
    wire         take1 = want1 & (!want0 | turn);
    wire         take0 = want0 & !take1;
    wire         take = take0 | take1;
    wire [1:0]   take_ring = take1 ? entry_ring : 2'd0;
    wire [55:0]  take_entry = take1 ? pack(det_x[23:12], det_y[23:12], det_row[15:8], det_score[15:8], det_frame[31:16])
                                    : pack(det_x[11:0], det_y[11:0], det_row[7:0], det_score[7:0], det_frame[15:0]);

    assign det_ready = {take1, take0};

    always @(posedge clk) begin
        if (rst) begin
            turn <= 1'b0;
        end else if (take) begin
            turn <= take0;
        end
    end

    // ring memory, written through a register
    reg          write_enable;
    reg  [5:0]   write_address;
    reg  [63:0]  write_data;
    reg          read_enable;
    reg  [5:0]   read_address;
    // the top byte of an entry is spare
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            write_address <= ring_address(take_ring, write_index[take_ring]);
            write_data <= {8'd0, take_entry};
        end
    end

    sram_1r1w_64x64 u_ring_ram (
        .clk   (clk),
        .re    (read_enable),
        .raddr (read_address),
        .rdata (read_data),
        .we    (write_enable),
        .waddr (write_address),
        .wdata (write_data)
    );

    // dispatch
    reg  [15:0]  oldest_frame;
    reg  [3:0]   sequence_number;
    reg  [3:0]   outstanding;
    reg  [23:0]  dispatched;
    reg  [15:0]  cycles;
    reg  [1:0]   ring_turn;
    reg  [1:0]   lane_turn;
    reg  [1:0]   recent [2:3];
    reg  [2:0]   pending_done [0:3];

    reg          offer;
    reg  [1:0]   offer_lane;
    reg  [1:0]   offer_ring;
    reg  [55:0]  offer_entry;
    reg  [3:0]   offer_seq;
    reg          eof_offer;
    reg  [3:0]   eof_offer_seq;
    reg  [15:0]  eof_offer_frame;
    reg  [23:0]  eof_offer_count;

    wire [LANES-1:0] offer_lanes;
    wire         handed = offer & (|(offer_lanes & kp_ready));
    wire         eof_handed = eof_offer & eof_ready;
    wire         room_for_sequence = outstanding != 4'd15;
    wire         idle_port = !offer & !eof_offer & room_for_sequence;

    // a second octave-2 or octave-3 load waits for the first
    reg  [3:0]   octave_loading;

    always @(*) begin
        octave_loading = 4'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (prot_valid[i]) begin
                octave_loading[prot_octave[2*i +: 2]] = 1'b1;
            end
        end
        octave_loading[2] = octave_loading[2] | (recent[2] != 2'd0);
        octave_loading[3] = octave_loading[3] | (recent[3] != 2'd0);
    end

    reg  [3:0]   eligible;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            eligible[i] = head_valid[i] & (head[i][55:40] == oldest_frame) & ((i < 2) | !octave_loading[i]);
        end
    end

    // rings take turns, from the ring after the last one served
    reg  [1:0]   ring_pick;
    reg  [1:0]   ring_place;

    always @(*) begin
        ring_pick = ring_turn;
        for (i = 3; i >= 0; i = i - 1) begin
            ring_place = ring_turn + i[1:0];
            if (eligible[ring_place]) begin
                ring_pick = ring_place;
            end
        end
    end

    // lanes likewise
    localparam [2:0] LANE_COUNT = LANES[2:0];
    localparam [1:0] LAST_LANE = LANE_COUNT[1:0] - 2'd1;

    reg  [1:0]   lane_pick;
    reg  [2:0]   lane_sum;
    reg  [1:0]   lane_place;
    wire [3:0]   ready_lanes = {{(4 - LANES){1'b0}}, kp_ready};

    always @(*) begin
        lane_pick = lane_turn;
        for (i = LANES - 1; i >= 0; i = i - 1) begin
            lane_sum = {1'b0, lane_turn} + {1'b0, i[1:0]};
            lane_place = (lane_sum >= LANE_COUNT) ? lane_sum[1:0] - LANE_COUNT[1:0] : lane_sum[1:0];
            if (ready_lanes[lane_place]) begin
                lane_pick = lane_place;
            end
        end
    end

    wire         dispatch = idle_port & (|eligible) & (|kp_ready);

    // end of frame: every octave has finished the oldest frame and no ring holds one of its
    // keypoints
    reg          frame_complete;

    always @(*) begin
        frame_complete = 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
            if (pending_done[i] == 3'd0) begin
                frame_complete = 1'b0;
            end
            if (count[i] != 6'd0 && !(head_valid[i] && head[i][55:40] != oldest_frame)) begin
                frame_complete = 1'b0;
            end
        end
    end

    wire         close_frame = idle_port & !dispatch & frame_complete;

    always @(posedge clk) begin
        if (rst) begin
            offer <= 1'b0;
            eof_offer <= 1'b0;
        end else begin
            if (dispatch) begin
                offer <= 1'b1;
            end else if (handed) begin
                offer <= 1'b0;
            end
            if (close_frame) begin
                eof_offer <= 1'b1;
            end else if (eof_handed) begin
                eof_offer <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (dispatch) begin
            offer_lane <= lane_pick;
            offer_ring <= ring_pick;
            offer_entry <= head[ring_pick];
            offer_seq <= sequence_number;
        end
        if (close_frame) begin
            eof_offer_seq <= sequence_number;
            eof_offer_frame <= oldest_frame;
            eof_offer_count <= dispatched;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            oldest_frame <= 16'd0;
            sequence_number <= 4'd0;
            outstanding <= 4'd0;
            dispatched <= 24'd0;
            cycles <= 16'd0;
            ring_turn <= 2'd0;
            lane_turn <= 2'd0;
            recent[2] <= 2'd0;
            recent[3] <= 2'd0;
        end else begin
            cycles <= cycles + 16'd1;
            outstanding <= outstanding + {3'd0, handed | eof_handed} - {3'd0, retire};
            if (handed || eof_handed) begin
                sequence_number <= sequence_number + 4'd1;
            end
            if (handed) begin
                dispatched <= dispatched + 24'd1;
            end else if (eof_handed) begin
                dispatched <= 24'd0;
            end
            if (eof_handed) begin
                oldest_frame <= oldest_frame + 16'd1;
            end
            if (dispatch) begin
                ring_turn <= ring_pick + 2'd1;
                lane_turn <= (lane_pick == LAST_LANE) ? 2'd0 : lane_pick + 2'd1;
            end
            for (i = 2; i < 4; i = i + 1) begin
                if (handed && offer_ring == i[1:0]) begin
                    recent[i] <= 2'd3;
                end else if (recent[i] != 2'd0) begin
                    recent[i] <= recent[i] - 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (rst) begin
                pending_done[i] <= 3'd0;
            end else begin
                pending_done[i] <= pending_done[i] + {2'd0, frame_done[i]} - {2'd0, eof_handed};
            end
        end
    end

    // rings
    wire [3:0]   handed_ring = handed ? (4'd1 << offer_ring) : 4'd0;
    wire [3:0]   taken_ring = take ? (4'd1 << take_ring) : 4'd0;

    // head reload: read at the ring's read index, data a cycle after the read
    reg  [1:0]   load_pick;
    reg          load_any;
    reg          load_stage;
    reg  [1:0]   load_stage_ring;
    reg          load_return;
    reg  [1:0]   load_return_ring;

    always @(*) begin
        load_pick = 2'd0;
        load_any = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (!head_valid[i] && !loading[i] && count[i] != 6'd0 && !handed_ring[i]) begin
                load_pick = i[1:0];
                load_any = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_enable <= 1'b0;
            load_stage <= 1'b0;
            load_return <= 1'b0;
        end else begin
            read_enable <= load_any;
            load_stage <= load_any;
            load_return <= load_stage;
        end
    end

    always @(posedge clk) begin
        if (load_any) begin
            read_address <= ring_address(load_pick, read_index[load_pick]);
        end
        load_stage_ring <= load_pick;
        load_return_ring <= load_stage_ring;
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_ring
            localparam [1:0] RING = k;
            localparam [4:0] MASK = (k == 0) ? 5'd31 : (k == 1) ? 5'd15 : 5'd7;

            wire left = handed_ring[k];
            wire entered = taken_ring[k];
            wire empty_after = (count[k] - {5'd0, left}) == 6'd0;
            wire bypass = entered & empty_after;
            wire loaded = load_return & (load_return_ring == RING);

            always @(posedge clk) begin
                if (rst) begin
                    write_index[k] <= 5'd0;
                    read_index[k] <= 5'd0;
                    count[k] <= 6'd0;
                    head_valid[k] <= 1'b0;
                    loading[k] <= 1'b0;
                end else begin
                    count[k] <= count[k] + {5'd0, entered} - {5'd0, left};
                    if (entered) begin
                        write_index[k] <= (write_index[k] + 5'd1) & MASK;
                    end
                    if (left) begin
                        read_index[k] <= (read_index[k] + 5'd1) & MASK;
                    end
                    if (bypass || loaded) begin
                        head_valid[k] <= 1'b1;
                    end else if (left) begin
                        head_valid[k] <= 1'b0;
                    end
                    if (load_any && load_pick == RING) begin
                        loading[k] <= 1'b1;
                    end else if (loaded) begin
                        loading[k] <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (bypass) begin
                    head[k] <= take_entry;
                end else if (loaded) begin
                    head[k] <= read_data[55:0];
                end
            end

            // Protected point of the ring: the head. After a dispatch it holds the dispatched
            // keypoint for three cycles and until the next head is loaded, so that it overlaps
            // the lane's own point.
            reg        point_valid;
            reg  [7:0] point_row;
            reg [11:0] point_col;
            reg  [1:0] hold;

            always @(posedge clk) begin
                if (rst) begin
                    point_valid <= 1'b0;
                    hold <= 2'd0;
                end else begin
                    if (left) begin
                        hold <= 2'd3;
                    end else if (hold != 2'd0) begin
                        hold <= hold - 2'd1;
                    end
                    if (hold == 2'd0 && !left) begin
                        if (head_valid[k]) begin
                            point_valid <= 1'b1;
                        end else if (count[k] == 6'd0) begin
                            point_valid <= 1'b0;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (hold == 2'd0 && !left && head_valid[k]) begin
                    point_row <= head[k][31:24] - 8'd16;
                    point_col <= head[k][11:0] - 12'd16;
                end
            end

            assign ring_prot_valid[k] = point_valid;
            assign ring_prot_row[8*k +: 8] = point_row;
            assign ring_prot_col[12*k +: 12] = point_col;
        end
    endgenerate

    // ports
    genvar l;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            assign offer_lanes[l] = offer & (offer_lane == l);
            assign kp_valid[l] = offer_lanes[l];
            assign kp_x[12*l +: 12] = offer_entry[11:0];
            assign kp_y[12*l +: 12] = offer_entry[23:12];
            assign kp_row[8*l +: 8] = offer_entry[31:24];
            assign kp_score[8*l +: 8] = offer_entry[39:32];
            assign kp_frame[16*l +: 16] = offer_entry[55:40];
            assign kp_octave[2*l +: 2] = offer_ring;
            assign kp_seq[4*l +: 4] = offer_seq;
            assign kp_time[16*l +: 16] = cycles;
        end
    endgenerate

    assign eof_valid = eof_offer;
    assign eof_seq = eof_offer_seq;
    assign eof_frame = eof_offer_frame;
    assign eof_count = {8'd0, eof_offer_count};
    assign eof_issued = eof_handed;

endmodule

`default_nettype wire
