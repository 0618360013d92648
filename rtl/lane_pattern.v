module lane_pattern (
    input  wire         clk,

    input  wire         copy_valid,
    input  wire [1:0]   copy_sel,
    input  wire [7:0]   copy_addr,
    input  wire [63:0]  copy_data,

    output reg  [171:0] half_size,
    output reg  [730:0] reciprocal,
    output reg  [214:0] bin0_x,
    output reg  [214:0] bin0_y
);

integer f;
integer j;

// table 2 words 0 to 42: half size and reciprocal
always @(posedge clk) begin
    for (f = 0; f < 43; f = f + 1) begin
        if (copy_valid && copy_sel == 2'd2 && copy_addr == f[7:0]) begin
            half_size[4*f +: 4] <= copy_data[3:0];
            reciprocal[17*f +: 17] <= copy_data[32:16];
        end
    end
end

// tables 0 and 1 words 0 to 3: offsets at bin 0
always @(posedge clk) begin
    for (f = 0; f < 4; f = f + 1) begin
        for (j = 0; j < 11; j = j + 1) begin
            if (11*f + j < 43 && copy_valid && copy_addr == f[7:0]) begin
                if (copy_sel == 2'd0) begin
                    bin0_x[5*(11*f + j) +: 5] <= copy_data[5*j +: 5];
                end
                if (copy_sel == 2'd1) begin
                    bin0_y[5*(11*f + j) +: 5] <= copy_data[5*j +: 5];
                end
            end
        end
    end
end

endmodule
