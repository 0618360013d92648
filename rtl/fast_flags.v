`default_nettype none

module fast_flags #(
    parameter DEPTH = 993
) (
    input  wire        clk,
    input  wire        push,
    input  wire        value,
    input  wire [10:0] length,
    output reg         head
);

    // A row of flags, one a decided centre, read back one row later. The tap is taken one push
    // early and registered, so the long select has a whole cycle.
    function integer bits_for;
        input integer count;
        integer size;
        begin
            bits_for = 1;
            for (size = 2; size < count; size = size * 2) begin
                bits_for = bits_for + 1;
            end
        end
    endfunction

    localparam INDEX_BITS = bits_for(DEPTH);

    localparam SPAN = 1 << INDEX_BITS;

    reg  [DEPTH-1:0]      stages;
    wire [SPAN-1:0]       reach = {{(SPAN - DEPTH){1'b0}}, stages};
    localparam [INDEX_BITS-1:0] TWO = 2;

    wire [INDEX_BITS-1:0] index = length[INDEX_BITS-1:0] - TWO;

    always @(posedge clk) begin
        if (push) begin
            stages <= {stages[DEPTH-2:0], value};
        end
    end

    always @(posedge clk) begin
        if (push) begin
            head <= (length == 11'd1) ? value : reach[index];
        end
    end

endmodule

`default_nettype wire
