`default_nettype none

module line_buffer #(
    parameter LANES = 3
) (
    input  wire                  clk,
    input  wire                  rst,

    // writers, one an octave
    input  wire [3:0]            wr_req,
    input  wire [31:0]           wr_row,
    input  wire [23:0]           wr_word,
    input  wire [3:0]            wr_last,
    input  wire [511:0]          wr_data,
    output wire [3:0]            wr_grant,
    output wire [31:0]           written_row,
    output wire [27:0]           written_words,

    // Only row mod 32 addresses an SRAM, so the upper bits of the read rows are not used.
    /* verilator lint_off UNUSEDSIGNAL */

    // octave builder reads, octaves 0 to 2
    input  wire [2:0]            ob_req,
    input  wire [23:0]           ob_row,
    input  wire [17:0]           ob_word,
    output wire [2:0]            ob_grant,
    output wire [2:0]            ob_valid,
    output wire [383:0]          ob_data,

    // detector reads, port 0 for octave 0 and port 1 for octaves 1 to 3
    input  wire [1:0]            det_req,
    input  wire [3:0]            det_octave,
    input  wire [15:0]           det_row,
    input  wire [11:0]           det_word,
    input  wire [5:0]            det_tag,
    output wire [1:0]            det_grant,
    output wire [1:0]            det_valid,
    output wire [5:0]            det_valid_tag,
    output wire [255:0]          det_data,

    // patch loaders, two channels a lane
    input  wire [2*LANES-1:0]    lb_rd_req,
    input  wire [4*LANES-1:0]    lb_rd_octave,
    input  wire [16*LANES-1:0]   lb_rd_row,
    input  wire [12*LANES-1:0]   lb_rd_word,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [2*LANES-1:0]    lb_rd_grant,
    output wire [2*LANES-1:0]    lb_rd_data_valid,
    output wire [256*LANES-1:0]  lb_rd_data,

    // protected points
    input  wire [LANES-1:0]      prot_valid,
    input  wire [2*LANES-1:0]    prot_octave,
    input  wire [8*LANES-1:0]    prot_row,
    input  wire [12*LANES-1:0]   prot_col,
    input  wire [3:0]            det_prot_valid,
    input  wire [31:0]           det_prot_row,
    input  wire [47:0]           det_prot_col,
    input  wire [3:0]            queue_prot_valid,
    input  wire [31:0]           queue_prot_row,
    input  wire [47:0]           queue_prot_col
);

    localparam CHANNELS = 2 * LANES;

    integer i;
    integer d;
    genvar k;
    genvar n;

    // {SRAM, address} of a word
    function [11:0] locate;
        input [1:0] octave;
        input [4:0] row;
        input [5:0] word;
        begin
            case (octave)
                2'd0: locate = {1'b0, row[1:0], word[0], row[4:2], word[5:1]};
                2'd1: locate = {2'b10, row[0], word[0], row[4:1], word[4:1]};
                2'd2: locate = {3'b110, word[0], row[4:0], word[3:1]};
                default: locate = {4'b1110, row[4:0], word[2:0]};
            endcase
        end
    endfunction

    // (row, column) comes before the protected point (point_row, point_col), rows compared by
    // their signed difference modulo 256
    function precedes;
        input       point_valid;
        input [7:0] point_row;
        input [11:0] point_col;
        input [7:0] row;
        input [9:0] column;
        reg   [7:0] distance;
        begin
            distance = point_row - row;
            precedes = !point_valid | (!distance[7] & (distance != 8'd0)) | ((distance == 8'd0) & ({2'b00, column} < point_col));
        end
    endfunction

    // a channel ranks after the last grant when some lower channel was granted
    function after_last_next;
        input [7:0] granted;
        input integer channel;
        integer j;
        begin
            after_last_next = 1'b0;
            for (j = 0; j < channel; j = j + 1) begin
                after_last_next = after_last_next | granted[j];
            end
        end
    endfunction

    // index of a one-hot channel
    function [2:0] place_of;
        input [7:0] onehot;
        integer j;
        begin
            place_of = 3'd0;
            for (j = 0; j < 8; j = j + 1) begin
                if (onehot[j]) begin
                    place_of = j[2:0];
                end
            end
        end
    endfunction

    // client locations
    wire [11:0] write_place [0:3];
    wire [11:0] build_place [0:2];
    wire [11:0] detect_place [0:1];
    wire [11:0] load_place [0:7];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_write_place
            localparam [1:0] OCTAVE = k;
            assign write_place[k] = locate(OCTAVE, wr_row[8*k +: 5], wr_word[6*k +: 6]);
        end
        for (k = 0; k < 3; k = k + 1) begin : g_build_place
            localparam [1:0] OCTAVE = k;
            assign build_place[k] = locate(OCTAVE, ob_row[8*k +: 5], ob_word[6*k +: 6]);
        end
        for (k = 0; k < 2; k = k + 1) begin : g_detect_place
            assign detect_place[k] = locate(det_octave[2*k +: 2], det_row[8*k +: 5], det_word[6*k +: 6]);
        end
        for (k = 0; k < 8; k = k + 1) begin : g_load_place
            if (k < CHANNELS) begin : g_used
                assign load_place[k] = locate(lb_rd_octave[2*k +: 2], lb_rd_row[8*k +: 5], lb_rd_word[6*k +: 6]);
            end else begin : g_unused
                assign load_place[k] = 12'hfff;
            end
        end
    endgenerate

    // write release
    // Every point is registered once here, so all of them describe the same earlier cycle, and the
    // check is registered again. A write is granted only on a check made for the same request, and
    // a stale check is safe because the protected points only move forward.
    reg  [LANES-1:0]   lane_valid;
    reg  [2*LANES-1:0] lane_octave;
    reg  [8*LANES-1:0] lane_row;
    reg  [12*LANES-1:0] lane_col;
    reg  [3:0]         release_ok;
    reg  [3:0]         request_held;
    reg  [3:0]         release_now;

    always @(posedge clk) begin
        if (rst) begin
            lane_valid <= {LANES{1'b0}};
        end else begin
            lane_valid <= prot_valid;
        end
    end

    always @(posedge clk) begin
        lane_octave <= prot_octave;
        lane_row <= prot_row;
        lane_col <= prot_col;
    end

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            release_now[i] = precedes(det_prot_valid[i], det_prot_row[8*i +: 8], det_prot_col[12*i +: 12],
                                    wr_row[8*i +: 8] - 8'd32, {wr_word[6*i +: 6], 4'hf})
                           & precedes(queue_prot_valid[i], queue_prot_row[8*i +: 8], queue_prot_col[12*i +: 12],
                                    wr_row[8*i +: 8] - 8'd32, {wr_word[6*i +: 6], 4'hf});
            for (d = 0; d < LANES; d = d + 1) begin
                if (lane_octave[2*d +: 2] == i[1:0]) begin
                    release_now[i] = release_now[i] & precedes(lane_valid[d], lane_row[8*d +: 8], lane_col[12*d +: 12],
                                                             wr_row[8*i +: 8] - 8'd32, {wr_word[6*i +: 6], 4'hf});
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            release_ok <= 4'd0;
            request_held <= 4'd0;
        end else begin
            release_ok <= release_now;
            request_held <= wr_req & ~wr_grant;
        end
    end

    wire [3:0] write_ready = wr_req & release_ok & request_held;

    // write position
    reg  [31:0] position_row;
    reg  [27:0] position_words;

    always @(posedge clk) begin
        if (rst) begin
            position_row <= 32'd0;
            position_words <= 28'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (wr_grant[i]) begin
                    position_row[8*i +: 8] <= wr_row[8*i +: 8] + {7'd0, wr_last[i]};
                    position_words[7*i +: 7] <= wr_last[i] ? 7'd0 : {1'b0, wr_word[6*i +: 6]} + 7'd1;
                end
            end
        end
    end

    assign written_row = position_row;
    assign written_words = position_words;

    // write data, one register an octave
    reg  [127:0] write_data [0:3];

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (wr_grant[i]) begin
                write_data[i] <= wr_data[128*i +: 128];
            end
        end
    end

    // arbitration, one slot in four for the patch loaders
    reg  [1:0]   slot;

    always @(posedge clk) begin
        if (rst) begin
            slot <= 2'd0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    wire         loader_slot = slot == 2'd3;

    wire [14:0]  grant_write;
    wire [13:0]  grant_build;
    wire [14:0]  grant_detect;
    wire [CHANNELS-1:0] load_granted [0:14];
    wire [127:0] read_data [0:15];

    assign read_data[15] = 128'd0;

    generate
        for (n = 0; n < 15; n = n + 1) begin : g_sram
            localparam [3:0] INDEX = n;
            localparam OCTAVE = (n < 8) ? 0 : (n < 12) ? 1 : (n < 14) ? 2 : 3;
            localparam DETECTOR = (n < 8) ? 0 : 1;

            wire write_hit = write_ready[OCTAVE] & (write_place[OCTAVE][11:8] == INDEX);
            wire build_hit;
            wire detect_hit = det_req[DETECTOR] & (detect_place[DETECTOR][11:8] == INDEX);
            wire [7:0] build_address;

            if (OCTAVE < 3) begin : g_build
                assign build_hit = ob_req[OCTAVE] & (build_place[OCTAVE][11:8] == INDEX);
                assign build_address = build_place[OCTAVE][7:0];
            end else begin : g_no_build
                assign build_hit = 1'b0;
                assign build_address = 8'd0;
            end

            // Loaders take turns: channels at and after the one following the last grant come
            // first. The mask holds that order, so the pick is a masked lowest-one search.
            reg  [CHANNELS-1:0] load_hit;
            reg  [CHANNELS-1:0] after_last;
            reg  [CHANNELS-1:0] chosen;
            reg  [CHANNELS-1:0] first_masked;
            reg  [CHANNELS-1:0] first_any;
            reg  [CHANNELS-1:0] seen_masked;
            reg  [CHANNELS-1:0] seen_any;
            wire [CHANNELS-1:0] masked = load_hit & after_last;

            always @(*) begin
                for (i = 0; i < CHANNELS; i = i + 1) begin
                    load_hit[i] = lb_rd_req[i] & (load_place[i][11:8] == INDEX);
                end
            end

            always @(*) begin
                seen_masked[0] = 1'b0;
                seen_any[0] = 1'b0;
                for (i = 1; i < CHANNELS; i = i + 1) begin
                    seen_masked[i] = seen_masked[i - 1] | masked[i - 1];
                    seen_any[i] = seen_any[i - 1] | load_hit[i - 1];
                end
                first_masked = masked & ~seen_masked;
                first_any = load_hit & ~seen_any;
                chosen = (|masked) ? first_masked : first_any;
            end

            wire lanes_first = loader_slot & (|load_hit);
            wire take_write = !lanes_first & write_hit;
            wire take_build = !lanes_first & !write_hit & build_hit;
            wire take_detect = !lanes_first & !write_hit & !build_hit & detect_hit;
            wire take_load = (|load_hit) & (lanes_first | (!write_hit & !build_hit & !detect_hit));
            wire [7:0] chosen_wide = {{(8 - CHANNELS){1'b0}}, chosen};
            wire [2:0] chosen_place = place_of(chosen_wide);

            // after a grant, the channels above it come first
            always @(posedge clk) begin
                if (rst) begin
                    after_last <= {CHANNELS{1'b1}};
                end else if (take_load) begin
                    for (i = 0; i < CHANNELS; i = i + 1) begin
                        after_last[i] <= after_last_next(chosen_wide, i);
                    end
                end
            end

            assign grant_write[n] = take_write;
            assign grant_detect[n] = take_detect;

            if (OCTAVE < 3) begin : g_build_grant
                assign grant_build[n] = take_build;
            end

            assign load_granted[n] = {CHANNELS{take_load}} & chosen;

            // registered macro inputs
            reg         enable;
            reg         write;
            reg  [7:0]  address;

            always @(posedge clk) begin
                if (rst) begin
                    enable <= 1'b0;
                    write <= 1'b0;
                end else begin
                    enable <= take_write | take_build | take_detect | take_load;
                    write <= take_write;
                end
            end

            always @(posedge clk) begin
                if (take_write) begin
                    address <= write_place[OCTAVE][7:0];
                end else if (take_build) begin
                    address <= build_address;
                end else if (take_detect) begin
                    address <= detect_place[DETECTOR][7:0];
                end else if (take_load) begin
                    address <= load_place[chosen_place][7:0];
                end
            end

            // registered macro output
            wire [127:0] macro_data;
            reg          reading;
            reg  [127:0] captured;

            always @(posedge clk) begin
                if (rst) begin
                    reading <= 1'b0;
                end else begin
                    reading <= enable & !write;
                end
            end

            always @(posedge clk) begin
                if (reading) begin
                    captured <= macro_data;
                end
            end

            assign read_data[n] = captured;

            sram_sp_256x128 u_sram (
                .clk   (clk),
                .ce    (enable),
                .we    (write),
                .addr  (address),
                .wdata (write_data[OCTAVE]),
                .rdata (macro_data)
            );
        end
    endgenerate

    // grants and returns
    // A read granted in cycle t is in the macro's input register in t + 1, read by the macro at the
    // end of t + 1, captured at the end of t + 2 and offered to its client in t + 3.
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_write_grant
            localparam FIRST = (k == 0) ? 0 : (k == 1) ? 8 : (k == 2) ? 12 : 14;
            localparam COUNT = (k == 0) ? 8 : (k == 1) ? 4 : (k == 2) ? 2 : 1;
            assign wr_grant[k] = |grant_write[FIRST +: COUNT];
        end

        for (k = 0; k < 3; k = k + 1) begin : g_build_return
            localparam FIRST = (k == 0) ? 0 : (k == 1) ? 8 : 12;
            localparam COUNT = (k == 0) ? 8 : (k == 1) ? 4 : 2;
            localparam [2:0] SPAN = (k == 0) ? 3'd7 : (k == 1) ? 3'd3 : 3'd1;
            localparam [3:0] BASE = FIRST;

            reg  [2:0] valid;
            reg  [2:0] which [0:2];
            wire [2:0] granted_sram = build_place[k][10:8] - FIRST[2:0];

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 3'd0;
                end else begin
                    valid <= {valid[1:0], ob_grant[k]};
                end
            end

            always @(posedge clk) begin
                which[0] <= granted_sram;
                which[1] <= which[0];
                which[2] <= which[1];
            end

            assign ob_grant[k] = |grant_build[FIRST +: COUNT];
            assign ob_valid[k] = valid[2];
            wire [3:0] source = BASE + {1'b0, which[2] & SPAN};

            assign ob_data[128*k +: 128] = read_data[source];
        end

        for (k = 0; k < 2; k = k + 1) begin : g_detect_return
            localparam FIRST = (k == 0) ? 0 : 8;
            localparam COUNT = (k == 0) ? 8 : 7;

            reg  [2:0] valid;
            reg  [2:0] which [0:2];
            reg  [2:0] tag [0:2];
            wire [2:0] granted_sram = detect_place[k][10:8] - FIRST[2:0];

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 3'd0;
                end else begin
                    valid <= {valid[1:0], det_grant[k]};
                end
            end

            always @(posedge clk) begin
                which[0] <= granted_sram;
                which[1] <= which[0];
                which[2] <= which[1];
                tag[0] <= det_tag[3*k +: 3];
                tag[1] <= tag[0];
                tag[2] <= tag[1];
            end

            assign det_grant[k] = |grant_detect[FIRST +: COUNT];
            assign det_valid[k] = valid[2];
            assign det_valid_tag[3*k +: 3] = tag[2];
            assign det_data[128*k +: 128] = read_data[FIRST + which[2]];
        end

        // Channel 0 carries even words and channel 1 odd words, so a channel reads only the even or
        // only the odd SRAMs, and LB14 at octave 3.
        for (k = 0; k < CHANNELS; k = k + 1) begin : g_load_return
            localparam PARITY = k % 2;

            reg  [2:0] valid;
            reg  [2:0] which [0:2];
            reg        granted;

            always @(*) begin
                granted = 1'b0;
                for (i = 0; i < 15; i = i + 1) begin
                    granted = granted | load_granted[i][k];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 3'd0;
                end else begin
                    valid <= {valid[1:0], granted};
                end
            end

            always @(posedge clk) begin
                which[0] <= load_place[k][11:9];
                which[1] <= which[0];
                which[2] <= which[1];
            end

            assign lb_rd_grant[k] = granted;
            assign lb_rd_data_valid[k] = valid[2];
            assign lb_rd_data[128*k +: 128] = (which[2] == 3'd7) ? read_data[14] : read_data[2*which[2] + PARITY];
        end
    endgenerate

endmodule

`default_nettype wire
