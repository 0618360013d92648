`default_nettype none

module sailor_fde #(
    parameter LANES = 1
) (
    input  wire         clk_core,
    input  wire         clk_fab,
    input  wire         rst_core_n,
    input  wire         rst_fab_n,

    // pixel input
    input  wire [63:0]  pix_tdata,
    input  wire         pix_tvalid,
    input  wire [0:0]   pix_tuser,
    input  wire         pix_tlast,
    output wire         pix_tready,

    // descriptor output
    output wire [127:0] desc_tdata,
    output wire         desc_tvalid,
    output wire         desc_tlast,
    input  wire         desc_tready,

    // control port
    input  wire         ahb_hsel,
    input  wire [13:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,

    // display link
    input  wire [287:0] link_in_data,
    output wire [287:0] link_out_data,
    input  wire [3:0]   link_credit_in,
    output wire [3:0]   link_credit_out,

    // test
    input  wire         scan_en,
    // the chains are stitched in the layout, which connects scan_in and drives scan_out
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  scan_out
);

    // reset tree leaves
    localparam CORE_PIX     = 0;
    localparam CORE_BUILDER = 1;
    localparam CORE_BUFFER  = 2;
    localparam CORE_FAST0   = 3;
    localparam CORE_FAST1   = 4;
    localparam CORE_QUEUE   = 5;
    localparam CORE_TABLE   = 6;
    localparam CORE_OUTPUT  = 7;
    localparam CORE_CONTROL = 8;
    localparam CORE_FLAG    = 9;
    localparam CORE_LANE    = 10;
    localparam CORE_LEAVES  = CORE_LANE + LANES;

    localparam FAB_CONTROL = 0;
    localparam FAB_FLAG    = 1;
    localparam FAB_LEAVES  = 2;

    wire [CORE_LEAVES-1:0] rst_core;
    wire [FAB_LEAVES-1:0]  rst_fab;

    reset_sync #(
        .LEAVES (CORE_LEAVES)
    ) u_core_reset (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .rst   (rst_core)
    );

    reset_sync #(
        .LEAVES (FAB_LEAVES)
    ) u_fab_reset (
        .clk   (clk_fab),
        .rst_n (rst_fab_n),
        .rst   (rst_fab)
    );

    // configuration and status
    wire         cfg_en;
    wire [10:0]  cfg_width;
    wire [11:0]  cfg_height;
    wire [31:0]  cfg_thresh;
    wire         copy_start;
    wire         copy_busy;
    wire         frontend_busy;
    wire         lanes_busy;
    wire         output_busy;
    wire         frame_open;
    wire         err_short_line;
    wire         err_long_line;
    wire         err_short_frame;
    wire         err_stray;
    wire [15:0]  frames_opened;
    wire [31:0]  last_count;
    wire         last_count_valid;

    // control port access to the tables
    wire         tbl_req;
    wire         tbl_write;
    wire [1:0]   tbl_sel;
    wire [7:0]   tbl_addr;
    wire [63:0]  tbl_wdata;
    wire         tbl_done;
    wire [63:0]  tbl_rdata;

    // dispatch
    wire [LANES-1:0]     kp_valid;
    wire [LANES-1:0]     kp_ready;
    wire [12*LANES-1:0]  kp_x;
    wire [12*LANES-1:0]  kp_y;
    wire [2*LANES-1:0]   kp_octave;
    wire [8*LANES-1:0]   kp_score;
    wire [16*LANES-1:0]  kp_frame;
    wire [8*LANES-1:0]   kp_row;
    wire [4*LANES-1:0]   kp_seq;
    wire [16*LANES-1:0]  kp_time;

    // patch read path, two channels a lane
    wire [2*LANES-1:0]   lb_rd_req;
    wire [4*LANES-1:0]   lb_rd_octave;
    wire [16*LANES-1:0]  lb_rd_row;
    wire [12*LANES-1:0]  lb_rd_word;
    wire [2*LANES-1:0]   lb_rd_grant;
    wire [2*LANES-1:0]   lb_rd_data_valid;
    wire [256*LANES-1:0] lb_rd_data;

    // protected points
    wire [LANES-1:0]     prot_valid;
    wire [2*LANES-1:0]   prot_octave;
    wire [8*LANES-1:0]   prot_row;
    wire [12*LANES-1:0]  prot_col;

    // pattern table
    wire                 copy_valid;
    wire [1:0]           copy_sel;
    wire [7:0]           copy_addr;
    wire [63:0]          copy_data;
    wire [LANES-1:0]     pt_req;
    wire [LANES-1:0]     pt_sel;
    wire [8*LANES-1:0]   pt_addr;
    wire [LANES-1:0]     pt_grant;
    wire [LANES-1:0]     pt_rvalid;
    wire [63:0]          pt_rdata;

    // records and end-of-frame tokens
    wire [LANES-1:0]     rec_valid;
    wire [LANES-1:0]     rec_ready;
    wire [640*LANES-1:0] rec_data;
    wire [4*LANES-1:0]   rec_seq;
    wire [LANES-1:0]     lane_busy;
    wire                 eof_valid;
    wire                 eof_ready;
    wire [3:0]           eof_seq;
    wire [15:0]          eof_frame;
    wire [31:0]          eof_count;
    wire                 retire;

    // octave-0 words
    wire         word_valid;
    wire         word_ready;
    wire [127:0] word_data;
    wire [5:0]   word_index;
    wire         word_last;
    wire         word_first;
    wire [10:0]  frame_width;
    wire [11:0]  frame_height;
    wire [31:0]  frame_thresh;
    wire [15:0]  frame_number;
    wire         eof_issued;

    // line-buffer writes and builder reads
    wire [3:0]   wr_req;
    wire [31:0]  wr_row;
    wire [23:0]  wr_word;
    wire [3:0]   wr_last;
    wire [511:0] wr_data;
    wire [3:0]   wr_grant;
    wire [31:0]  written_row;
    wire [27:0]  written_words;
    wire [2:0]   ob_req;
    wire [23:0]  ob_row;
    wire [17:0]  ob_word;
    wire [2:0]   ob_grant;
    wire [2:0]   ob_valid;
    wire [383:0] ob_data;

    // frame descriptors, one an octave
    wire [3:0]   frame_push;
    wire [63:0]  frame_seq;
    wire [31:0]  frame_row;
    wire [43:0]  frame_octave_width;
    wire [47:0]  frame_octave_height;
    wire [31:0]  frame_octave_thresh;

    // detectors, 0 for octave 0 and 1 for octaves 1 to 3
    wire [1:0]   det_req;
    wire [3:0]   det_octave;
    wire [15:0]  det_row;
    wire [11:0]  det_word;
    wire [5:0]   det_tag;
    wire [1:0]   det_grant;
    wire [1:0]   det_valid;
    wire [5:0]   det_valid_tag;
    wire [255:0] det_data;
    wire [3:0]   det_prot_valid;
    wire [31:0]  det_prot_row;
    wire [47:0]  det_prot_col;
    wire [1:0]   corner_valid;
    wire [1:0]   corner_ready;
    wire [1:0]   corner_octave;
    wire [23:0]  corner_x;
    wire [23:0]  corner_y;
    wire [15:0]  corner_row;
    wire [15:0]  corner_score;
    wire [31:0]  corner_frame;
    wire [3:0]   frame_done;

    // queue protected points, one a ring
    wire [3:0]   queue_prot_valid;
    wire [31:0]  queue_prot_row;
    wire [47:0]  queue_prot_col;

    // front end
    pix_in u_pix_in (
        .clk             (clk_core),
        .rst             (rst_core[CORE_PIX]),
        .pix_tdata       (pix_tdata),
        .pix_tvalid      (pix_tvalid),
        .pix_tuser       (pix_tuser[0]),
        .pix_tlast       (pix_tlast),
        .pix_tready      (pix_tready),
        .cfg_en          (cfg_en),
        .copy_busy       (copy_busy),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_thresh      (cfg_thresh),
        .frame_open      (frame_open),
        .frames_opened   (frames_opened),
        .err_short_line  (err_short_line),
        .err_long_line   (err_long_line),
        .err_short_frame (err_short_frame),
        .err_stray       (err_stray),
        .frontend_busy   (frontend_busy),
        .eof_issued      (eof_issued),
        .word_valid      (word_valid),
        .word_ready      (word_ready),
        .word_data       (word_data),
        .word_index      (word_index),
        .word_last       (word_last),
        .word_first      (word_first),
        .frame_width     (frame_width),
        .frame_height    (frame_height),
        .frame_thresh    (frame_thresh),
        .frame_number    (frame_number)
    );

    // The builder's and detectors' busy flags serve their own clock gates, and detector 0 finds only
    // octave 0, so those outputs are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    octave_builder u_octave_builder (
        .clk          (clk_core),
        .rst          (rst_core[CORE_BUILDER]),
        .scan_en      (scan_en),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .word_index   (word_index),
        .word_last    (word_last),
        .word_first   (word_first),
        .frame_width  (frame_width),
        .frame_height (frame_height),
        .frame_thresh (frame_thresh),
        .frame_number (frame_number),
        .wr_req       (wr_req),
        .wr_row       (wr_row),
        .wr_word      (wr_word),
        .wr_last      (wr_last),
        .wr_data      (wr_data),
        .wr_grant     (wr_grant),
        .rd_req       (ob_req),
        .rd_row       (ob_row),
        .rd_word      (ob_word),
        .rd_grant     (ob_grant),
        .rd_valid     (ob_valid),
        .rd_data      (ob_data),
        .desc_push    (frame_push),
        .desc_frame   (frame_seq),
        .desc_row     (frame_row),
        .desc_width   (frame_octave_width),
        .desc_height  (frame_octave_height),
        .desc_thresh  (frame_octave_thresh),
        .busy         ()
    );

    line_buffer #(
        .LANES (LANES)
    ) u_line_buffer (
        .clk              (clk_core),
        .rst              (rst_core[CORE_BUFFER]),
        .wr_req           (wr_req),
        .wr_row           (wr_row),
        .wr_word          (wr_word),
        .wr_last          (wr_last),
        .wr_data          (wr_data),
        .wr_grant         (wr_grant),
        .written_row      (written_row),
        .written_words    (written_words),
        .ob_req           (ob_req),
        .ob_row           (ob_row),
        .ob_word          (ob_word),
        .ob_grant         (ob_grant),
        .ob_valid         (ob_valid),
        .ob_data          (ob_data),
        .det_req          (det_req),
        .det_octave       (det_octave),
        .det_row          (det_row),
        .det_word         (det_word),
        .det_tag          (det_tag),
        .det_grant        (det_grant),
        .det_valid        (det_valid),
        .det_valid_tag    (det_valid_tag),
        .det_data         (det_data),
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
        .det_prot_valid   (det_prot_valid),
        .det_prot_row     (det_prot_row),
        .det_prot_col     (det_prot_col),
        .queue_prot_valid (queue_prot_valid),
        .queue_prot_row   (queue_prot_row),
        .queue_prot_col   (queue_prot_col)
    );

    fast_lane #(
        .FIRST_OCTAVE (0),
        .OCTAVES      (1)
    ) u_fast_lane0 (
        .clk           (clk_core),
        .rst           (rst_core[CORE_FAST0]),
        .scan_en       (scan_en),
        .desc_push     (frame_push[0]),
        .desc_frame    (frame_seq[15:0]),
        .desc_row      (frame_row[7:0]),
        .desc_width    (frame_octave_width[10:0]),
        .desc_height   (frame_octave_height[11:0]),
        .desc_thresh   (frame_octave_thresh[7:0]),
        .written_row   (written_row[7:0]),
        .written_words (written_words[6:0]),
        .rd_req        (det_req[0]),
        .rd_octave     (det_octave[1:0]),
        .rd_row        (det_row[7:0]),
        .rd_word       (det_word[5:0]),
        .rd_tag        (det_tag[2:0]),
        .rd_grant      (det_grant[0]),
        .rd_valid      (det_valid[0]),
        .rd_valid_tag  (det_valid_tag[2:0]),
        .rd_data       (det_data[127:0]),
        .prot_valid    (det_prot_valid[0]),
        .prot_row      (det_prot_row[7:0]),
        .prot_col      (det_prot_col[11:0]),
        .kp_valid      (corner_valid[0]),
        .kp_ready      (corner_ready[0]),
        .kp_octave     (),
        .kp_x          (corner_x[11:0]),
        .kp_y          (corner_y[11:0]),
        .kp_row        (corner_row[7:0]),
        .kp_score      (corner_score[7:0]),
        .kp_frame      (corner_frame[15:0]),
        .frame_done    (frame_done[0]),
        .busy          ()
    );

    fast_lane #(
        .FIRST_OCTAVE (1),
        .OCTAVES      (3)
    ) u_fast_lane1 (
        .clk           (clk_core),
        .rst           (rst_core[CORE_FAST1]),
        .scan_en       (scan_en),
        .desc_push     (frame_push[3:1]),
        .desc_frame    (frame_seq[63:16]),
        .desc_row      (frame_row[31:8]),
        .desc_width    (frame_octave_width[43:11]),
        .desc_height   (frame_octave_height[47:12]),
        .desc_thresh   (frame_octave_thresh[31:8]),
        .written_row   (written_row[31:8]),
        .written_words (written_words[27:7]),
        .rd_req        (det_req[1]),
        .rd_octave     (det_octave[3:2]),
        .rd_row        (det_row[15:8]),
        .rd_word       (det_word[11:6]),
        .rd_tag        (det_tag[5:3]),
        .rd_grant      (det_grant[1]),
        .rd_valid      (det_valid[1]),
        .rd_valid_tag  (det_valid_tag[5:3]),
        .rd_data       (det_data[255:128]),
        .prot_valid    (det_prot_valid[3:1]),
        .prot_row      (det_prot_row[31:8]),
        .prot_col      (det_prot_col[47:12]),
        .kp_valid      (corner_valid[1]),
        .kp_ready      (corner_ready[1]),
        .kp_octave     (corner_octave),
        .kp_x          (corner_x[23:12]),
        .kp_y          (corner_y[23:12]),
        .kp_row        (corner_row[15:8]),
        .kp_score      (corner_score[15:8]),
        .kp_frame      (corner_frame[31:16]),
        .frame_done    (frame_done[3:1]),
        .busy          ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    kp_queue #(
        .LANES (LANES)
    ) u_kp_queue (
        .clk             (clk_core),
        .rst             (rst_core[CORE_QUEUE]),
        .det_valid       (corner_valid),
        .det_ready       (corner_ready),
        .det_octave      (corner_octave),
        .det_x           (corner_x),
        .det_y           (corner_y),
        .det_row         (corner_row),
        .det_score       (corner_score),
        .det_frame       (corner_frame),
        .frame_done      (frame_done),
        .prot_valid      (prot_valid),
        .prot_octave     (prot_octave),
        .eof_issued      (eof_issued),
        .ring_prot_valid (queue_prot_valid),
        .ring_prot_row   (queue_prot_row),
        .ring_prot_col   (queue_prot_col),
        .kp_valid        (kp_valid),
        .kp_ready        (kp_ready),
        .kp_x            (kp_x),
        .kp_y            (kp_y),
        .kp_octave       (kp_octave),
        .kp_score        (kp_score),
        .kp_frame        (kp_frame),
        .kp_row          (kp_row),
        .kp_seq          (kp_seq),
        .kp_time         (kp_time),
        .eof_valid       (eof_valid),
        .eof_ready       (eof_ready),
        .eof_seq         (eof_seq),
        .eof_frame       (eof_frame),
        .eof_count       (eof_count),
        .retire          (retire)
    );

    // descriptor lanes
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            desc_lane #(
                .LANE_INDEX (l)
            ) u_lane (
                .clk              (clk_core),
                .rst              (rst_core[CORE_LANE + l]),
                .scan_en          (scan_en),
                .kp_valid         (kp_valid[l]),
                .kp_ready         (kp_ready[l]),
                .kp_x             (kp_x[12*l +: 12]),
                .kp_y             (kp_y[12*l +: 12]),
                .kp_octave        (kp_octave[2*l +: 2]),
                .kp_score         (kp_score[8*l +: 8]),
                .kp_frame         (kp_frame[16*l +: 16]),
                .kp_row           (kp_row[8*l +: 8]),
                .kp_seq           (kp_seq[4*l +: 4]),
                .kp_time          (kp_time[16*l +: 16]),
                .lb_rd_req        (lb_rd_req[2*l +: 2]),
                .lb_rd_octave     (lb_rd_octave[4*l +: 4]),
                .lb_rd_row        (lb_rd_row[16*l +: 16]),
                .lb_rd_word       (lb_rd_word[12*l +: 12]),
                .lb_rd_grant      (lb_rd_grant[2*l +: 2]),
                .lb_rd_data_valid (lb_rd_data_valid[2*l +: 2]),
                .lb_rd_data       (lb_rd_data[256*l +: 256]),
                .prot_valid       (prot_valid[l]),
                .prot_octave      (prot_octave[2*l +: 2]),
                .prot_row         (prot_row[8*l +: 8]),
                .prot_col         (prot_col[12*l +: 12]),
                .copy_valid       (copy_valid),
                .copy_sel         (copy_sel),
                .copy_addr        (copy_addr),
                .copy_data        (copy_data),
                .pt_req           (pt_req[l]),
                .pt_sel           (pt_sel[l]),
                .pt_addr          (pt_addr[8*l +: 8]),
                .pt_grant         (pt_grant[l]),
                .pt_rvalid        (pt_rvalid[l]),
                .pt_rdata         (pt_rdata),
                .rec_valid        (rec_valid[l]),
                .rec_ready        (rec_ready[l]),
                .rec_data         (rec_data[640*l +: 640]),
                .rec_seq          (rec_seq[4*l +: 4]),
                .lane_busy        (lane_busy[l])
            );
        end
    endgenerate

    assign lanes_busy = |lane_busy;

    pattern_table #(
        .LANES (LANES)
    ) u_pattern_table (
        .clk        (clk_core),
        .rst        (rst_core[CORE_TABLE]),
        .copy_start (copy_start),
        .copy_busy  (copy_busy),
        .copy_valid (copy_valid),
        .copy_sel   (copy_sel),
        .copy_addr  (copy_addr),
        .copy_data  (copy_data),
        .pt_req     (pt_req),
        .pt_sel     (pt_sel),
        .pt_addr    (pt_addr),
        .pt_grant   (pt_grant),
        .pt_rvalid  (pt_rvalid),
        .pt_rdata   (pt_rdata),
        .tbl_req    (tbl_req),
        .tbl_write  (tbl_write),
        .tbl_sel    (tbl_sel),
        .tbl_addr   (tbl_addr),
        .tbl_wdata  (tbl_wdata),
        .tbl_done   (tbl_done),
        .tbl_rdata  (tbl_rdata)
    );

    desc_out #(
        .LANES (LANES)
    ) u_desc_out (
        .clk              (clk_core),
        .rst              (rst_core[CORE_OUTPUT]),
        .fabric_reset     (rst_fab[FAB_FLAG]),
        .rec_valid        (rec_valid),
        .rec_ready        (rec_ready),
        .rec_data         (rec_data),
        .rec_seq          (rec_seq),
        .eof_valid        (eof_valid),
        .eof_ready        (eof_ready),
        .eof_seq          (eof_seq),
        .eof_frame        (eof_frame),
        .eof_count        (eof_count),
        .retire           (retire),
        .desc_tdata       (desc_tdata),
        .desc_tvalid      (desc_tvalid),
        .desc_tlast       (desc_tlast),
        .desc_tready      (desc_tready),
        .last_count       (last_count),
        .last_count_valid (last_count_valid),
        .output_busy      (output_busy)
    );

    ahb_regs u_ahb_regs (
        .clk_fab          (clk_fab),
        .rst_fab          (rst_fab[FAB_CONTROL]),
        .scan_en          (scan_en),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata),
        .core_reset_flag  (rst_core[CORE_FLAG]),
        .clk_core         (clk_core),
        .rst_core         (rst_core[CORE_CONTROL]),
        .cfg_en           (cfg_en),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_thresh       (cfg_thresh),
        .copy_start       (copy_start),
        .copy_busy        (copy_busy),
        .frontend_busy    (frontend_busy),
        .lanes_busy       (lanes_busy),
        .output_busy      (output_busy),
        .frame_open       (frame_open),
        .err_short_line   (err_short_line),
        .err_long_line    (err_long_line),
        .err_short_frame  (err_short_frame),
        .err_stray        (err_stray),
        .frames_opened    (frames_opened),
        .last_count       (last_count),
        .last_count_valid (last_count_valid),
        .tbl_req          (tbl_req),
        .tbl_write        (tbl_write),
        .tbl_sel          (tbl_sel),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .tbl_done         (tbl_done),
        .tbl_rdata        (tbl_rdata)
    );

    link_pipe u_link_pipe (
        .clk             (clk_fab),
        .link_in_data    (link_in_data),
        .link_out_data   (link_out_data),
        .link_credit_in  (link_credit_in),
        .link_credit_out (link_credit_out)
    );

    assign scan_out = 32'd0;

endmodule

`default_nettype wire
