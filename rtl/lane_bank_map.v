module lane_bank_map (
    input  wire [3:0] word,
    input  wire [4:0] row,
    output wire [2:0] bank,
    output wire [5:0] address
);

// bank (w + 2 v) mod 8, address 2 v + w div 8
assign bank = word[2:0] + {row[1:0], 1'b0};
assign address = {row, word[3]};

endmodule
