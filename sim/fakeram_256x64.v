module fakeram_256x64 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [63:0]  wd_in,
    output reg  [63:0]  rd_out
);

    reg [63:0] memory [0:255];
    integer word;

    // an unknown enable or address spoils the whole array, as the macro gives no guarantee then
    always @(posedge clk) begin
        if (ce_in === 1'bx || (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
            for (word = 0; word < 256; word = word + 1) begin
                memory[word] <= {64{1'bx}};
            end
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
            memory[addr_in] <= wd_in;
        end
    end

    // read data is unknown after a write or an idle cycle, so that a client relying on it is caught
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
