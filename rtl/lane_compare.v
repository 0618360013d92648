module lane_compare (
    input  wire         clk,

    input  wire [1:0]   mean_valid,
    input  wire [1:0]   mean_kind,
    input  wire [11:0]  mean_field,
    input  wire [15:0]  mean_value,

    output wire [511:0] descriptor
);

// ring of a field, the centre counting as ring 7
function integer ring;
    input integer field;
    begin
        ring = (field == 42) ? 7 : field / 6;
    end
endfunction

// Position of pair (first, second), first < second, in the coarse-to-fine order:
// ring sum, then the first field's ring, then first, then second. The first field's
// ring rises with its number, so the order is ring sum, first, second.
function integer pair_rank;
    input integer first;
    input integer second;
    integer a;
    integer b;
    begin
        pair_rank = 0;
        for (a = 0; a < 43; a = a + 1) begin
            for (b = a + 1; b < 43; b = b + 1) begin
                if (ring(a) + ring(b) < ring(first) + ring(second)) begin
                    pair_rank = pair_rank + 1;
                end else if (ring(a) + ring(b) == ring(first) + ring(second)) begin
                    if (a < first || (a == first && b < second)) begin
                        pair_rank = pair_rank + 1;
                    end
                end
            end
        end
    end
endfunction

genvar f;
genvar i;
genvar j;

// rotated means
reg  [7:0] mean [0:42];

generate
    for (f = 0; f < 43; f = f + 1) begin : g_mean
        always @(posedge clk) begin
            if (mean_valid[0] && mean_kind[0] && mean_field[5:0] == f) begin
                mean[f] <= mean_value[7:0];
            end else if (mean_valid[1] && mean_kind[1] && mean_field[11:6] == f) begin
                mean[f] <= mean_value[15:8];
            end
        end
    end
endgenerate

// comparison network
generate
    for (i = 0; i < 43; i = i + 1) begin : g_first
        for (j = i + 1; j < 43; j = j + 1) begin : g_second
            localparam integer RANK = pair_rank(i, j);

            if (RANK < 512) begin : g_bit
                assign descriptor[RANK] = mean[i] > mean[j];
            end
        end
    end
endgenerate

endmodule
