module lane_mean #(
    parameter DEPTH = 16,
    parameter ROUND_BITS = 2
) (
    input  wire                         clk,
    input  wire                         rst,

    input  wire [DEPTH-1:0]             sum_valid,
    input  wire [18*DEPTH-1:0]          sum_value,
    input  wire [ROUND_BITS*DEPTH-1:0]  sum_round,
    input  wire [DEPTH-1:0]             sum_kind,
    input  wire [DEPTH-1:0]             sum_urgent,
    output wire [DEPTH-1:0]             sum_take,

    input  wire [730:0]                 reciprocal,
    input  wire [214:0]                 bin0_x,
    input  wire [214:0]                 bin0_y,

    output wire [1:0]                   mean_valid,
    output wire [1:0]                   mean_kind,
    output wire [11:0]                  mean_field,
    output wire [15:0]                  mean_value,
    output wire [15:0]                  orient_value_x,
    output wire [15:0]                  orient_value_y,
    output wire [15:0]                  weight_x,
    output wire [15:0]                  weight_y
);

localparam HALF = DEPTH / 2;

// orientation pairs, 21 within the rings and 24 between neighbouring rings
function integer pair_first;
    input integer index;
    begin
        if (index < 21) begin
            pair_first = 6 * (index / 3) + index % 3;
        end else begin
            pair_first = 6 * ((index - 21) / 6) + (index - 21) % 6;
        end
    end
endfunction

function integer pair_second;
    input integer index;
    begin
        if (index < 21) begin
            pair_second = 6 * (index / 3) + index % 3 + 3;
        end else begin
            pair_second = 6 * ((index - 21) / 6 + 1) + ((index - 21) % 6 + 3) % 6;
        end
    end
endfunction

// partner number which of a field over the orientation pairs, 43 when there is none
function integer partner;
    input integer field;
    input integer which;
    integer index;
    integer found;
    begin
        partner = 43;
        found = 0;
        for (index = 0; index < 45; index = index + 1) begin
            if (pair_first(index) == field || pair_second(index) == field) begin
                if (found == which) begin
                    partner = (pair_first(index) == field) ? pair_second(index) : pair_first(index);
                end
                found = found + 1;
            end
        end
    end
endfunction

function integer degree;
    input integer field;
    integer which;
    begin
        degree = 0;
        for (which = 0; which < 3; which = which + 1) begin
            if (partner(field, which) < 43) begin
                degree = degree + 1;
            end
        end
    end
endfunction

genvar m;
genvar g;
genvar p;
integer f;
integer k;

// partner offsets of every field, wiring only
wire [14:0] partner_offset_x [0:42];
wire [14:0] partner_offset_y [0:42];
wire [1:0]  field_degree [0:42];

generate
    for (g = 0; g < 43; g = g + 1) begin : g_field
        localparam integer DEGREE_VALUE = degree(g);
        localparam [1:0] DEGREE = DEGREE_VALUE[1:0];

        assign field_degree[g] = DEGREE;

        for (p = 0; p < 3; p = p + 1) begin : g_partner
            localparam integer OTHER = partner(g, p);

            if (OTHER < 43) begin : g_present
                assign partner_offset_x[g][5*p +: 5] = bin0_x[5*OTHER +: 5];
                assign partner_offset_y[g][5*p +: 5] = bin0_y[5*OTHER +: 5];
            end else begin : g_absent
                assign partner_offset_x[g][5*p +: 5] = 5'd0;
                assign partner_offset_y[g][5*p +: 5] = 5'd0;
            end
        end
    end
endgenerate

