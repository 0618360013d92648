`default_nettype none

module link_pipe (
    input  wire         clk,
    input  wire [287:0] link_in_data,
    output wire [287:0] link_out_data,
    input  wire [3:0]   link_credit_in,
    output wire [3:0]   link_credit_out
);

    // data flows north to south, credits south to north
    reg [287:0] data_stage1;
    reg [287:0] data_stage2;
    reg [3:0]   credit_stage1;
    reg [3:0]   credit_stage2;

    always @(posedge clk) begin
        data_stage1 <= link_in_data;
        data_stage2 <= data_stage1;
        credit_stage1 <= link_credit_in;
        credit_stage2 <= credit_stage1;
    end

    assign link_out_data = data_stage2;
    assign link_credit_out = credit_stage2;

endmodule

`default_nettype wire
