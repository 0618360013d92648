`default_nettype none

module pattern_table #(
    parameter LANES = 3
) (
    input  wire               clk,
    input  wire               rst,

    // copy broadcast
    input  wire               copy_start,
    output reg                copy_busy,
    output reg                copy_valid,
    output reg  [1:0]         copy_sel,
    output reg  [7:0]         copy_addr,
    output wire [63:0]        copy_data,

    // lane reads
    input  wire [LANES-1:0]   pt_req,
    input  wire [LANES-1:0]   pt_sel,
    input  wire [8*LANES-1:0] pt_addr,
    output wire [LANES-1:0]   pt_grant,
    output reg  [LANES-1:0]   pt_rvalid,
    output wire [63:0]        pt_rdata,

    // control port
    input  wire               tbl_req,
    input  wire               tbl_write,
    input  wire [1:0]         tbl_sel,
    input  wire [7:0]         tbl_addr,
    input  wire [63:0]        tbl_wdata,
    output reg                tbl_done,
    output wire [63:0]        tbl_rdata
);

    // table 2 words 0 to 42, then table 0 words 0 to 3, then table 1 words 0 to 3
    localparam [5:0] COPY_LAST = 6'd50;
    localparam [2:0] LANE_COUNT = LANES[2:0];

    // copy sequence
    reg        copy_active;
    reg  [5:0] copy_index;
    reg  [1:0] copy_issue_table;
    reg  [7:0] copy_issue_addr;

    always @(*) begin
        if (copy_index < 6'd43) begin
            copy_issue_table = 2'd2;
            copy_issue_addr = {2'd0, copy_index};
        end else if (copy_index < 6'd47) begin
            copy_issue_table = 2'd0;
            copy_issue_addr = {2'd0, copy_index - 6'd43};
        end else begin
            copy_issue_table = 2'd1;
            copy_issue_addr = {2'd0, copy_index - 6'd47};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            copy_active <= 1'b0;
        end else if (copy_start) begin
            copy_active <= 1'b1;
        end else if (copy_index == COPY_LAST) begin
            copy_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst || copy_start) begin
            copy_index <= 6'd0;
        end else if (copy_active) begin
            copy_index <= copy_index + 6'd1;
        end
    end

    // control access, held until the copy lets it through
    reg  control_pending;
    wire control_request = tbl_req | control_pending;
    wire control_issue = ~copy_active & control_request;

    always @(posedge clk) begin
        if (rst) begin
            control_pending <= 1'b0;
        end else begin
            control_pending <= control_request & ~control_issue;
        end
    end

    // lane arbitration, round robin after the copy and the control port
    reg  [1:0]       last_lane;
    reg  [1:0]       chosen_lane;
    reg              chosen_sel;
    reg  [7:0]       chosen_addr;
    reg  [LANES-1:0] lane_choice;
    reg              lane_found;
    reg  [2:0]       candidate;
    integer          step;
    integer          lane;

    wire lane_slot = ~copy_active & ~control_request;

    always @(*) begin
        chosen_lane = 2'd0;
        chosen_sel = 1'b0;
        chosen_addr = 8'd0;
        lane_choice = {LANES{1'b0}};
        lane_found = 1'b0;
        for (step = 1; step <= LANES; step = step + 1) begin
            candidate = {1'b0, last_lane} + step[2:0];
            if (candidate >= LANE_COUNT) begin
                candidate = candidate - LANE_COUNT;
            end
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (!lane_found && (candidate == lane[2:0]) && pt_req[lane]) begin
                    chosen_lane = lane[1:0];
                    chosen_sel = pt_sel[lane];
                    chosen_addr = pt_addr[8*lane +: 8];
                    lane_choice[lane] = 1'b1;
                    lane_found = 1'b1;
                end
            end
        end
    end

    assign pt_grant = lane_slot ? lane_choice : {LANES{1'b0}};

    wire lane_issue = lane_slot & lane_found;

    always @(posedge clk) begin
        if (rst) begin
            last_lane <= 2'd0;
        end else if (lane_issue) begin
            last_lane <= chosen_lane;
        end
    end

    // issue
    wire        issue = copy_active | control_issue | lane_issue;
    wire        issue_write = control_issue & tbl_write;
    wire [1:0]  issue_table = copy_active ? copy_issue_table : control_issue ? tbl_sel : {1'b0, chosen_sel};
    wire [7:0]  issue_addr = copy_active ? copy_issue_addr : control_issue ? tbl_addr : chosen_addr;

    // Every SRAM input and output is registered, so data returns 3 cycles after the grant. A copy
    // restarted by copy_start drops the broadcasts of the old one still in the pipeline.
    reg  [2:0]       sram_ce;
    reg              sram_we;
    reg  [7:0]       sram_addr;
    reg  [63:0]      sram_wdata;
    wire [63:0]      sram_rdata [0:2];

    reg              stage1_read;
    reg              stage1_copy;
    reg              stage1_control;
    reg  [LANES-1:0] stage1_lanes;
    reg              stage1_copy_last;
    reg  [1:0]       stage1_table;

    reg              stage2_read;
    reg              stage2_copy;
    reg              stage2_control;
    reg  [LANES-1:0] stage2_lanes;
    reg              stage2_copy_last;
    reg  [1:0]       stage2_table;
    reg  [7:0]       stage2_addr;

    reg              copy_last_out;
    reg  [63:0]      read_data;

    always @(posedge clk) begin
        if (rst) begin
            sram_ce <= 3'd0;
            sram_we <= 1'b0;
        end else begin
            sram_ce[0] <= issue & (issue_table == 2'd0);
            sram_ce[1] <= issue & (issue_table == 2'd1);
            sram_ce[2] <= issue & (issue_table == 2'd2);
            sram_we <= issue_write;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            sram_addr <= issue_addr;
            stage1_table <= issue_table;
        end
    end

    always @(posedge clk) begin
        if (issue_write) begin
            sram_wdata <= tbl_wdata;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stage1_read <= 1'b0;
            stage1_copy <= 1'b0;
            stage1_control <= 1'b0;
            stage1_lanes <= {LANES{1'b0}};
            stage1_copy_last <= 1'b0;
        end else begin
            stage1_read <= issue & ~issue_write;
            stage1_copy <= copy_active & ~copy_start;
            stage1_control <= control_issue;
            stage1_lanes <= pt_grant;
            stage1_copy_last <= copy_active & ~copy_start & (copy_index == COPY_LAST);
        end
    end

    genvar t;
    generate
        for (t = 0; t < 3; t = t + 1) begin : g_table
            sram_sp_256x64 u_sram (
                .clk   (clk),
                .ce    (sram_ce[t]),
                .we    (sram_we),
                .addr  (sram_addr),
                .wdata (sram_wdata),
                .rdata (sram_rdata[t])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            stage2_read <= 1'b0;
            stage2_copy <= 1'b0;
            stage2_control <= 1'b0;
            stage2_lanes <= {LANES{1'b0}};
            stage2_copy_last <= 1'b0;
        end else begin
            stage2_read <= stage1_read;
            stage2_copy <= stage1_copy & ~copy_start;
            stage2_control <= stage1_control;
            stage2_lanes <= stage1_lanes;
            stage2_copy_last <= stage1_copy_last;
        end
    end

    always @(posedge clk) begin
        stage2_table <= stage1_table;
        stage2_addr <= sram_addr;
    end

    // read data is taken only after a read, since the macro output is undefined otherwise
    always @(posedge clk) begin
        if (stage2_read) begin
            case (stage2_table)
                2'd0:    read_data <= sram_rdata[0];
                2'd1:    read_data <= sram_rdata[1];
                default: read_data <= sram_rdata[2];
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            copy_valid <= 1'b0;
            tbl_done <= 1'b0;
            pt_rvalid <= {LANES{1'b0}};
            copy_last_out <= 1'b0;
        end else begin
            copy_valid <= stage2_copy & ~copy_start;
            tbl_done <= stage2_control;
            pt_rvalid <= stage2_lanes;
            copy_last_out <= stage2_copy_last;
        end
    end

    always @(posedge clk) begin
        if (stage2_copy) begin
            copy_sel <= stage2_table;
            copy_addr <= stage2_addr;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            copy_busy <= 1'b0;
        end else if (copy_start) begin
            copy_busy <= 1'b1;
        end else if (copy_valid & copy_last_out) begin
            copy_busy <= 1'b0;
        end
    end

    assign copy_data = read_data;
    assign pt_rdata = read_data;
    assign tbl_rdata = read_data;

endmodule

`default_nettype wire