generate
    for (m = 0; m < 2; m = m + 1) begin : g_multiplier
        // selection from this multiplier's half of the window, first the slots whose next
        // last corner waits for the sum, then the lowest
        reg [HALF-1:0]       take;
        reg                  urgent;
        reg                  chosen;
        reg [17:0]           chosen_value;
        reg [5:0]            chosen_field;
        reg                  chosen_kind;
        wire [5:0]           candidate_field [0:HALF-1];

        for (p = 0; p < HALF; p = p + 1) begin : g_candidate
            localparam [5:0] SLOT = 2*p + m;
            localparam [5:0] STEP = DEPTH;

            assign candidate_field[p] = SLOT + STEP * sum_round[ROUND_BITS*(2*p + m) +: ROUND_BITS];
        end

        always @* begin
            take = {HALF{1'b0}};
            chosen = 1'b0;
            chosen_value = 18'd0;
            chosen_field = 6'd0;
            chosen_kind = 1'b0;
            urgent = 1'b0;
            for (k = 0; k < HALF; k = k + 1) begin
                urgent = urgent | (sum_valid[2*k + m] & sum_urgent[2*k + m]);
            end
            for (k = 0; k < HALF; k = k + 1) begin
                if (sum_valid[2*k + m] && (sum_urgent[2*k + m] || !urgent) && !chosen) begin
                    take[k] = 1'b1;
                    chosen = 1'b1;
                    chosen_value = sum_value[18*(2*k + m) +: 18];
                    chosen_field = candidate_field[k];
                    chosen_kind = sum_kind[2*k + m];
                end
            end
        end

        for (p = 0; p < HALF; p = p + 1) begin : g_take
            assign sum_take[2*p + m] = take[p];
        end

        // field constants of the chosen sum: reciprocal and the bin-0 offsets of the field
        // and its orientation partners
        reg [16:0]           chosen_reciprocal;
        reg [4:0]            chosen_own_x;
        reg [4:0]            chosen_own_y;
        reg [1:0]            chosen_degree;
        reg [14:0]           chosen_others_x;
        reg [14:0]           chosen_others_y;
        wire [42:0]          pick;

        for (p = 0; p < 43; p = p + 1) begin : g_pick
            localparam integer SLOT = p % DEPTH;
            localparam integer ROUND = p / DEPTH;
            localparam [ROUND_BITS-1:0] ROUND_VALUE = ROUND[ROUND_BITS-1:0];

            if (SLOT % 2 == m) begin : g_own
                assign pick[p] = take[SLOT / 2] & (sum_round[ROUND_BITS*SLOT +: ROUND_BITS] == ROUND_VALUE);
            end else begin : g_other
                assign pick[p] = 1'b0;
            end
        end

        always @* begin
            chosen_reciprocal = 17'd0;
            chosen_own_x = 5'd0;
            chosen_own_y = 5'd0;
            chosen_degree = 2'd0;
            chosen_others_x = 15'd0;
            chosen_others_y = 15'd0;
            for (f = 0; f < 43; f = f + 1) begin
                if (pick[f]) begin
                    chosen_reciprocal = chosen_reciprocal | reciprocal[17*f +: 17];
                    chosen_own_x = chosen_own_x | bin0_x[5*f +: 5];
                    chosen_own_y = chosen_own_y | bin0_y[5*f +: 5];
                    chosen_degree = chosen_degree | field_degree[f];
                    chosen_others_x = chosen_others_x | partner_offset_x[f];
                    chosen_others_y = chosen_others_y | partner_offset_y[f];
                end
            end
        end

        reg                  select_valid;
        reg                  select_kind;
        reg [17:0]           select_value;
        reg [17:0]           select_value_copy;
        reg [5:0]            select_field;
        reg [16:0]           field_reciprocal;
        reg [4:0]            own_x;
        reg [4:0]            own_y;
        reg [1:0]            own_degree;
        reg [14:0]           others_x;
        reg [14:0]           others_y;

        always @(posedge clk) begin
            if (rst) begin
                select_valid <= 1'b0;
            end else begin
                select_valid <= chosen;
            end
        end

        always @(posedge clk) begin
            select_kind <= chosen_kind;
            select_value <= chosen_value;
            select_value_copy <= chosen_value;
            select_field <= chosen_field;
            field_reciprocal <= chosen_reciprocal;
            own_x <= chosen_own_x;
            own_y <= chosen_own_y;
            own_degree <= chosen_degree;
            others_x <= chosen_others_x;
            others_y <= chosen_others_y;
        end

        // weight d(f) o(f) - sum of the partners' o, so that the pair sum becomes a field sum
        wire [7:0] own_x_wide = {{3{own_x[4]}}, own_x};
        wire [7:0] own_y_wide = {{3{own_y[4]}}, own_y};
        wire [7:0] scaled_x = (own_degree[1] ? {own_x_wide[6:0], 1'b0} : 8'd0) + (own_degree[0] ? own_x_wide : 8'd0);
        wire [7:0] scaled_y = (own_degree[1] ? {own_y_wide[6:0], 1'b0} : 8'd0) + (own_degree[0] ? own_y_wide : 8'd0);
        wire [7:0] partner_x = {{3{others_x[4]}}, others_x[4:0]} + {{3{others_x[9]}}, others_x[9:5]} + {{3{others_x[14]}}, others_x[14:10]};
        wire [7:0] partner_y = {{3{others_y[4]}}, others_y[4:0]} + {{3{others_y[9]}}, others_y[9:5]} + {{3{others_y[14]}}, others_y[14:10]};

        reg                  product_valid;
        reg                  product_kind;
        reg [5:0]            product_field;
        reg [22:0]           product_part0;
        reg [21:0]           product_part1;
        reg [21:0]           product_part2;
        reg [21:0]           product_part3;
        reg [7:0]            product_weight_x;
        reg [7:0]            product_weight_y;

        always @(posedge clk) begin
            if (rst) begin
                product_valid <= 1'b0;
            end else begin
                product_valid <= select_valid;
            end
        end

        // 18 x 17 product as four rows of the reciprocal, summed in the next cycle
        always @(posedge clk) begin
            product_kind <= select_kind;
            product_field <= select_field;
            product_part0 <= select_value * field_reciprocal[4:0];
            product_part1 <= select_value * field_reciprocal[8:5];
            product_part2 <= select_value_copy * field_reciprocal[12:9];
            product_part3 <= select_value_copy * field_reciprocal[16:13];
            product_weight_x <= scaled_x - partner_x;
            product_weight_y <= scaled_y - partner_y;
        end

        // the rows summed in pairs, then the pairs in the next cycle
        reg                  pair_valid;
        reg                  pair_kind;
        reg [5:0]            pair_field;
        reg [27:0]           pair_low;
        reg [25:0]           pair_high;
        reg [7:0]            pair_weight_x;
        reg [7:0]            pair_weight_y;

        always @(posedge clk) begin
            if (rst) begin
                pair_valid <= 1'b0;
            end else begin
                pair_valid <= product_valid;
            end
        end

        always @(posedge clk) begin
            pair_kind <= product_kind;
            pair_field <= product_field;
            pair_low <= {5'd0, product_part0} + {1'd0, product_part1, 5'd0};
            pair_high <= {4'd0, product_part2} + {product_part3, 4'd0};
            pair_weight_x <= product_weight_x;
            pair_weight_y <= product_weight_y;
        end

        // the low product bits only carry into the mean
        /* verilator lint_off UNUSEDSIGNAL */
        wire [34:0] product = {7'd0, pair_low} + {pair_high, 9'd0};
        /* verilator lint_on UNUSEDSIGNAL */

        // mean, with a copy for each orientation product so that no load slows another
        reg                  out_valid;
        reg                  out_kind;
        reg [5:0]            out_field;
        reg [7:0]            out_mean;
        reg [7:0]            out_orient_mean_x;
        reg [7:0]            out_orient_mean_y;
        reg [7:0]            out_weight_x;
        reg [7:0]            out_weight_y;
        wire [7:0]           saturated = (|product[34:24]) ? 8'd255 : product[23:16];

        always @(posedge clk) begin
            if (rst) begin
                out_valid <= 1'b0;
            end else begin
                out_valid <= pair_valid;
            end
        end

        always @(posedge clk) begin
            out_kind <= pair_kind;
            out_field <= pair_field;
            out_mean <= saturated;
            out_orient_mean_x <= saturated;
            out_orient_mean_y <= saturated;
            out_weight_x <= pair_weight_x;
            out_weight_y <= pair_weight_y;
        end

        assign mean_valid[m] = out_valid;
        assign mean_kind[m] = out_kind;
        assign mean_field[6*m +: 6] = out_field;
        assign mean_value[8*m +: 8] = out_mean;
        assign orient_value_x[8*m +: 8] = out_orient_mean_x;
        assign orient_value_y[8*m +: 8] = out_orient_mean_y;
        assign weight_x[8*m +: 8] = out_weight_x;
        assign weight_y[8*m +: 8] = out_weight_y;
    end
endgenerate

endmodule
