`timescale 1ps/100fs

module reset_x_tb #(
    parameter int LANES = 1
);

    // clocks and reset lengths
    localparam real CORE_HALF_PERIOD = 347.2;
    localparam real FABRIC_HALF_PERIOD = 625.0;
    localparam int CORE_RESET_CORE_CYCLES = 16;
    localparam int CORE_RESET_FABRIC_CYCLES = 8;
    localparam int FABRIC_RESET_CYCLES = 8;

    // latencies after release at the ports
    localparam int CORE_RELEASE_EDGES = 5;
    localparam int FABRIC_RELEASE_EDGES = 5;
    localparam int FABRIC_AFTER_CORE_EDGES = 4;

    localparam int IDLE_CORE_CYCLES = 400;

    logic clk_core = 1'b0;
    logic clk_fab = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fab_n = 1'b0;

    always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
    always #(FABRIC_HALF_PERIOD) clk_fab = ~clk_fab;

    // idle inputs
    logic [63:0]  pix_tdata = '0;
    logic         pix_tvalid = 1'b0;
    logic [0:0]   pix_tuser = '0;
    logic         pix_tlast = 1'b0;
    logic         desc_tready = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [13:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    logic [287:0] link_in_data = '0;
    logic [3:0]   link_credit_in = '0;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = '0;

    wire          pix_tready;
    wire [127:0]  desc_tdata;
    wire          desc_tvalid;
    wire          desc_tlast;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire [31:0]   ahb_hrdata;
    wire [287:0]  link_out_data;
    wire [3:0]    link_credit_out;
    wire [31:0]   scan_out;

    // The bus has only this slave, so HREADY follows HREADYOUT during a transfer and is 1 otherwise,
    // as from a default slave, to keep an unknown HREADYOUT in reset out of the slave.
    logic bus_owned = 1'b0;
    wire  ahb_hready = bus_owned ? ahb_hreadyout : 1'b1;

    sailor_fde #(
        .LANES (LANES)
    ) dut (
        .clk_core        (clk_core),
        .clk_fab         (clk_fab),
        .rst_core_n      (rst_core_n),
        .rst_fab_n       (rst_fab_n),
        .pix_tdata       (pix_tdata),
        .pix_tvalid      (pix_tvalid),
        .pix_tuser       (pix_tuser),
        .pix_tlast       (pix_tlast),
        .pix_tready      (pix_tready),
        .desc_tdata      (desc_tdata),
        .desc_tvalid     (desc_tvalid),
        .desc_tlast      (desc_tlast),
        .desc_tready     (desc_tready),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .link_in_data    (link_in_data),
        .link_out_data   (link_out_data),
        .link_credit_in  (link_credit_in),
        .link_credit_out (link_credit_out),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    initial $timeformat(-12, 1, " ps", 12);

    // reset sequence
    int core_edges = 0;
    int fabric_edges = 0;

    always @(posedge clk_core) core_edges <= core_edges + 1;
    always @(posedge clk_fab) fabric_edges <= fabric_edges + 1;

    int core_release_edge;
    int fabric_release_edge;

    initial begin
        wait (fabric_edges >= FABRIC_RESET_CYCLES);
        @(negedge clk_fab);
        fabric_release_edge = fabric_edges;
        rst_fab_n = 1'b1;
        $display("reset-x: rst_fab_n released at %0t", $realtime);
    end

    initial begin
        wait (core_edges >= CORE_RESET_CORE_CYCLES && fabric_edges >= CORE_RESET_FABRIC_CYCLES);
        @(negedge clk_core);
        core_release_edge = core_edges;
        rst_core_n = 1'b1;
        $display("reset-x: rst_core_n released at %0t", $realtime);
    end

    // check windows
    logic core_window = 1'b0;
    logic fabric_window = 1'b0;
    wire  both_windows = core_window & fabric_window;

    initial begin
        wait (rst_core_n === 1'b1);
        wait (core_edges >= core_release_edge + CORE_RELEASE_EDGES);
        #1;
        core_window = 1'b1;
        $display("reset-x: core outputs checked from %0t", $realtime);
    end

    initial begin
        int core_left_edge;
        wait (rst_fab_n === 1'b1);
        wait (fabric_edges >= fabric_release_edge + FABRIC_RELEASE_EDGES);
        wait (core_window === 1'b1);
        core_left_edge = fabric_edges;
        wait (fabric_edges >= core_left_edge + FABRIC_AFTER_CORE_EDGES);
        #1;
        fabric_window = 1'b1;
        $display("reset-x: fabric outputs checked from %0t", $realtime);
    end

    // control outputs, at every edge and at every change
    int samples = 0;
    int unknown_count = 0;

    task automatic report_unknown(string name, logic [127:0] value);
        unknown_count++;
        if (unknown_count <= 20) begin
            $error("reset-x: %s is unknown (%h) at %0t", name, value, $realtime);
        end
    endtask

    task automatic check_outputs();
        samples++;
        if (core_window) begin
            if ($isunknown(pix_tready)) report_unknown("pix_tready", 128'(pix_tready));
            if ($isunknown(desc_tvalid)) report_unknown("desc_tvalid", 128'(desc_tvalid));
            if ($isunknown(desc_tlast)) report_unknown("desc_tlast", 128'(desc_tlast));
            if (desc_tvalid === 1'b1 && $isunknown(desc_tdata)) report_unknown("desc_tdata", desc_tdata);
        end
        if (fabric_window) begin
            if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 128'(ahb_hreadyout));
            if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", 128'(ahb_hresp));
        end
        if (both_windows) begin
            if ($isunknown(scan_out)) report_unknown("scan_out", 128'(scan_out));
        end
    endtask

    always @(clk_core or clk_fab) begin
        #1;
        check_outputs();
    end

    always @(pix_tready or desc_tvalid or desc_tlast or desc_tdata or ahb_hreadyout or ahb_hresp or scan_out) begin
        if (core_window | fabric_window) begin
            check_outputs();
        end
    end

    // read data, in the cycle that ends a read with OKAY
    logic read_phase = 1'b0;
    int   read_checks = 0;

    always @(posedge clk_fab) begin
        if (fabric_window && read_phase && ahb_hreadyout === 1'b1) begin
            if (ahb_hresp === 1'b0) begin
                read_checks++;
                if ($isunknown(ahb_hrdata)) report_unknown("ahb_hrdata", 128'(ahb_hrdata));
            end
            read_phase <= 1'b0;
        end
        if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hreadyout === 1'b1) begin
            read_phase <= ~ahb_hwrite;
        end
    end

    // first known value of each control output, for the log
    initial begin
        fork
            begin wait (!$isunknown(pix_tready)); $display("reset-x: pix_tready known from %0t", $realtime); end
            begin wait (!$isunknown(desc_tvalid)); $display("reset-x: desc_tvalid known from %0t", $realtime); end
            begin wait (!$isunknown(desc_tlast)); $display("reset-x: desc_tlast known from %0t", $realtime); end
            begin wait (!$isunknown(ahb_hreadyout)); $display("reset-x: ahb_hreadyout known from %0t", $realtime); end
            begin wait (!$isunknown(ahb_hresp)); $display("reset-x: ahb_hresp known from %0t", $realtime); end
        join_none
    end

    // single reads on the control port
    task automatic ahb_read(input logic [13:0] address);
        @(negedge clk_fab);
        bus_owned = 1'b1;
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
        @(negedge clk_fab);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
        $display("reset-x: read 0x%04h gives %h, hresp %b", address, ahb_hrdata, ahb_hresp);
        @(negedge clk_fab);
        bus_owned = 1'b0;
    endtask

    // idle run with the sink stalled, then ready, and reads of ID, CTRL and STATUS
    initial begin
        wait (both_windows === 1'b1);
        repeat (IDLE_CORE_CYCLES / 2) @(posedge clk_core);
        ahb_read(14'h0000);
        ahb_read(14'h0004);
        ahb_read(14'h0008);
        @(negedge clk_core);
        desc_tready = 1'b1;
        repeat (IDLE_CORE_CYCLES / 2) @(posedge clk_core);
        #1;
        if (read_checks < 3) begin
            $error("reset-x: only %0d reads ended with OKAY, so read data went unchecked", read_checks);
        end
        $display("reset-x: %0d samples, %0d read data checks, %0d unknown values", samples, read_checks, unknown_count);
        if (unknown_count == 0 && read_checks >= 3) begin
            $display("reset-x: PASS");
        end else begin
            $display("reset-x: FAIL");
        end
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "reset-x: the run did not finish by %0t", $realtime);
    end

endmodule
