`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 32;
    localparam int LONGEST = 800;
    localparam real HALF_PERIOD = 5.0;

    logic clk_core = 1'b0;
    logic clk_fab = 1'b0;

    always #(HALF_PERIOD) clk_core = ~clk_core;
    always #(HALF_PERIOD) clk_fab = ~clk_fab;

    // shift mode
    logic         rst_core_n = 1'b1;
    logic         rst_fab_n = 1'b1;
    logic         scan_en = 1'b1;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  scan_out;

    // functional inputs at rest
    logic [63:0]  pix_tdata = '0;
    logic         pix_tvalid = 1'b0;
    logic [0:0]   pix_tuser = '0;
    logic         pix_tlast = 1'b0;
    logic         desc_tready = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [13:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = '0;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1'b1;
    logic [287:0] link_in_data = '0;
    logic [3:0]   link_credit_in = '0;

    wire          pix_tready;
    wire [127:0]  desc_tdata;
    wire          desc_tvalid;
    wire          desc_tlast;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire [31:0]   ahb_hrdata;
    wire [287:0]  link_out_data;
    wire [3:0]    link_credit_out;

    sailor_fde dut (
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
        .link_credit_in  (link_credit_in),
        .link_out_data   (link_out_data),
        .link_credit_out (link_credit_out),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // traced chains
    int    length [CHAINS];
    int    parity [CHAINS];
    int    faults [CHAINS];
    string clock_name [CHAINS];
    bit    traced [CHAINS];
    int    trace_flops;
    int    trace_off_chain = -1;
    int    trace_faults = -1;

    // results
    int    mismatches [CHAINS];
    int    first_mismatch [CHAINS];
    int    checked [CHAINS];

    int    fill;
    int    shifts;

    // The pattern of a chain: 0011 repeated, shifted by the chain's index so that crossed chains
    // differ, then a single 1 in zeros, which fixes the length to the cycle.
    function automatic logic pattern_bit(int chain, int index);
        if (index < fill) begin
            return logic'(((index + chain) >> 1) & 1);
        end
        return logic'(index == fill);
    endfunction

    function automatic bit read_chains(string path);
        int    handle;
        string line;
        int    chain;
        int    chain_length;
        int    chain_parity;
        int    chain_faults;
        string chain_clock;
        int    chains;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("scan: no chain file %s", path);
            return 0;
        end
        if ($fgets(line, handle) == 0
                || $sscanf(line, "chains %d flops %d off_chain %d faults %d", chains, trace_flops,
                           trace_off_chain, trace_faults) != 4) begin
            $display("scan: unreadable head of %s: %s", path, line);
            $fclose(handle);
            return 0;
        end
        while ($fgets(line, handle) != 0) begin
            if ($sscanf(line, "%d %d %d %d %s", chain, chain_length, chain_parity, chain_faults,
                        chain_clock) != 5 || chain < 0 || chain >= CHAINS || traced[chain]) begin
                $display("scan: unreadable line of %s: %s", path, line);
                $fclose(handle);
                return 0;
            end
            traced[chain] = 1'b1;
            length[chain] = chain_length;
            parity[chain] = chain_parity;
            faults[chain] = chain_faults;
            clock_name[chain] = chain_clock;
        end
        $fclose(handle);
        return 1;
    endfunction

    initial begin
        string path;
        bit    readable;
        int    depth;
        int    failed;

        if (!$value$plusargs("chains=%s", path)) begin
            path = "chains.txt";
        end
        readable = read_chains(path);

        depth = LONGEST;
        foreach (length[chain]) begin
            depth = (traced[chain] && length[chain] > depth) ? length[chain] : depth;
            first_mismatch[chain] = -1;
        end
        fill = (depth + 3) / 4 * 4 + 4;
        shifts = fill + 1 + 2 * depth;

        // shift
        for (int cycle = 0; cycle < shifts; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern_bit(chain, cycle);
            end
            @(posedge clk_core);
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                index = cycle + 1 - length[chain];
                if (!traced[chain] || length[chain] == 0 || index < 0) begin
                    continue;
                end
                checked[chain]++;
                if (scan_out[chain] !== (pattern_bit(chain, index) ^ logic'(parity[chain]))) begin
                    if (mismatches[chain] == 0) begin
                        first_mismatch[chain] = index;
                    end
                    mismatches[chain]++;
                end
            end
        end

        // verdict
        failed = readable ? 0 : 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string verdict;
            verdict = "";
            if (!traced[chain]) begin
                verdict = ", not traced";
            end else if (length[chain] == 0 || checked[chain] == 0) begin
                verdict = ", no flop";
            end
            if (traced[chain] && faults[chain] != 0) begin
                verdict = $sformatf("%s, %0d trace faults", verdict, faults[chain]);
            end
            if (mismatches[chain] != 0) begin
                verdict = $sformatf("%s, %0d of %0d bits wrong, first at pattern bit %0d", verdict,
                                    mismatches[chain], checked[chain], first_mismatch[chain]);
            end
            failed += (verdict == "") ? 0 : 1;
            verdict = (verdict == "") ? "pass" : {"FAIL", verdict};
            $display("scan: chain %2d %s length %4d parity %0d  %0d bits checked  %s", chain,
                     traced[chain] ? clock_name[chain] : "-", length[chain], parity[chain],
                     checked[chain], verdict);
        end
        if (trace_off_chain != 0 || trace_faults != 0) begin
            $display("scan: the trace found %0d flops on no chain and %0d faults", trace_off_chain,
                     trace_faults);
            failed++;
        end
        $display("scan: %0d shifts at %0.1f ns", shifts, 2 * HALF_PERIOD);
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL");
            $fatal(1, "scan: %0d failures", failed);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
