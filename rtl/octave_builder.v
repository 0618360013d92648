`default_nettype none

module octave_builder (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // octave-0 words from the pixel input
    input  wire         word_valid,
    output wire         word_ready,
    input  wire [127:0] word_data,
    input  wire [5:0]   word_index,
    input  wire         word_last,
    input  wire         word_first,
    input  wire [10:0]  frame_width,
    input  wire [11:0]  frame_height,
    input  wire [31:0]  frame_thresh,
    input  wire [15:0]  frame_number,

    // line-buffer writes, one port an octave
    output wire [3:0]   wr_req,
    output wire [31:0]  wr_row,
    output wire [23:0]  wr_word,
    output wire [3:0]   wr_last,
    output wire [511:0] wr_data,
    input  wire [3:0]   wr_grant,

    // line-buffer reads of the even row, octaves 0 to 2
    output wire [2:0]   rd_req,
    output wire [23:0]  rd_row,
    output wire [17:0]  rd_word,
    input  wire [2:0]   rd_grant,
    input  wire [2:0]   rd_valid,
    input  wire [383:0] rd_data,

    // frame descriptors, one an octave
    output wire [3:0]   desc_push,
    output wire [63:0]  desc_frame,
    output wire [31:0]  desc_row,
    output wire [43:0]  desc_width,
    output wire [47:0]  desc_height,
    output wire [31:0]  desc_thresh,

    output wire         busy
);

    integer i;
    genvar k;

    wire unit_clk;
    wire busy_state;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (rst | busy_state | word_valid),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Stage k holds one word of octave k. It writes the word and, on an odd row of its frame,
    // reads the word above it back, averages the pair and hands eight pixels to stage k + 1,
    // whose word register fills from two such halves.
    reg  [3:0]   full;
    reg  [3:0]   lower;
    reg  [127:0] data [0:3];
    reg  [5:0]   word [0:3];
    reg  [3:0]   last;
    reg  [7:0]   row [0:3];
    reg  [7:0]   row_above [0:3];
    reg  [3:0]   odd;
    reg  [3:0]   written;
    reg  [2:0]   issued;
    reg  [2:0]   returned;
    reg  [2:0]   first_half;
    reg  [10:0]  width [0:3];
    reg  [11:0]  height [0:3];
    reg  [31:0]  thresh [0:3];
    reg  [15:0]  number [0:3];
    reg  [3:0]   push;
    reg  [15:0]  push_frame [0:3];
    reg  [7:0]   push_row [0:3];
    reg  [10:0]  push_width [0:3];
    reg  [11:0]  push_height [0:3];
    reg  [7:0]   push_thresh [0:3];

    wire [3:0]   needs_read;
    wire [3:0]   finish;
    wire [3:0]   arrive;
    wire [3:0]   arrive_high;
    wire [3:0]   arrive_complete;
    wire [3:0]   arrive_first;
    wire [63:0]  arrive_half [0:3];
    wire [5:0]   arrive_word [0:3];
    wire [3:0]   arrive_last;
    wire [3:0]   returned_any = {1'b0, returned};

    assign word_ready = !full[0];

    // stage 0 takes words from the pixel input
    wire accept = word_valid & !full[0];

    assign arrive[0] = accept;
    assign arrive_high[0] = 1'b1;
    assign arrive_complete[0] = 1'b1;
    assign arrive_first[0] = word_first;
    assign arrive_half[0] = word_data[127:64];
    assign arrive_word[0] = word_index;
    assign arrive_last[0] = word_last;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_stage
            // frame parameters of this octave, taken with the frame's first word
            wire [10:0] in_width;
            wire [11:0] in_height;
            wire [31:0] in_thresh;
            wire [15:0] in_number;

            if (k == 0) begin : g_from_input
                assign in_width = frame_width;
                assign in_height = frame_height;
                assign in_thresh = frame_thresh;
                assign in_number = frame_number;
            end else begin : g_from_stage
                assign in_width = {1'b0, width[k - 1][10:1]};
                assign in_height = {1'b0, height[k - 1][11:1]};
                assign in_thresh = thresh[k - 1];
                assign in_number = number[k - 1];
            end

            wire start = arrive[k] & arrive_first[k] & !lower[k];

            always @(posedge unit_clk) begin
                if (start) begin
                    width[k] <= in_width;
                    height[k] <= in_height;
                    thresh[k] <= in_thresh;
                    number[k] <= in_number;
                end
            end

            always @(posedge unit_clk) begin
                if (rst) begin
                    push[k] <= 1'b0;
                end else begin
                    push[k] <= start;
                end
            end

            always @(posedge unit_clk) begin
                if (start) begin
                    push_frame[k] <= in_number;
                    push_row[k] <= row[k];
                    push_width[k] <= in_width;
                    push_height[k] <= in_height;
                    push_thresh[k] <= in_thresh[8*k +: 8];
                end
            end

            // word register, filled by halves above stage 0
            always @(posedge unit_clk) begin
                if (arrive[k]) begin
                    if (k == 0) begin
                        data[k] <= word_data;
                    end else if (arrive_high[k]) begin
                        data[k][127:64] <= arrive_half[k];
                    end else begin
                        data[k][63:0] <= arrive_half[k];
                        if (arrive_complete[k]) begin
                            data[k][127:64] <= 64'd0;
                        end
                    end
                    word[k] <= arrive_word[k];
                    last[k] <= arrive_last[k];
                end
            end

            always @(posedge unit_clk) begin
                if (rst) begin
                    full[k] <= 1'b0;
                    lower[k] <= 1'b0;
                end else if (arrive[k]) begin
                    full[k] <= arrive_high[k] | arrive_complete[k];
                    lower[k] <= !arrive_high[k] & !arrive_complete[k];
                end else if (finish[k]) begin
                    full[k] <= 1'b0;
                end
            end

            // row count, carried from frame to frame, and the row parity within the frame
            // the row above is kept in a register of its own, so reads leave from flops
            always @(posedge unit_clk) begin
                if (rst) begin
                    row[k] <= 8'd0;
                    row_above[k] <= 8'hff;
                    odd[k] <= 1'b0;
                end else if (start) begin
                    odd[k] <= 1'b0;
                end else if (finish[k] && last[k]) begin
                    row[k] <= row[k] + 8'd1;
                    row_above[k] <= row[k];
                    odd[k] <= !odd[k];
                end
            end

            // write
            always @(posedge unit_clk) begin
                if (rst || finish[k]) begin
                    written[k] <= 1'b0;
                end else if (wr_grant[k]) begin
                    written[k] <= 1'b1;
                end
            end

            assign wr_req[k] = full[k] & !written[k];
            assign wr_row[8*k +: 8] = row[k];
            assign wr_word[6*k +: 6] = word[k];
            assign wr_last[k] = last[k];
            assign wr_data[128*k +: 128] = data[k];

            assign finish[k] = full[k] & written[k] & (!needs_read[k] | returned_any[k]);

            assign desc_push[k] = push[k];
            assign desc_frame[16*k +: 16] = push_frame[k];
            assign desc_row[8*k +: 8] = push_row[k];
            assign desc_width[11*k +: 11] = push_width[k];
            assign desc_height[12*k +: 12] = push_height[k];
            assign desc_thresh[8*k +: 8] = push_thresh[k];

            if (k < 3) begin : g_reduce
                // the pair feeds octave k + 1 when the row is odd and the half lies in that
                // octave's words
                wire [10:0] next_width = {1'b0, width[k][10:1]};
                wire [6:0]  next_words = next_width[10:4] + {6'd0, next_width[3:0] != 4'd0};
                wire [6:0]  next_word = {2'b00, word[k][5:1]};
                wire [6:0]  next_last_word = next_words - 7'd1;

                // The read decision is registered with the word, so the line buffer's arbiters see
                // a request straight from flops.
                reg needs;
                wire        odd_next = !start & odd[k];
                wire [9:0]  next_width_next = start ? in_width[10:1] : width[k][10:1];
                wire [6:0]  next_words_next = {1'b0, next_width_next[9:4]} + {6'd0, next_width_next[3:0] != 4'd0};
                wire [6:0]  arrive_pair = {2'b00, arrive_word[k][5:1]};

                always @(posedge unit_clk) begin
                    if (arrive[k]) begin
                        needs <= odd_next & (arrive_pair < next_words_next);
                    end
                end

                assign needs_read[k] = needs;

                // the word above is registered before the sum
                reg  [127:0] above;
                reg          above_valid;

                always @(posedge unit_clk) begin
                    if (rd_valid[k]) begin
                        above <= rd_data[128*k +: 128];
                    end
                end

                always @(posedge unit_clk) begin
                    if (rst || finish[k]) begin
                        issued[k] <= 1'b0;
                        returned[k] <= 1'b0;
                        above_valid <= 1'b0;
                    end else begin
                        if (rd_grant[k]) begin
                            issued[k] <= 1'b1;
                        end
                        above_valid <= rd_valid[k];
                        if (above_valid) begin
                            returned[k] <= 1'b1;
                        end
                    end
                end

                always @(posedge unit_clk) begin
                    if (rst) begin
                        first_half[k] <= 1'b0;
                    end else if (start) begin
                        first_half[k] <= 1'b1;
                    end else if (above_valid) begin
                        first_half[k] <= 1'b0;
                    end
                end

                assign rd_req[k] = full[k] & needs_read[k] & !issued[k] & !full[k + 1];
                assign rd_row[8*k +: 8] = row_above[k];
                assign rd_word[6*k +: 6] = word[k];

                // (a + b + c + d + 2) >> 2 over each 2x2 block
                reg  [63:0]  average;
                // the two bits below the quarter are dropped by the rounding
                /* verilator lint_off UNUSEDSIGNAL */
                reg  [9:0]   sum;
                /* verilator lint_on UNUSEDSIGNAL */

                always @(*) begin
                    for (i = 0; i < 8; i = i + 1) begin
                        sum = {2'b00, above[16*i +: 8]} + {2'b00, above[16*i + 8 +: 8]}
                            + {2'b00, data[k][16*i +: 8]} + {2'b00, data[k][16*i + 8 +: 8]} + 10'd2;
                        average[8*i +: 8] = sum[9:2];
                    end
                end

                assign arrive[k + 1] = above_valid;
                assign arrive_high[k + 1] = word[k][0];
                assign arrive_complete[k + 1] = word[k][0] | last[k];
                assign arrive_first[k + 1] = first_half[k];
                assign arrive_half[k + 1] = average;
                assign arrive_word[k + 1] = {1'b0, word[k][5:1]};
                assign arrive_last[k + 1] = next_word == next_last_word;
            end else begin : g_top
                assign needs_read[k] = 1'b0;
            end
        end
    endgenerate

    assign busy_state = (|full) | (|lower) | (|push);
    assign busy = busy_state;

endmodule

`default_nettype wire
