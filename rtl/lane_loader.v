module lane_loader (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire         start_buffer,
    input  wire [11:0]  start_x,
    input  wire [1:0]   start_octave,
    input  wire [7:0]   start_row,
    output wire         busy,
    output reg          done,
    output reg          done_buffer,

    output wire [1:0]   lb_rd_req,
    output wire [3:0]   lb_rd_octave,
    output wire [15:0]  lb_rd_row,
    output wire [11:0]  lb_rd_word,
    input  wire [1:0]   lb_rd_grant,
    input  wire [1:0]   lb_rd_data_valid,
    input  wire [255:0] lb_rd_data,

    output wire         prot_valid,
    output wire [1:0]   prot_octave,
    output wire [7:0]   prot_row,
    output wire [11:0]  prot_col,

    output wire [7:0]   bank_we,
    output wire [55:0]  bank_waddr,
    output wire [511:0] bank_wdata
);

integer j;
integer k;
integer t;
genvar c;
genvar n;

// load parameters
// The channel of the row's first word also reads its third word, so it is the double one.
reg         active;
reg         protecting;
reg         buffer;
reg  [1:0]  octave;
reg  [7:0]  row_base;
reg  [11:0] column_base;
reg  [3:0]  shift;
reg  [5:0]  first_word;
reg         double_channel;

wire [5:0]  start_first_word = start_x[9:4] - 6'd1;

always @(posedge clk) begin
    if (start) begin
        buffer <= start_buffer;
        octave <= start_octave;
        row_base <= start_row - 8'd16;
        column_base <= start_x - 12'd16;
        shift <= start_x[3:0];
        first_word <= start_first_word;
        double_channel <= start_first_word[0];
    end
end

// rows whose integration has started, for the request throttle
reg  [5:0]  started;
wire        row_start;
wire [5:0]  started_next = start ? 6'd0 : started + {5'd0, row_start};

// request channels
// A channel may present row r only once row r - 3 has started integration, so the
// three row slots are never written before they are read (see the row slots below).
reg  [6:0]  issue_position [0:1];
reg  [1:0]  request;
reg  [7:0]  request_row [0:1];
reg  [5:0]  request_word [0:1];
wire [1:0]  finished_next;

