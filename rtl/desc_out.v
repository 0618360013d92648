`default_nettype none

module desc_out #(
    parameter LANES = 3
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 fabric_reset,

    // records and end-of-frame tokens
    input  wire [LANES-1:0]     rec_valid,
    output wire [LANES-1:0]     rec_ready,
    input  wire [640*LANES-1:0] rec_data,
    input  wire [4*LANES-1:0]   rec_seq,
    input  wire                 eof_valid,
    output wire                 eof_ready,
    input  wire [3:0]           eof_seq,
    input  wire [15:0]          eof_frame,
    input  wire [31:0]          eof_count,
    output wire                 retire,

    // descriptor stream
    output wire [127:0]         desc_tdata,
    output wire                 desc_tvalid,
    output wire                 desc_tlast,
    input  wire                 desc_tready,

    output wire [31:0]          last_count,
    output wire                 last_count_valid,
    output wire                 output_busy
);

    localparam [3:0] LAST_HALF = 4'd9;
    localparam [7:0] WRITE_ROOM = 8'd118;
    localparam [1:0] EOF_SOURCE = LANES[1:0];

    // fifo pointers count 64-bit halves, with one wrap bit
    reg  [7:0] write_ptr;
    reg  [7:0] written_ptr;
    reg  [7:0] read_ptr;

    // writer: takes the record or token with the next sequence number, a half each cycle
    reg  [3:0]       next_seq;
    reg              writing;
    reg  [1:0]       source;
    reg  [3:0]       half;
    reg  [LANES-1:0] lane_match;
    reg  [1:0]       match_source;
    integer          lane;

    wire eof_match = eof_valid & (eof_seq == next_seq);

    always @(*) begin
        lane_match = {LANES{1'b0}};
        match_source = EOF_SOURCE;
        for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
            lane_match[lane] = rec_valid[lane] & (rec_seq[4*lane +: 4] == next_seq);
            if (lane_match[lane]) begin
                match_source = lane[1:0];
            end
        end
    end

    wire [7:0] fill_level = write_ptr - read_ptr;
    wire       start = ~writing & (fill_level <= WRITE_ROOM) & ((|lane_match) | eof_match);
    wire       finish = writing & (half == LAST_HALF);

    always @(posedge clk) begin
        if (rst) begin
            writing <= 1'b0;
        end else if (start) begin
            writing <= 1'b1;
        end else if (finish) begin
            writing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            source <= match_source;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            half <= 4'd0;
        end else if (finish) begin
            half <= 4'd0;
        end else if (writing) begin
            half <= half + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            next_seq <= 4'd0;
        end else if (finish) begin
            next_seq <= next_seq + 4'd1;
        end
    end

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_ready
            assign rec_ready[l] = finish & (source == l);
        end
    endgenerate

    assign eof_ready = finish & (source == EOF_SOURCE);
    assign retire = finish;

    // end-of-frame record: kind 2, frame number and record count, all else 0
    wire [639:0] eof_record = {512'd0, 32'd0, eof_count, 8'd2, eof_frame, 40'd0};
    reg  [639:0] source_record;
    reg  [63:0]  half_data;
    integer      index;

    always @(*) begin
        source_record = eof_record;
        for (index = 0; index < LANES; index = index + 1) begin
            if (source == index[1:0]) begin
                source_record = rec_data[640*index +: 640];
            end
        end
    end

    always @(*) begin
        half_data = 64'd0;
        for (index = 0; index < 10; index = index + 1) begin
            if (half == index[3:0]) begin
                half_data = source_record[64*index +: 64];
            end
        end
    end

    reg        fifo_we;
    reg  [6:0] fifo_waddr;
    reg [63:0] fifo_wdata;

    always @(posedge clk) begin
        if (rst) begin
            fifo_we <= 1'b0;
        end else begin
            fifo_we <= writing;
        end
    end

    always @(posedge clk) begin
        if (writing) begin
            fifo_waddr <= write_ptr[6:0];
            fifo_wdata <= half_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 8'd0;
        end else if (writing) begin
            write_ptr <= write_ptr + 8'd1;
        end
    end

    // a half is readable only after the edge that wrote it, so the macro never reads and writes one
    // address in the same cycle
    always @(posedge clk) begin
        if (rst) begin
            written_ptr <= 8'd0;
        end else if (fifo_we) begin
            written_ptr <= written_ptr + 8'd1;
        end
    end

    // output stage state
    reg         buffer_full;
    reg         record_eof;
    reg  [2:0]  beat;
    reg         skid_valid;
    reg         skid_first;
    reg         out_valid;
    wire        up_fire;

    // reader: fills the output buffer with the ten halves of one record
    reg  [3:0]  fill_count;
    reg         fifo_re;
    reg  [6:0]  fifo_raddr;
    reg  [3:0]  read_slot;
    reg         capture;
    reg  [3:0]  capture_slot;
    wire [63:0] fifo_rdata;
    wire [639:0] buffer;

    wire issue_read = ~buffer_full & (fill_count != 4'd10) & (written_ptr != read_ptr);
    wire fill_done = capture & (capture_slot == LAST_HALF);

    always @(posedge clk) begin
        if (rst) begin
            fill_count <= 4'd0;
        end else if (fill_done) begin
            fill_count <= 4'd0;
        end else if (issue_read) begin
            fill_count <= fill_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_ptr <= 8'd0;
        end else if (issue_read) begin
            read_ptr <= read_ptr + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_re <= 1'b0;
            capture <= 1'b0;
        end else begin
            fifo_re <= issue_read;
            capture <= fifo_re;
        end
    end

    always @(posedge clk) begin
        if (issue_read) begin
            fifo_raddr <= read_ptr[6:0];
            read_slot <= fill_count;
        end
    end

    always @(posedge clk) begin
        capture_slot <= read_slot;
    end

    sram_1r1w_128x64 u_fifo_ram (
        .clk   (clk),
        .re    (fifo_re),
        .raddr (fifo_raddr),
        .rdata (fifo_rdata),
        .we    (fifo_we),
        .waddr (fifo_waddr),
        .wdata (fifo_wdata)
    );

    // The buffer shifts down one beat as each beat leaves, so the next beat is always in the two
    // lowest words and the output takes no multiplexer on the beat count.
    genvar slot;
    generate
        for (slot = 0; slot < 10; slot = slot + 1) begin : g_buffer
            reg [63:0] word;

            if (slot < 8) begin : g_shift
                always @(posedge clk) begin
                    if (capture & (capture_slot == slot)) begin
                        word <= fifo_rdata;
                    end else if (up_fire) begin
                        word <= buffer[64*slot+128 +: 64];
                    end
                end
            end else begin : g_top
                always @(posedge clk) begin
                    if (capture & (capture_slot == slot)) begin
                        word <= fifo_rdata;
                    end
                end
            end

            assign buffer[64*slot +: 64] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (capture & (capture_slot == 4'd0)) begin
            record_eof <= fifo_rdata[63:56] == 8'd2;
        end
    end

    // A core reset clears the output registers, and the buffer and beat counter while they hold the
    // record being offered, only once no beat is offered, so that record leaves whole. A record not
    // yet offered, in the buffer or with its first beat in the skid register, is dropped at once.
    // With the fabric reset also asserted, as at power-up, the stage is cleared at once.
    wire fabric_reset_seen;

    sync_2ff u_fabric_reset_sync (
        .clk (clk),
        .d   (fabric_reset),
        .q   (fabric_reset_seen)
    );

    wire output_reset = rst & (~out_valid | fabric_reset_seen);
    wire skid_drop = rst & skid_valid & skid_first;
    wire buffer_drop = rst & buffer_full & ((beat == 3'd0) | (skid_valid & skid_first));

    // beats of the buffered record; every unused counter value ends the record
    wire [127:0] up_data = buffer[127:0];
    wire         up_valid = buffer_full & ((beat != 3'd0) | ~rst);
    wire         up_last = beat >= 3'd4;
    wire         up_first = beat == 3'd0;
    wire         up_eof = record_eof;

    // output register beside the pins, with a skid register behind it; desc_tready reaches only
    // these two, their flags and the end-of-frame pulse
    reg  [127:0] out_data;
    reg          out_last;
    reg          out_eof;
    reg  [31:0]  out_count;
    reg  [127:0] skid_data;
    reg          skid_last;
    reg          skid_eof;
    reg          port_valid;

    assign up_fire = up_valid & ~skid_valid;
    wire output_advance = ~out_valid | desc_tready;
    wire from_skid = skid_valid & ~(skid_first & rst);
    wire from_up = ~skid_valid & up_valid;
    wire incoming_header = from_skid ? (skid_first & skid_eof) : (from_up & up_first & up_eof);
    wire [127:0] incoming_data = from_skid ? skid_data : from_up ? up_data : 128'd0;

    always @(posedge clk) begin
        if (output_reset | buffer_drop) begin
            buffer_full <= 1'b0;
        end else if (fill_done) begin
            buffer_full <= 1'b1;
        end else if (up_fire & up_last) begin
            buffer_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (output_reset | buffer_drop | fill_done) begin
            beat <= 3'd0;
        end else if (up_fire) begin
            beat <= up_last ? 3'd0 : beat + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (up_fire) begin
            skid_data <= up_data;
            skid_last <= up_last;
            skid_first <= up_first;
            skid_eof <= up_eof;
        end
    end

    always @(posedge clk) begin
        if (output_reset | skid_drop) begin
            skid_valid <= 1'b0;
        end else if (output_advance & from_skid) begin
            skid_valid <= 1'b0;
        end else if (~output_advance & up_fire) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (output_reset) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else if (output_advance) begin
            out_valid <= from_skid | from_up;
            out_last <= from_skid ? skid_last : (from_up & up_last);
        end
    end

    // a copy of out_valid drives the pin alone, so that the output path carries a single load
    always @(posedge clk) begin
        if (output_reset) begin
            port_valid <= 1'b0;
        end else if (output_advance) begin
            port_valid <= from_skid | from_up;
        end
    end

    // an empty output register loads zeros
    always @(posedge clk) begin
        if (output_advance) begin
            out_data <= incoming_data;
            out_eof <= from_skid ? skid_eof : up_eof;
        end
    end

    always @(posedge clk) begin
        if (output_advance & incoming_header) begin
            out_count <= incoming_data[95:64];
        end
    end

    // count of the end-of-frame record, reported when its last beat is taken
    reg  [31:0] last_count_q;
    reg         last_count_valid_q;

    always @(posedge clk) begin
        if (out_valid & out_last & out_eof) begin
            last_count_q <= out_count;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            last_count_valid_q <= 1'b0;
        end else begin
            last_count_valid_q <= out_valid & desc_tready & out_last & out_eof;
        end
    end

    assign desc_tdata = out_data;
    assign desc_tvalid = port_valid;
    assign desc_tlast = out_last;
    assign last_count = last_count_q;
    assign last_count_valid = last_count_valid_q;
    assign output_busy = writing | (write_ptr != read_ptr) | (fill_count != 4'd0) | fifo_re | capture | buffer_full | skid_valid | out_valid | eof_valid;

endmodule

`default_nettype wire
