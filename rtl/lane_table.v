module lane_table (
    input  wire         clk,
    input  wire         rst,

    input  wire         bin_valid,
    input  wire [5:0]   bin,
    input  wire         first_load,
    input  wire [214:0] bin0_x,
    input  wire [214:0] bin0_y,

    output wire         pt_req,
    output wire         pt_sel,
    output wire [7:0]   pt_addr,
    input  wire         pt_grant,
    input  wire         pt_rvalid,
    input  wire [63:0]  pt_rdata,

    output reg  [214:0] turn_x,
    output reg  [214:0] turn_y,
    output reg  [3:0]   turn_ready
);

integer j;
integer w;

// requests: table 0 then table 1 for words 4 b to 4 b + 3
reg         requesting;
reg  [2:0]  request_index;
reg  [5:0]  request_bin;

always @(posedge clk) begin
    if (rst) begin
        requesting <= 1'b0;
        request_index <= 3'd0;
    end else if (bin_valid) begin
        requesting <= 1'b1;
        request_index <= 3'd0;
    end else if (pt_grant) begin
        request_index <= request_index + 3'd1;
        if (request_index == 3'd7) begin
            requesting <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (bin_valid) begin
        request_bin <= bin;
    end
end

assign pt_req = requesting;
assign pt_sel = request_index[0];
assign pt_addr = {request_bin, request_index[2:1]};

// returned words, field 11 i + j in bits 5 j + 4 to 5 j of word i, ready by groups of 11
reg  [2:0]  return_index;

always @(posedge clk) begin
    if (rst || bin_valid) begin
        return_index <= 3'd0;
        turn_ready <= 4'd0;
    end else if (first_load) begin
        turn_ready <= 4'b1111;
    end else if (pt_rvalid) begin
        return_index <= return_index + 3'd1;
        if (return_index[0]) begin
            turn_ready[return_index[2:1]] <= 1'b1;
        end
    end
end

// the bin-0 gather reads its offsets from the same registers
always @(posedge clk) begin
    if (first_load) begin
        turn_x <= bin0_x;
        turn_y <= bin0_y;
    end else if (pt_rvalid) begin
        for (w = 0; w < 4; w = w + 1) begin
            for (j = 0; j < 11; j = j + 1) begin
                if (11*w + j < 43 && return_index[2:1] == w[1:0]) begin
                    if (return_index[0]) begin
                        turn_y[5*(11*w + j) +: 5] <= pt_rdata[5*j +: 5];
                    end else begin
                        turn_x[5*(11*w + j) +: 5] <= pt_rdata[5*j +: 5];
                    end
                end
            end
        end
    end
end

endmodule
