`default_nettype none

module fast_score (
    input  wire         clk,
    input  wire         rst,
    input  wire         advance,
    input  wire         in_valid,
    input  wire [1:0]   in_tag,
    input  wire [7:0]   centre,
    input  wire [127:0] circle,
    output wire         out_valid,
    output wire [1:0]   out_tag,
    output wire [7:0]   out_score
);

    // The score is formed from |p - c| and the sign of p - c. An arc counts only when its nine
    // signs agree, and it then scores the least magnitude on it. This equals the maximum of the
    // bright and dark arc minima wherever that maximum is positive, and every threshold is at
    // least 0, so the thresholded score is unchanged.

    function automatic [7:0] smaller;
        input [7:0] a;
        input [7:0] b;
        begin
            smaller = (a < b) ? a : b;
        end
    endfunction

    function automatic [7:0] larger;
        input [7:0] a;
        input [7:0] b;
        begin
            larger = (a > b) ? a : b;
        end
    endfunction

    integer n;

    reg  [4:0]   valid;
    reg  [1:0]   tag [0:4];

    // stage 1: magnitude and sign of each difference
    reg  [127:0] magnitude;
    reg  [15:0]  bright;
    reg  [127:0] magnitude_next;
    reg  [15:0]  bright_next;
    reg  [8:0]   above;
    reg  [7:0]   below;

    always @(*) begin
        for (n = 0; n < 16; n = n + 1) begin
            above = {1'b0, centre} - {1'b0, circle[8*n +: 8]};
            below = circle[8*n +: 8] - centre;
            bright_next[n] = above[8];
            magnitude_next[8*n +: 8] = above[8] ? below : above[7:0];
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            bright <= bright_next;
            magnitude <= magnitude_next;
        end
    end

    // stage 2: runs of three
    reg  [127:0] run3;
    reg  [15:0]  bright3;
    reg  [15:0]  dark3;
    reg  [127:0] run3_next;
    reg  [15:0]  bright3_next;
    reg  [15:0]  dark3_next;
    reg  [7:0]   pair;

    always @(*) begin
        for (n = 0; n < 16; n = n + 1) begin
            pair = smaller(magnitude[8*n +: 8], magnitude[8*((n + 1) % 16) +: 8]);
            run3_next[8*n +: 8] = smaller(pair, magnitude[8*((n + 2) % 16) +: 8]);
            bright3_next[n] = bright[n] & bright[(n + 1) % 16] & bright[(n + 2) % 16];
            dark3_next[n] = !bright[n] & !bright[(n + 1) % 16] & !bright[(n + 2) % 16];
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            run3 <= run3_next;
            bright3 <= bright3_next;
            dark3 <= dark3_next;
        end
    end

    // stage 3: runs of nine
    reg  [127:0] run9;
    reg  [15:0]  agree9;
    reg  [127:0] run9_next;
    reg  [15:0]  agree9_next;
    reg  [7:0]   six;

    always @(*) begin
        for (n = 0; n < 16; n = n + 1) begin
            six = smaller(run3[8*n +: 8], run3[8*((n + 3) % 16) +: 8]);
            run9_next[8*n +: 8] = smaller(six, run3[8*((n + 6) % 16) +: 8]);
            agree9_next[n] = (bright3[n] & bright3[(n + 3) % 16] & bright3[(n + 6) % 16])
                           | (dark3[n] & dark3[(n + 3) % 16] & dark3[(n + 6) % 16]);
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            run9 <= run9_next;
            agree9 <= agree9_next;
        end
    end

    // stage 4: best of each group of four arcs
    reg  [31:0]  group;
    reg  [7:0]   arc [0:15];

    always @(*) begin
        for (n = 0; n < 16; n = n + 1) begin
            arc[n] = agree9[n] ? run9[8*n +: 8] : 8'd0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            for (n = 0; n < 4; n = n + 1) begin
                group[8*n +: 8] <= larger(larger(arc[4*n], arc[4*n + 1]), larger(arc[4*n + 2], arc[4*n + 3]));
            end
        end
    end

    // stage 5: best arc
    reg  [7:0]   score;

    always @(posedge clk) begin
        if (advance) begin
            score <= larger(larger(group[7:0], group[15:8]), larger(group[23:16], group[31:24]));
        end
    end

    // valid and tag beside the data
    always @(posedge clk) begin
        if (rst) begin
            valid <= 5'd0;
        end else if (advance) begin
            valid <= {valid[3:0], in_valid};
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            tag[0] <= in_tag;
            for (n = 1; n < 5; n = n + 1) begin
                tag[n] <= tag[n - 1];
            end
        end
    end

    assign out_valid = valid[4];
    assign out_tag = tag[4];
    assign out_score = score;

endmodule

`default_nettype wire
