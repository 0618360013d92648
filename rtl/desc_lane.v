module desc_lane #(
    parameter LANE_INDEX = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         kp_valid,
    output wire         kp_ready,
    input  wire [11:0]  kp_x,
    input  wire [11:0]  kp_y,
    input  wire [1:0]   kp_octave,
    input  wire [7:0]   kp_score,
    input  wire [15:0]  kp_frame,
    input  wire [7:0]   kp_row,
    input  wire [3:0]   kp_seq,
    input  wire [15:0]  kp_time,

    output wire [1:0]   lb_rd_req,
    output wire [3:0]   lb_rd_octave,
    output wire [15:0]  lb_rd_row,
    output wire [11:0]  lb_rd_word,
    input  wire [1:0]   lb_rd_grant,
    input  wire [1:0]   lb_rd_data_valid,
    input  wire [255:0] lb_rd_data,

    output wire         prot_valid,
    output wire [1:0]   prot_octave,
    output wire [7:0]   prot_row,
    output wire [11:0]  prot_col,

    input  wire         copy_valid,
    input  wire [1:0]   copy_sel,
    input  wire [7:0]   copy_addr,
    input  wire [63:0]  copy_data,

    output wire         pt_req,
    output wire         pt_sel,
    output wire [7:0]   pt_addr,
    input  wire         pt_grant,
    input  wire         pt_rvalid,
    input  wire [63:0]  pt_rdata,

    output wire         rec_valid,
    input  wire         rec_ready,
    output wire [639:0] rec_data,
    output wire [3:0]   rec_seq,

    output wire         lane_busy
);

function integer bits_for;
    input integer values;
    integer count;
    begin
        bits_for = 1;
        for (count = 2; count < values; count = count * 2) begin
            bits_for = bits_for + 1;
        end
    end
endfunction

// request window, an even number of slots, one multiplier for each half
localparam WINDOW = 16;
localparam SLOT_BITS = bits_for(WINDOW);
localparam ROUND_BITS = bits_for((43 + WINDOW - 1) / WINDOW);

genvar n;

// unit clock gate, open in reset and whenever the lane holds or is offered work
wire lane_clk;

clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | lane_busy | kp_valid | copy_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
);

// copied pattern
wire [171:0] half_size;
wire [730:0] reciprocal;
wire [214:0] bin0_x;
wire [214:0] bin0_y;

lane_pattern u_pattern (
    .clk        (lane_clk),
    .copy_valid (copy_valid),
    .copy_sel   (copy_sel),
    .copy_addr  (copy_addr),
    .copy_data  (copy_data),
    .half_size  (half_size),
    .reciprocal (reciprocal),
    .bin0_x     (bin0_x),
    .bin0_y     (bin0_y)
);

// sequencing
wire         load_start;
wire         load_buffer;
wire         load_busy;
wire         load_done;
wire         load_done_buffer;
wire         gather_start;
wire         gather_kind;
wire         gather_buffer;
wire         gather_idle;
wire         first_start;
wire         bin_valid;
wire [5:0]   bin;
wire         capture;
wire [11:0]  capture_x;
wire [11:0]  capture_y;
wire [1:0]   capture_octave;
wire [5:0]   capture_bin;
wire [7:0]   capture_score;
wire [15:0]  capture_frame;
wire [3:0]   capture_seq;
wire [15:0]  capture_time;
wire         pack_busy;

lane_control u_control (
    .clk              (lane_clk),
    .rst              (rst),
    .kp_valid         (kp_valid),
    .kp_ready         (kp_ready),
    .kp_x             (kp_x),
    .kp_y             (kp_y),
    .kp_octave        (kp_octave),
    .kp_score         (kp_score),
    .kp_frame         (kp_frame),
    .kp_seq           (kp_seq),
    .kp_time          (kp_time),
    .load_start       (load_start),
    .load_buffer      (load_buffer),
    .load_busy        (load_busy),
    .load_done        (load_done),
    .load_done_buffer (load_done_buffer),
    .gather_start     (gather_start),
    .gather_kind      (gather_kind),
    .gather_buffer    (gather_buffer),
    .gather_idle      (gather_idle),
    .first_start      (first_start),
    .bin_valid        (bin_valid),
    .bin              (bin),
    .capture          (capture),
    .capture_x        (capture_x),
    .capture_y        (capture_y),
    .capture_octave   (capture_octave),
    .capture_bin      (capture_bin),
    .capture_score    (capture_score),
    .capture_frame    (capture_frame),
    .capture_seq      (capture_seq),
    .capture_time     (capture_time),
    .pack_busy        (pack_busy),
    .lane_busy        (lane_busy)
);

// patch load into the integral image
wire [7:0]   bank_we;
wire [55:0]  bank_waddr;
wire [511:0] bank_wdata;
wire [7:0]   bank_re;
wire [55:0]  bank_raddr;
// bank words carry 18-bit values in bits 17:0 and 49:32 only
/* verilator lint_off UNUSEDSIGNAL */
wire [511:0] bank_rdata;
/* verilator lint_on UNUSEDSIGNAL */
wire [287:0] bank_values;

lane_loader u_loader (
    .clk              (lane_clk),
    .rst              (rst),
    .start            (load_start),
    .start_buffer     (load_buffer),
    .start_x          (kp_x),
    .start_octave     (kp_octave),
    .start_row        (kp_row),
    .busy             (load_busy),
    .done             (load_done),
    .done_buffer      (load_done_buffer),
    .lb_rd_req        (lb_rd_req),
    .lb_rd_octave     (lb_rd_octave),
    .lb_rd_row        (lb_rd_row),
    .lb_rd_word       (lb_rd_word),
    .lb_rd_grant      (lb_rd_grant),
    .lb_rd_data_valid (lb_rd_data_valid),
    .lb_rd_data       (lb_rd_data),
    .prot_valid       (prot_valid),
    .prot_octave      (prot_octave),
    .prot_row         (prot_row),
    .prot_col         (prot_col),
    .bank_we          (bank_we),
    .bank_waddr       (bank_waddr),
    .bank_wdata       (bank_wdata)
);