generate
    for (c = 0; c < 2; c = c + 1) begin : g_channel
        wire        is_double = (c == 1) ? double_channel : !double_channel;
        wire [6:0]  position = issue_position[c];
        wire [6:0]  position_next = position + {6'd0, lb_rd_grant[c]};
        wire        finished = is_double ? position_next[6] : position_next[5];
        wire [4:0]  row_index = is_double ? position_next[5:1] : position_next[4:0];
        wire        row_allowed = {1'b0, row_index} <= started_next + 6'd2;
        wire        row_advance = lb_rd_grant[c] & (!is_double | position[0]);
        wire [5:0]  word_next = !is_double ? first_word + 6'd1 : (position_next[0] ? first_word + 6'd2 : first_word);

        assign finished_next[c] = finished;

        always @(posedge clk) begin
            if (rst) begin
                request[c] <= 1'b0;
            end else if (start) begin
                request[c] <= 1'b1;
            end else begin
                request[c] <= active & !finished & row_allowed;
            end
        end

        always @(posedge clk) begin
            if (start) begin
                issue_position[c] <= 7'd0;
                request_row[c] <= start_row - 8'd16;
                request_word[c] <= (c == 1) == start_first_word[0] ? start_first_word : start_first_word + 6'd1;
            end else if (lb_rd_grant[c]) begin
                issue_position[c] <= position_next;
                request_word[c] <= word_next;
                if (row_advance) begin
                    request_row[c] <= request_row[c] + 8'd1;
                end
            end
        end

        assign lb_rd_req[c] = request[c];
        assign lb_rd_octave[2*c +: 2] = octave;
        assign lb_rd_row[8*c +: 8] = request_row[c];
        assign lb_rd_word[6*c +: 6] = request_word[c];
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        protecting <= 1'b0;
    end else if (start) begin
        protecting <= 1'b1;
    end else if (&finished_next) begin
        protecting <= 1'b0;
    end
end

assign prot_valid = protecting;
assign prot_octave = octave;
assign prot_row = row_base;
assign prot_col = column_base;

// returned words
// Each channel's word is rotated on arrival so that its byte (u + shift) mod 16 sits in
// byte u. Both words of a row slot then hold each half-row byte at its own position, and a
// half row is one byte choice between them.
reg  [5:0]   arrival_position [0:1];
reg  [1:0]   arrival_slot [0:1];
wire [127:0] arrival_word [0:1];
reg  [15:0]  first_part;
reg  [127:0] slot_word [0:2][0:1];
reg  [2:0]   slot_mask [0:2];
reg          integrate_high;
reg  [1:0]   integrate_slot;
reg  [2:0]   integrate_mask;
wire         low_ready = active & !started[5] & !integrate_high & (&integrate_mask);

always @* begin
    case (integrate_slot)
        2'd0: integrate_mask = slot_mask[0];
        2'd1: integrate_mask = slot_mask[1];
        default: integrate_mask = slot_mask[2];
    endcase
end

assign row_start = low_ready;

// bytes u below 16 - shift come from the row's first word or, on the other channel, its second
always @(posedge clk) begin
    if (start) begin
        for (j = 0; j < 16; j = j + 1) begin
            first_part[j] <= j + {28'd0, start_x[3:0]} < 16;
        end
    end
end

generate
    for (c = 0; c < 2; c = c + 1) begin : g_arrival
        wire         is_double = (c == 1) ? double_channel : !double_channel;
        wire [247:0] twice = {lb_rd_data[128*c +: 120], lb_rd_data[128*c +: 128]};
        wire         last_of_row = !is_double | arrival_position[c][0];

        assign arrival_word[c] = twice[8*shift +: 128];

        always @(posedge clk) begin
            if (start) begin
                arrival_position[c] <= 6'd0;
                arrival_slot[c] <= 2'd0;
            end else if (lb_rd_data_valid[c]) begin
                arrival_position[c] <= arrival_position[c] + 6'd1;
                if (last_of_row) begin
                    arrival_slot[c] <= (arrival_slot[c] == 2'd2) ? 2'd0 : arrival_slot[c] + 2'd1;
                end
            end
        end

        // the double channel's first word fills the bytes below 16 - shift, its third the rest
        always @(posedge clk) begin
            for (t = 0; t < 3; t = t + 1) begin
                for (j = 0; j < 16; j = j + 1) begin
                    if (lb_rd_data_valid[c] && arrival_slot[c] == t[1:0] && (!is_double || arrival_position[c][0] != first_part[j])) begin
                        slot_word[t][c][8*j +: 8] <= arrival_word[c][8*j +: 8];
                    end
                end
            end
        end
    end
endgenerate

// row slots
// Row r lands in slot r mod 3. Its words arrive at least three cycles after the row's
// first request, which the throttle holds back until row r - 3 has begun integration,
// and that row leaves the slot in that cycle and the next.
wire         double_valid = double_channel ? lb_rd_data_valid[1] : lb_rd_data_valid[0];
wire         single_valid = double_channel ? lb_rd_data_valid[0] : lb_rd_data_valid[1];
wire [1:0]   double_slot = double_channel ? arrival_slot[1] : arrival_slot[0];
wire [1:0]   single_slot = double_channel ? arrival_slot[0] : arrival_slot[1];
wire         double_second = double_channel ? arrival_position[1][0] : arrival_position[0][0];

always @(posedge clk) begin
    for (t = 0; t < 3; t = t + 1) begin
        if (rst || start) begin
            slot_mask[t] <= 3'b000;
        end else begin
            if (integrate_high && integrate_slot == t[1:0]) begin
                slot_mask[t] <= 3'b000;
            end
            if (double_valid && double_slot == t[1:0]) begin
                if (double_second) begin
                    slot_mask[t][2] <= 1'b1;
                end else begin
                    slot_mask[t][0] <= 1'b1;
                end
            end
            if (single_valid && single_slot == t[1:0]) begin
                slot_mask[t][1] <= 1'b1;
            end
        end
    end
end

// integration sequence, two half rows a row
reg  [4:0]  integrate_row;

always @(posedge clk) begin
    if (rst || start) begin
        started <= 6'd0;
        integrate_high <= 1'b0;
        integrate_slot <= 2'd0;
        integrate_row <= 5'd0;
    end else if (integrate_high) begin
        integrate_high <= 1'b0;
        integrate_slot <= (integrate_slot == 2'd2) ? 2'd0 : integrate_slot + 2'd1;
        integrate_row <= integrate_row + 5'd1;
    end else if (low_ready) begin
        started <= started + 6'd1;
        integrate_high <= 1'b1;
    end
end

// half-row pixels: the low half takes the first word's bytes where they belong to it, the
// high half the other ones
reg  [15:0]  take_second;
reg          pair_valid;
reg          pair_high;
reg  [4:0]   pair_row;

always @(posedge clk) begin
    if (start) begin
        for (j = 0; j < 16; j = j + 1) begin
            take_second[j] <= (j + {28'd0, start_x[3:0]} < 16) == start_first_word[0];
        end
    end
end

always @(posedge clk) begin
    if (rst || start) begin
        pair_valid <= 1'b0;
    end else begin
        pair_valid <= low_ready | integrate_high;
    end
end

reg  [7:0]   half_pixel [0:15];
reg  [127:0] integrate_word [0:1];

always @* begin
    for (k = 0; k < 2; k = k + 1) begin
        case (integrate_slot)
            2'd0: integrate_word[k] = slot_word[0][k];
            2'd1: integrate_word[k] = slot_word[1][k];
            default: integrate_word[k] = slot_word[2][k];
        endcase
    end
    for (j = 0; j < 16; j = j + 1) begin
        if (take_second[j] != integrate_high) begin
            half_pixel[j] = integrate_word[1][8*j +: 8];
        end else begin
            half_pixel[j] = integrate_word[0][8*j +: 8];
        end
    end
end

// prefix sums over 16 pixels: pairs with the pixel choice, then up to eight pixels as a
// sum of four pairs, then sixteen with the integral sum
reg  [143:0] sums_of_two;

always @(posedge clk) begin
    pair_high <= integrate_high;
    pair_row <= integrate_row;
    for (j = 0; j < 16; j = j + 1) begin
        if (j >= 1) begin
            sums_of_two[9*j +: 9] <= {1'b0, half_pixel[j]} + {1'b0, half_pixel[j-1]};
        end else begin
            sums_of_two[9*j +: 9] <= {1'b0, half_pixel[j]};
        end
    end
end

// pixels j - 7 to j from the pairs ending at j, j - 2, j - 4 and j - 6
function [10:0] sum_of_pairs;
    input integer last;
    integer pair;
    begin
        sum_of_pairs = 11'd0;
        for (pair = 0; pair < 4; pair = pair + 1) begin
            if (last - 2*pair >= 0) begin
                sum_of_pairs = sum_of_pairs + {2'd0, sums_of_two[9*(last - 2*pair) +: 9]};
            end
        end
    end
endfunction

reg          sum_valid;
reg          sum_high;
reg  [4:0]   sum_row;
reg  [175:0] sums_of_eight;

always @(posedge clk) begin
    if (rst || start) begin
        sum_valid <= 1'b0;
    end else begin
        sum_valid <= pair_valid;
    end
end

always @(posedge clk) begin
    sum_high <= pair_high;
    sum_row <= pair_row;
    for (j = 0; j < 16; j = j + 1) begin
        sums_of_eight[11*j +: 11] <= sum_of_pairs(j);
    end
end

// integral half rows in word order
// Halves alternate, so the half written two steps back is the same half of the row above.
reg          sum_first_row;
reg  [11:0]  low_total;
reg  [287:0] integral_recent;
reg  [287:0] integral_older;
reg  [17:0]  integral [0:15];
wire [11:0]  carry = sum_high ? low_total : 12'd0;
wire [287:0] above = sum_first_row ? 288'd0 : integral_older;

always @(posedge clk) begin
    sum_first_row <= pair_row == 5'd0;
end

always @* begin
    for (j = 0; j < 16; j = j + 1) begin
        integral[j] = above[18*j +: 18] + {7'd0, sums_of_eight[11*j +: 11]} + {6'd0, carry};
        if (j >= 8) begin
            integral[j] = integral[j] + {7'd0, sums_of_eight[11*(j-8) +: 11]};
        end
    end
end

always @(posedge clk) begin
    if (sum_valid) begin
        integral_older <= integral_recent;
        for (j = 0; j < 16; j = j + 1) begin
            integral_recent[18*j +: 18] <= integral[j];
        end
        if (!sum_high) begin
            low_total <= {1'b0, sums_of_eight[11*15 +: 11]} + {1'b0, sums_of_eight[11*7 +: 11]};
        end
    end
end

reg          write_valid;
reg          write_high;
reg  [4:0]   write_row;

always @(posedge clk) begin
    if (rst || start) begin
        write_valid <= 1'b0;
    end else begin
        write_valid <= sum_valid;
    end
end

always @(posedge clk) begin
    write_high <= sum_high;
    write_row <= sum_row;
end

// bank writes, one word a bank each cycle, which the bank map allows as long as it puts
// the eight words of a half row into eight different banks
wire [287:0] written = integral_recent;
wire [2:0]   word_bank [0:7];
wire [5:0]   word_address [0:7];

generate
    for (n = 0; n < 8; n = n + 1) begin : g_word
        localparam [2:0] WORD = n;

        lane_bank_map u_map (
            .word    ({write_high, WORD}),
            .row     (write_row),
            .bank    (word_bank[n]),
            .address (word_address[n])
        );
    end
endgenerate

reg  [5:0]  write_address [0:7];
reg  [35:0] write_data [0:7];

always @* begin
    for (t = 0; t < 8; t = t + 1) begin
        write_address[t] = 6'd0;
        write_data[t] = 36'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (word_bank[k] == t[2:0]) begin
                write_address[t] = write_address[t] | word_address[k];
                write_data[t] = write_data[t] | written[36*k +: 36];
            end
        end
    end
end

generate
    for (n = 0; n < 8; n = n + 1) begin : g_bank_port
        assign bank_we[n] = write_valid;
        assign bank_waddr[7*n +: 7] = {buffer, write_address[n]};
        assign bank_wdata[64*n +: 64] = {14'd0, write_data[n][35:18], 14'd0, write_data[n][17:0]};
    end
endgenerate

// completion in the cycle after the last bank write
wire last_write = write_valid & write_high & (write_row == 5'd31);

always @(posedge clk) begin
    if (rst) begin
        active <= 1'b0;
        done <= 1'b0;
    end else begin
        done <= last_write;
        if (start) begin
            active <= 1'b1;
        end else if (last_write) begin
            active <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    done_buffer <= buffer;
end

assign busy = active;

endmodule
