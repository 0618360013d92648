`default_nettype none

module ahb_regs (
    // fabric domain
    input  wire        clk_fab,
    input  wire        rst_fab,
    input  wire        scan_en,
    input  wire        ahb_hsel,
    input  wire [13:0] ahb_haddr,
    // NONSEQ and SEQ are served alike, so htrans[0] is not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    input  wire        core_reset_flag,

    // core domain
    input  wire        clk_core,
    input  wire        rst_core,
    output reg         cfg_en,
    output reg  [10:0] cfg_width,
    output reg  [11:0] cfg_height,
    output reg  [31:0] cfg_thresh,
    output reg         copy_start,
    input  wire        copy_busy,
    input  wire        frontend_busy,
    input  wire        lanes_busy,
    input  wire        output_busy,
    input  wire        frame_open,
    input  wire        err_short_line,
    input  wire        err_long_line,
    input  wire        err_short_frame,
    input  wire        err_stray,
    input  wire [15:0] frames_opened,
    input  wire [31:0] last_count,
    input  wire        last_count_valid,
    output reg         tbl_req,
    output wire        tbl_write,
    output wire [1:0]  tbl_sel,
    output wire [7:0]  tbl_addr,
    output wire [63:0] tbl_wdata,
    input  wire        tbl_done,
    input  wire [63:0] tbl_rdata
);

    localparam [31:0] ID_VALUE = 32'h5346_4430;

    localparam [1:0] CORE_IDLE    = 2'd0;
    localparam [1:0] CORE_EXECUTE = 2'd1;
    localparam [1:0] CORE_TABLE   = 2'd2;
    localparam [1:0] CORE_ACK     = 2'd3;

    localparam [2:0] REG_CTRL   = 3'd1;
    localparam [2:0] REG_STATUS = 3'd2;
    localparam [2:0] REG_WIDTH  = 3'd3;
    localparam [2:0] REG_HEIGHT = 3'd4;
    localparam [2:0] REG_THRESH = 3'd5;
    localparam [2:0] REG_FRAMES = 3'd6;
    localparam [2:0] REG_COUNT  = 3'd7;

    // handshake between the domains
    reg         request;
    reg         acknowledge;
    reg  [31:0] response_data;
    reg         response_error;
    wire        acknowledge_seen;
    wire        core_in_reset;
    wire        request_seen;

    // fabric domain

    reg         hreadyout_q;
    reg         hresp_q;
    reg  [31:0] hrdata_q;
    reg  [11:0] address_q;
    reg         write_q;
    reg         launched;
    reg         reset_held;
    wire        bundle_clk;
    reg  [11:0] bundle_address;
    reg         bundle_write;
    reg  [31:0] bundle_wdata;

    sync_2ff u_acknowledge_sync (
        .clk (clk_fab),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    sync_2ff u_core_reset_sync (
        .clk (clk_fab),
        .d   (core_reset_flag),
        .q   (core_in_reset)
    );

    // the reset window is one cycle longer than the synchronized reset, so that an address phase
    // sampled in any of the first five cycles after the pin rises is refused
    always @(posedge clk_fab) begin
        reset_held <= rst_fab;
    end

    wire reset_window = rst_fab | reset_held;

    // The response flops hold the state. hreadyout and hresp read 1 0 when idle or OKAY, 0 0 while
    // the core is awaited, 0 1 in the first ERROR cycle and 1 1 in the second.
    wire waiting = ~hreadyout_q & ~hresp_q;
    wire error_first = ~hreadyout_q & hresp_q;

    // address phase decode
    wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout_q;
    wire register_space = ahb_haddr[13:11] == 3'd0;
    wire table_space = (ahb_haddr[13:11] == 3'd2) | (ahb_haddr[13:11] == 3'd3) | (ahb_haddr[13:11] == 3'd4);
    wire map_bad = register_space ? (ahb_haddr[10:5] != 6'd0) : ~table_space;
    wire format_bad = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
    wire id_access = register_space & (ahb_haddr[10:2] == 9'd0);
    wire refuse = format_bad | map_bad | reset_window | (core_in_reset & ~id_access);

    // core access
    wire abort = reset_window | core_in_reset;
    wire response_arrived = launched & acknowledge_seen;
    wire launch = waiting & ~launched & ~request & ~acknowledge_seen & ~abort;

    reg hreadyout_next;
    reg hresp_next;
    reg [31:0] hrdata_next;

    always @(*) begin
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;
        hrdata_next = 32'd0;
        if (waiting) begin
            if (abort) begin
                hreadyout_next = 1'b0;
                hresp_next = 1'b1;
            end else if (response_arrived) begin
                hreadyout_next = ~response_error;
                hresp_next = response_error;
                hrdata_next = response_error ? 32'd0 : response_data;
            end else begin
                hreadyout_next = 1'b0;
            end
        end else if (error_first) begin
            hresp_next = 1'b1;
        end else if (transfer) begin
            if (refuse) begin
                hreadyout_next = 1'b0;
                hresp_next = 1'b1;
            end else if (id_access) begin
                hrdata_next = ahb_hwrite ? 32'd0 : ID_VALUE;
            end else begin
                hreadyout_next = 1'b0;
            end
        end
    end

    // no reset: the reset window steers these flops through the ERROR response instead
    always @(posedge clk_fab) begin
        hreadyout_q <= hreadyout_next;
        hresp_q <= hresp_next;
        hrdata_q <= hrdata_next;
    end

    always @(posedge clk_fab) begin
        if (transfer) begin
            address_q <= ahb_haddr[13:2];
            write_q <= ahb_hwrite;
        end
    end

    always @(posedge clk_fab) begin
        if (~waiting | abort | response_arrived) begin
            launched <= 1'b0;
        end else if (launch) begin
            launched <= 1'b1;
        end
    end

    // The request has no reset term. It runs its four-phase handshake to the end through a fabric
    // reset, so the core never sees a request cut short while it samples the bundle, and only a core
    // reset drops it early.
    always @(posedge clk_fab) begin
        if (launch) begin
            request <= 1'b1;
        end else if (acknowledge_seen | core_in_reset) begin
            request <= 1'b0;
        end
    end

    // The bundle loads only when no request is under way, and its gate has no reset term, so a
    // fabric reset cannot change what the core is about to sample.
    clock_gate u_bundle_gate (
        .clk         (clk_fab),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (bundle_clk)
    );

    always @(posedge bundle_clk) begin
        bundle_address <= address_q;
        bundle_write <= write_q;
        bundle_wdata <= ahb_hwdata;
    end

    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp = hresp_q;
    assign ahb_hrdata = hrdata_q;

    // core domain

    reg  [1:0]  core_state;
    reg         armed;
    reg  [11:0] captured_address;
    reg         captured_write;
    reg  [31:0] captured_wdata;
    reg  [31:0] low_half;
    reg  [3:0]  error_flags;
    reg  [3:0]  error_events;
    reg  [31:0] count;
    reg         idle_q;
    reg         frame_open_q;
    reg  [15:0] frames_q;
    reg  [31:0] read_value;

    sync_2ff u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_seen)
    );

    // a request still high when the core leaves reset is ignored until it has fallen
    always @(posedge clk_core) begin
        if (rst_core) begin
            armed <= 1'b0;
        end else if (~request_seen) begin
            armed <= 1'b1;
        end
    end

    wire accept = (core_state == CORE_IDLE) & request_seen & armed;

    always @(posedge clk_core) begin
        if (accept) begin
            captured_address <= bundle_address;
            captured_write <= bundle_write;
            captured_wdata <= bundle_wdata;
        end
    end

    // decode of the captured word address (byte address bits 13:2)
    wire       execute = core_state == CORE_EXECUTE;
    wire [2:0] space = captured_address[11:9];
    wire [2:0] register_index = captured_address[2:0];
    wire       register_access = (space == 3'd0) & (captured_address[8:3] == 6'd0) & (register_index != 3'd0);
    wire       table_access = (space == 3'd2) | (space == 3'd3) | (space == 3'd4);
    wire       high_half = captured_address[0];
    wire       table_legal = ~cfg_en & idle_q & ~copy_busy;
    wire       table_ok = table_access & table_legal;
    wire       hold_low_half = table_ok & captured_write & ~high_half;
    wire       table_issue = execute & table_ok & ~hold_low_half;
    wire       register_write = execute & register_access & captured_write;

    always @(posedge clk_core) begin
        if (rst_core) begin
            core_state <= CORE_IDLE;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (accept) begin
                        core_state <= CORE_EXECUTE;
                    end
                end
                CORE_EXECUTE: begin
                    core_state <= table_issue ? CORE_TABLE : CORE_ACK;
                end
                CORE_TABLE: begin
                    if (tbl_done) begin
                        core_state <= CORE_ACK;
                    end
                end
                default: begin
                    if (~request_seen) begin
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= (execute & ~table_issue) | ((core_state == CORE_TABLE) & tbl_done) | ((core_state == CORE_ACK) & request_seen);
        end
    end

    // response, held from the rise of the acknowledge until the request has fallen
    always @(posedge clk_core) begin
        if (execute) begin
            response_error <= ~register_access & ~table_ok;
            response_data <= (register_access & ~captured_write) ? read_value : 32'd0;
        end else if ((core_state == CORE_TABLE) & tbl_done) begin
            response_data <= captured_write ? 32'd0 : (high_half ? tbl_rdata[63:32] : tbl_rdata[31:0]);
        end
    end

    // status inputs, registered once because their sources lie across the block
    always @(posedge clk_core) begin
        idle_q <= ~(frontend_busy | lanes_busy | output_busy);
        frame_open_q <= frame_open;
        frames_q <= frames_opened;
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            error_events <= 4'd0;
        end else begin
            error_events <= {err_stray, err_short_frame, err_long_line, err_short_line};
        end
    end

    // registers
    always @(posedge clk_core) begin
        if (rst_core) begin
            copy_start <= 1'b0;
        end else begin
            copy_start <= register_write & (register_index == REG_CTRL) & captured_wdata[0] & ~cfg_en;
        end
    end

    // EN rises one cycle after the copy starts, so that the front end never sees EN without COPY
    always @(posedge clk_core) begin
        if (rst_core) begin
            cfg_en <= 1'b0;
        end else if (copy_start) begin
            cfg_en <= 1'b1;
        end else if (register_write & (register_index == REG_CTRL) & ~captured_wdata[0]) begin
            cfg_en <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            error_flags <= 4'd0;
        end else if (register_write & (register_index == REG_STATUS)) begin
            error_flags <= (error_flags & ~captured_wdata[11:8]) | error_events;
        end else begin
            error_flags <= error_flags | error_events;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            cfg_width <= 11'd256;
        end else if (register_write & (register_index == REG_WIDTH)) begin
            cfg_width <= (captured_wdata < 32'd32) ? 11'd32 : (captured_wdata > 32'd1024) ? 11'd1024 : captured_wdata[10:0];
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            cfg_height <= 12'd192;
        end else if (register_write & (register_index == REG_HEIGHT)) begin
            cfg_height <= (captured_wdata < 32'd32) ? 12'd32 : (captured_wdata > 32'd4095) ? 12'd4095 : captured_wdata[11:0];
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            cfg_thresh <= 32'h1414_1414;
        end else if (register_write & (register_index == REG_THRESH)) begin
            cfg_thresh <= captured_wdata;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            count <= 32'd0;
        end else if (last_count_valid) begin
            count <= last_count;
        end
    end

    // a low half waits here for its high half, and a core reset loses it
    always @(posedge clk_core) begin
        if (rst_core) begin
            low_half <= 32'd0;
        end else if (execute & hold_low_half) begin
            low_half <= captured_wdata;
        end
    end

    always @(*) begin
        case (register_index)
            REG_CTRL:   read_value = {31'd0, cfg_en};
            REG_STATUS: read_value = {20'd0, error_flags, 5'd0, copy_busy, frame_open_q, idle_q};
            REG_WIDTH:  read_value = {21'd0, cfg_width};
            REG_HEIGHT: read_value = {20'd0, cfg_height};
            REG_THRESH: read_value = cfg_thresh;
            REG_FRAMES: read_value = {16'd0, frames_q};
            REG_COUNT:  read_value = count;
            default:    read_value = 32'd0;
        endcase
    end

    // table access, with its fields held from the request until done
    always @(posedge clk_core) begin
        if (rst_core) begin
            tbl_req <= 1'b0;
        end else begin
            tbl_req <= table_issue;
        end
    end

    assign tbl_write = captured_write;
    assign tbl_sel = (space == 3'd2) ? 2'd0 : (space == 3'd3) ? 2'd1 : 2'd2;
    assign tbl_addr = captured_address[8:1];
    assign tbl_wdata = {captured_wdata, low_half};

endmodule

`default_nettype wire