// patch banks
generate
    for (n = 0; n < 8; n = n + 1) begin : g_bank
        sram_1r1w_128x64 u_bank (
            .clk   (lane_clk),
            .re    (bank_re[n]),
            .raddr (bank_raddr[7*n +: 7]),
            .rdata (bank_rdata[64*n +: 64]),
            .we    (bank_we[n]),
            .waddr (bank_waddr[7*n +: 7]),
            .wdata (bank_wdata[64*n +: 64])
        );

        assign bank_values[36*n +: 36] = {bank_rdata[64*n + 32 +: 18], bank_rdata[64*n +: 18]};
    end
endgenerate

// field gathers and means
wire [214:0]                 turn_x;
wire [214:0]                 turn_y;
wire [3:0]                   turn_ready;
wire [WINDOW-1:0]            sum_valid;
wire [18*WINDOW-1:0]         sum_value;
wire [ROUND_BITS*WINDOW-1:0] sum_round;
wire [WINDOW-1:0]            sum_kind;
wire [WINDOW-1:0]            sum_urgent;
wire [WINDOW-1:0]            sum_take;

lane_gather #(
    .DEPTH      (WINDOW),
    .SLOT_BITS  (SLOT_BITS),
    .ROUND_BITS (ROUND_BITS)
) u_gather (
    .clk          (lane_clk),
    .rst          (rst),
    .start        (gather_start),
    .start_kind   (gather_kind),
    .start_buffer (gather_buffer),
    .idle         (gather_idle),
    .turn_x       (turn_x),
    .turn_y       (turn_y),
    .half_size    (half_size),
    .turn_ready   (turn_ready),
    .bank_re      (bank_re),
    .bank_raddr   (bank_raddr),
    .bank_rdata   (bank_values),
    .sum_valid    (sum_valid),
    .sum_value    (sum_value),
    .sum_round    (sum_round),
    .sum_kind     (sum_kind),
    .sum_urgent   (sum_urgent),
    .sum_take     (sum_take)
);

wire [1:0]  mean_valid;
wire [1:0]  mean_kind;
wire [11:0] mean_field;
wire [15:0] mean_value;
wire [15:0] orient_value_x;
wire [15:0] orient_value_y;
wire [15:0] weight_x;
wire [15:0] weight_y;

lane_mean #(
    .DEPTH      (WINDOW),
    .ROUND_BITS (ROUND_BITS)
) u_mean (
    .clk            (lane_clk),
    .rst            (rst),
    .sum_valid      (sum_valid),
    .sum_value      (sum_value),
    .sum_round      (sum_round),
    .sum_kind       (sum_kind),
    .sum_urgent     (sum_urgent),
    .sum_take       (sum_take),
    .reciprocal     (reciprocal),
    .bin0_x         (bin0_x),
    .bin0_y         (bin0_y),
    .mean_valid     (mean_valid),
    .mean_kind      (mean_kind),
    .mean_field     (mean_field),
    .mean_value     (mean_value),
    .orient_value_x (orient_value_x),
    .orient_value_y (orient_value_y),
    .weight_x       (weight_x),
    .weight_y       (weight_y)
);

// orientation and the rotated offsets
lane_orient u_orient (
    .clk            (lane_clk),
    .rst            (rst),
    .clear          (first_start),
    .mean_valid     (mean_valid),
    .mean_kind      (mean_kind),
    .orient_value_x (orient_value_x),
    .orient_value_y (orient_value_y),
    .weight_x       (weight_x),
    .weight_y       (weight_y),
    .bin_valid      (bin_valid),
    .bin            (bin)
);

lane_table u_table (
    .clk        (lane_clk),
    .rst        (rst),
    .bin_valid  (bin_valid),
    .bin        (bin),
    .first_load (first_start),
    .bin0_x     (bin0_x),
    .bin0_y     (bin0_y),
    .pt_req     (pt_req),
    .pt_sel     (pt_sel),
    .pt_addr    (pt_addr),
    .pt_grant   (pt_grant),
    .pt_rvalid  (pt_rvalid),
    .pt_rdata   (pt_rdata),
    .turn_x     (turn_x),
    .turn_y     (turn_y),
    .turn_ready (turn_ready)
);

// comparisons and the record
wire [511:0] descriptor;

lane_compare u_compare (
    .clk        (lane_clk),
    .mean_valid (mean_valid),
    .mean_kind  (mean_kind),
    .mean_field (mean_field),
    .mean_value (mean_value),
    .descriptor (descriptor)
);

lane_pack #(
    .LANE_INDEX (LANE_INDEX)
) u_pack (
    .clk            (lane_clk),
    .rst            (rst),
    .capture        (capture),
    .capture_x      (capture_x),
    .capture_y      (capture_y),
    .capture_octave (capture_octave),
    .capture_bin    (capture_bin),
    .capture_score  (capture_score),
    .capture_frame  (capture_frame),
    .capture_seq    (capture_seq),
    .capture_time   (capture_time),
    .busy           (pack_busy),
    .mean_valid     (mean_valid),
    .mean_kind      (mean_kind),
    .descriptor     (descriptor),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_seq        (rec_seq)
);

endmodule
