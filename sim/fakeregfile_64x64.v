module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:63];
    integer word;

    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
            for (word = 0; word < 64; word = word + 1) begin
                memory[word] <= {64{1'bx}};
            end
        end else if (wen_in === 1'b1) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // both ports share one clock in this design, so a read of the address being written is seen
    // here and returns unknown data
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && !(wen_in !== 1'b0 && waddr_in == raddr_in)) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
