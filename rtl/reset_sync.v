`default_nettype none

module reset_sync #(
    parameter LEAVES = 1
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [LEAVES-1:0] rst
);

    wire released;
    reg  tree_root;
    reg  [LEAVES-1:0] tree_leaf;

    sync_2ff u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (released)
    );

    // each leaf is placed beside the logic it resets
    always @(posedge clk) begin
        tree_root <= ~released;
        tree_leaf <= {LEAVES{tree_root}};
    end

    assign rst = tree_leaf;

endmodule

`default_nettype wire
