module lane_orient (
    input  wire         clk,
    input  wire         rst,

    input  wire         clear,
    input  wire [1:0]   mean_valid,
    input  wire [1:0]   mean_kind,
    input  wire [15:0]  orient_value_x,
    input  wire [15:0]  orient_value_y,
    input  wire [15:0]  weight_x,
    input  wire [15:0]  weight_y,

    output wire         bin_valid,
    output wire [5:0]   bin
);

// round(65536 tan((i + 0.5) pi / 32))
function [15:0] threshold;
    input integer index;
    begin
        case (index)
            0: threshold = 16'd3220;
            1: threshold = 16'd9721;
            2: threshold = 16'd16416;
            3: threshold = 16'd23449;
            4: threshold = 16'd30996;
            5: threshold = 16'd39281;
            6: threshold = 16'd48605;
            default: threshold = 16'd59398;
        endcase
    end
endfunction

integer i;

// weighted means of the bin-0 gather
reg  [16:0] term_x [0:1];
reg  [16:0] term_y [0:1];
reg  [1:0]  term_count;
reg  [1:0]  term_present;

always @(posedge clk) begin
    for (i = 0; i < 2; i = i + 1) begin
        if (mean_valid[i] && !mean_kind[i]) begin
            term_x[i] <= $signed({1'b0, orient_value_x[8*i +: 8]}) * $signed(weight_x[8*i +: 8]);
            term_y[i] <= $signed({1'b0, orient_value_y[8*i +: 8]}) * $signed(weight_y[8*i +: 8]);
        end else begin
            term_x[i] <= 17'd0;
            term_y[i] <= 17'd0;
        end
    end
end

always @(posedge clk) begin
    if (rst) begin
        term_present <= 2'd0;
    end else begin
        term_present <= mean_valid & ~mean_kind;
    end
end

always @* begin
    term_count = {1'b0, term_present[0]} + {1'b0, term_present[1]};
end

// gradient sums, 21 bits hold every partial sum of 43 weighted means
reg  [20:0] gradient_x;
reg  [20:0] gradient_y;
reg  [5:0]  count;
reg         total_ready;
wire [5:0]  count_next = count + {4'd0, term_count};

always @(posedge clk) begin
    if (rst || clear) begin
        count <= 6'd0;
        total_ready <= 1'b0;
    end else begin
        count <= count_next;
        total_ready <= (term_count != 2'd0) && (count_next == 6'd43);
    end
end

always @(posedge clk) begin
    if (clear) begin
        gradient_x <= 21'd0;
        gradient_y <= 21'd0;
    end else begin
        gradient_x <= gradient_x + {{4{term_x[0][16]}}, term_x[0]} + {{4{term_x[1][16]}}, term_x[1]};
        gradient_y <= gradient_y + {{4{term_y[0][16]}}, term_y[0]} + {{4{term_y[1][16]}}, term_y[1]};
    end
end

// octant fold, the long side in four copies for the fan-out into the tests
wire [19:0] magnitude_x = gradient_x[20] ? 20'd0 - gradient_x[19:0] : gradient_x[19:0];
wire [19:0] magnitude_y = gradient_y[20] ? 20'd0 - gradient_y[19:0] : gradient_y[19:0];
wire        swap = magnitude_y > magnitude_x;

reg         fold_valid;
reg  [19:0] fold_long [0:3];
reg  [19:0] fold_short;
reg         fold_swap;
reg         fold_negative_x;
reg         fold_negative_y;

always @(posedge clk) begin
    if (rst) begin
        fold_valid <= 1'b0;
    end else begin
        fold_valid <= total_ready;
    end
end

always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
        fold_long[i] <= swap ? magnitude_y : magnitude_x;
    end
    fold_short <= swap ? magnitude_x : magnitude_y;
    fold_swap <= swap;
    fold_negative_x <= gradient_x[20];
    fold_negative_y <= gradient_y[20];
end

// threshold tests q 65536 > T(i) p
reg         test_valid;
reg  [7:0]  test_above;
reg         test_swap;
reg         test_negative_x;
reg         test_negative_y;

always @(posedge clk) begin
    if (rst) begin
        test_valid <= 1'b0;
    end else begin
        test_valid <= fold_valid;
    end
end

always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
        test_above[i] <= {fold_short, 16'd0} > {16'd0, fold_long[i / 2]} * {20'd0, threshold(i)};
    end
    test_swap <= fold_swap;
    test_negative_x <= fold_negative_x;
    test_negative_y <= fold_negative_y;
end

// bin from the octant count and the quadrant
reg  [3:0]  above_count;
reg  [4:0]  octant_bin;
reg  [5:0]  quadrant_bin;

always @* begin
    above_count = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
        above_count = above_count + {3'd0, test_above[i]};
    end
    octant_bin = test_swap ? 5'd16 - {1'b0, above_count} : {1'b0, above_count};
    case ({test_negative_x, test_negative_y})
        2'b00: quadrant_bin = {1'b0, octant_bin};
        2'b10: quadrant_bin = 6'd32 - {1'b0, octant_bin};
        2'b11: quadrant_bin = 6'd32 + {1'b0, octant_bin};
        default: quadrant_bin = 6'd0 - {1'b0, octant_bin};
    endcase
end

assign bin_valid = test_valid;
assign bin = quadrant_bin;

endmodule
