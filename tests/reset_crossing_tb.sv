`timescale 1ps/10fs

module reset_crossing_tb #(
    parameter int LANES = 1,
    parameter int PHASES = 10
);

    localparam realtime CORE_PERIOD = 694.4;
    localparam realtime FABRIC_PERIOD = 1250.0;

    // minimum reset lengths
    localparam realtime CORE_RESET_LENGTH = 16 * CORE_PERIOD;
    localparam realtime FABRIC_RESET_LENGTH = 8 * FABRIC_PERIOD;

    // The phase is the delay from the fabric edge of the address phase to a core edge, in steps of
    // CORE_PERIOD / PHASES. The fabric edges fall at five phases of the core clock, so ten steps reach each
    // of them. Every second step also brings a core edge within a picosecond of a fabric edge, and the
    // clocks drift by 0.4 ps every five fabric cycles, so that pair of edges crosses during the access.

    // reset starts, in fabric cycles around the address phase of the access
    localparam int FIRST_SLOT = -6;
    localparam int LAST_SLOT = 10;
    localparam int ACCESS_LEAD = 20;

    // A reset pin moves half a time step of the clocks after the edge that names its slot.
    localparam realtime SLOT_DELAY = 0.05;

    localparam int RESPONSE_TIMEOUT = 40;
    localparam int FAILURES_SHOWN = 20;

    localparam logic [13:0] ADDRESS_THRESH = 14'h0014;
    localparam logic [31:0] RESET_THRESH = 32'h1414_1414;

    localparam int CORE_RESET = 0;
    localparam int FABRIC_RESET = 1;
    localparam int BOTH_RESETS = 2;

    // clocks
    logic clk_core = 1'b0;
    logic clk_fab = 1'b0;
    realtime core_align = FABRIC_PERIOD / 2 + CORE_PERIOD / 2;
    realtime core_base = FABRIC_PERIOD / 2 + CORE_PERIOD / 2;
    realtime core_last_rise = 0.0;

    always #(FABRIC_PERIOD / 2) clk_fab = ~clk_fab;

    // A new phase stretches one low phase of the core clock, so no core cycle is ever short.
    initial begin
        forever begin
            #(CORE_PERIOD / 2);
            if (core_align > $realtime) begin
                #(core_align - $realtime);
            end
            clk_core = 1'b1;
            core_last_rise = $realtime;
            #(CORE_PERIOD / 2);
            clk_core = 1'b0;
        end
    end

    // ports
    logic         rst_core_n = 1'b0;
    logic         rst_fab_n = 1'b0;
    logic [63:0]  pix_tdata = '0;
    logic         pix_tvalid = 1'b0;
    logic [0:0]   pix_tuser = '0;
    logic         pix_tlast = 1'b0;
    logic         desc_tready = 1'b1;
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

    // The slave is alone on the bus, so HREADY follows HREADYOUT in its data phase and is 1 otherwise.
    logic data_phase = 1'b0;
    logic read_phase = 1'b0;
    wire  ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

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

    // edge arithmetic: the fabric clock never moves, the core clock moves only when it is aligned
    function automatic realtime on_grid(realtime t);
        return $floor(t * 10.0 + 0.5) / 10.0;
    endfunction

    function automatic int fabric_edges_by(realtime t);
        if (t < FABRIC_PERIOD / 2) begin
            return 0;
        end
        return int'($floor((t - FABRIC_PERIOD / 2) / FABRIC_PERIOD + 1.0e-6)) + 1;
    endfunction

    function automatic realtime fabric_edge_time(int n);
        return FABRIC_PERIOD / 2 + (n - 1) * FABRIC_PERIOD;
    endfunction

    function automatic realtime core_edge_after(realtime t, int k);
        return on_grid(core_base + ($floor((t - core_base) / CORE_PERIOD + 1.0e-6) + k) * CORE_PERIOD);
    endfunction

    task automatic wait_until(realtime t);
        if (t > $realtime) begin
            #(t - $realtime);
        end
    endtask

    // core clock moved to rise at target
    task automatic align_core(realtime target);
        core_base = on_grid(target - $floor((target - $realtime - 2 * CORE_PERIOD) / CORE_PERIOD) * CORE_PERIOD);
        core_align = core_base;
        wait_until(core_base + SLOT_DELAY);
        if (core_last_rise != core_base) begin
            $display("reset-crossing: bench error, the core clock rose at %0t, not at %0t", core_last_rise, core_base);
            finish_run();
        end
    endtask

    // test values
    logic [31:0] random_state = 32'h2545_f491;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // failures
    int    failures = 0;
    string trial_name = "power-up";

    task automatic fail(string message);
        failures++;
        if (failures <= FAILURES_SHOWN) begin
            $display("reset-crossing: FAIL %s: %s at %0t", trial_name, message, $realtime);
        end
    endtask

    task automatic finish_run();
        $display("reset-crossing: FAIL");
        $finish;
    endtask

    // bus outside the data phase, and HRDATA outside the OKAY cycle of a read
    logic bus_checked = 1'b0;

    always @(posedge clk_fab) begin
        if (bus_checked) begin
            if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
                fail($sformatf("HREADYOUT %b HRESP %b HRDATA %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
            end else begin
                if (!data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
                    fail($sformatf("HREADYOUT %b HRESP %b outside a transfer", ahb_hreadyout, ahb_hresp));
                end
                if (!(read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) && ahb_hrdata !== 32'd0) begin
                    fail($sformatf("HRDATA %h outside the OKAY cycle of a read", ahb_hrdata));
                end
            end
        end
    end

    // The core side of the control port executes each transfer at most once, and with the fields of
    // the transfer on the bus. An execution in a core reset cycle changes nothing and is not counted.
    logic        expected_write = 1'b0;
    logic [31:0] expected_wdata = '0;
    int          executions = 0;
    logic        monitor_on = 1'b0;

    always @(posedge clk_core) begin
        if (monitor_on && dut.u_ahb_regs.execute === 1'b1 && dut.u_ahb_regs.rst_core === 1'b0) begin
            executions++;
            if (executions > 1) begin
                fail("a transfer was executed twice in the core");
            end
            if (dut.u_ahb_regs.captured_address !== ADDRESS_THRESH[13:2]
                    || dut.u_ahb_regs.captured_write !== expected_write
                    || (expected_write && dut.u_ahb_regs.captured_wdata !== expected_wdata)) begin
                fail($sformatf("the core executed address %h write %b data %h for a %s of %h",
                               dut.u_ahb_regs.captured_address, dut.u_ahb_regs.captured_write,
                               dut.u_ahb_regs.captured_wdata, expected_write ? "write" : "read",
                               expected_wdata));
            end
        end
    end

    // one transfer to THRESH, its address phase sampled at fabric edge address_edge
    task automatic transfer(input bit write, input logic [31:0] wdata, input int address_edge,
                            output bit error, output logic [31:0] rdata, output int done_edge);
        int  waited;
        bit  first_error;
        if (fabric_edge_time(address_edge) - FABRIC_PERIOD / 2 < $realtime) begin
            $display("reset-crossing: bench error, fabric edge %0d is past at %0t", address_edge, $realtime);
            finish_run();
        end
        wait_until(fabric_edge_time(address_edge) - FABRIC_PERIOD / 2);
        expected_write = write;
        expected_wdata = wdata;
        executions = 0;
        ahb_hsel = 1'b1;
        ahb_haddr = ADDRESS_THRESH;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        @(posedge clk_fab);
        #(FABRIC_PERIOD / 2);

        // data phase, with noise on the bus lines that it does not use
        ahb_hsel = 1'(next_random());
        ahb_haddr = 14'(next_random());
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'(next_random());
        ahb_hwdata = write ? wdata : next_random();
        data_phase = 1'b1;
        read_phase = !write;
        waited = 0;
        first_error = 1'b0;
        forever begin
            @(posedge clk_fab);
            if (ahb_hreadyout === 1'b1) begin
                break;
            end
            if (ahb_hresp === 1'b1) begin
                first_error = 1'b1;
            end else if (first_error) begin
                fail("HRESP fell in the first cycle of an ERROR response");
            end
            waited++;
            if (waited > RESPONSE_TIMEOUT) begin
                $display("reset-crossing: FAIL %s: no response %0d cycles after the address phase at %0t",
                         trial_name, waited, $realtime);
                finish_run();
            end
        end
        error = ahb_hresp === 1'b1;
        if (error && !first_error) begin
            fail("ERROR response without its first cycle");
        end
        if (!error && first_error) begin
            fail("ERROR response ended with OKAY");
        end
        rdata = ahb_hrdata;
        done_edge = fabric_edges_by($realtime);
        #(FABRIC_PERIOD / 2);
        data_phase = 1'b0;
        read_phase = 1'b0;
        ahb_hwdata = next_random();
    endtask

    // reset pins, each low for exactly its minimum length
    realtime core_fall;
    realtime core_rise;
    realtime fabric_fall;
    realtime fabric_rise;
    int      core_low_core_edges = 0;
    int      core_low_fabric_edges = 0;
    int      fabric_low_fabric_edges = 0;

    always @(posedge clk_core) begin
        if (rst_core_n === 1'b0) begin
            core_low_core_edges++;
        end
    end

    always @(posedge clk_fab) begin
        if (rst_core_n === 1'b0) begin
            core_low_fabric_edges++;
        end
        if (rst_fab_n === 1'b0) begin
            fabric_low_fabric_edges++;
        end
    end

    task automatic reset_pulse(input int kind, input realtime start);
        wait_until(start);
        if (kind != FABRIC_RESET) begin
            rst_core_n = 1'b0;
            core_fall = $realtime;
            core_low_core_edges = 0;
            core_low_fabric_edges = 0;
        end
        if (kind != CORE_RESET) begin
            rst_fab_n = 1'b0;
            fabric_fall = $realtime;
            fabric_low_fabric_edges = 0;
        end
        if (kind != CORE_RESET) begin
            #(FABRIC_RESET_LENGTH);
            rst_fab_n = 1'b1;
            fabric_rise = $realtime;
        end
        if (kind != FABRIC_RESET) begin
            wait_until(core_fall + CORE_RESET_LENGTH);
            rst_core_n = 1'b1;
            core_rise = $realtime;
        end
        if (kind != FABRIC_RESET && (core_low_core_edges != 16 || core_low_fabric_edges < 8)) begin
            fail($sformatf("the core reset spanned %0d core and %0d fabric edges", core_low_core_edges,
                           core_low_fabric_edges));
        end
        if (kind != CORE_RESET && fabric_low_fabric_edges != 8) begin
            fail($sformatf("the fabric reset spanned %0d fabric edges", fabric_low_fabric_edges));
        end
    endtask

    // sweep figures
    int trials = 0;
    int expected_trials = 0;
    int okay_count [3];
    int error_count [3];
    int served_checks = 0;
    int refused_checks = 0;
    int executed_errors = 0;

    function automatic string kind_name(int kind);
        return kind == CORE_RESET ? "core reset" : kind == FABRIC_RESET ? "fabric reset" : "both resets";
    endfunction

    // An access to THRESH with a reset started in one slot, then an access at the first edge that is
    // served after the reset, or at the last edge that is still refused.
    task automatic trial(input int kind, input bit write, input realtime offset, input bit core_slot,
                         input int slot, input bit last_refused);
        int          access_edge;
        int          done_edge;
        int          post_edge;
        int          post_done;
        realtime     start;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        logic [31:0] post_data;
        bit          error;
        bit          post_error;
        bit          must_error;
        int          access_executions;
        int          fabric_open;
        int          fabric_served;
        int          core_open;
        int          core_served;
        int          served;

        access_edge = fabric_edges_by($realtime) + ACCESS_LEAD;
        align_core(fabric_edge_time(access_edge) + offset);
        if (core_slot) begin
            start = core_edge_after(fabric_edge_time(access_edge + FIRST_SLOT), slot) + SLOT_DELAY;
        end else begin
            start = fabric_edge_time(access_edge + slot) + SLOT_DELAY;
        end
        trial_name = $sformatf("%s, %s, phase %0.1f ps, %s slot %0d", kind_name(kind),
                               write ? "write" : "read", offset, core_slot ? "core" : "fabric", slot);

        // known old value
        old_value = next_random();
        new_value = next_random();
        if (old_value == RESET_THRESH || new_value == RESET_THRESH || new_value == old_value) begin
            new_value = ~old_value ^ 32'h0101_0101;
        end
        transfer(1'b1, old_value, fabric_edges_by($realtime + FABRIC_PERIOD / 2) + 1, error, rdata, done_edge);
        if (error || executions != 1) begin
            fail("the write of the old value failed");
        end

        // access and reset
        fork
            reset_pulse(kind, start);
            transfer(write, new_value, access_edge, error, rdata, done_edge);
        join
        access_executions = executions;
        trials++;
        if (error) begin
            error_count[kind]++;
            executed_errors += access_executions;
        end else begin
            okay_count[kind]++;
        end

        // windows in which the specification refuses a transfer, as fabric edges
        fabric_open = 0;
        fabric_served = 0;
        core_open = 0;
        core_served = 0;
        must_error = 1'b0;
        if (kind != CORE_RESET) begin
            fabric_open = fabric_edges_by(fabric_fall) + 5;
            fabric_served = fabric_edges_by(fabric_rise) + 6;
            if (done_edge > fabric_open && access_edge < fabric_served) begin
                must_error = 1'b1;
            end
        end
        if (kind != FABRIC_RESET) begin
            core_open = fabric_edges_by(core_edge_after(core_fall, 4)) + 3;
            core_served = fabric_edges_by(core_edge_after(core_rise, 4)) + 3;
            if (done_edge > core_open && access_edge < core_served) begin
                must_error = 1'b1;
            end
            if (fabric_edge_time(access_edge) >= core_fall + 4 * FABRIC_PERIOD && access_edge < core_served) begin
                must_error = 1'b1;
            end
        end
        served = fabric_served > core_served ? fabric_served : core_served;

        if (must_error && !error) begin
            fail($sformatf("the access ended with OKAY %0d edges after its address phase, inside the reset window",
                           done_edge - access_edge));
        end
        if (!error && access_executions != 1) begin
            fail($sformatf("the access ended with OKAY after %0d executions", access_executions));
        end
        if (!write && !error && rdata !== old_value) begin
            fail($sformatf("the read ended with OKAY and %h, but THRESH held %h", rdata, old_value));
        end

        // the edge next to the end of the window
        post_edge = last_refused ? served - 1 : served;
        if (post_edge <= done_edge) begin
            $display("reset-crossing: bench error, %s: the access ended at edge %0d, after the window's end at %0d",
                     trial_name, done_edge, post_edge);
            finish_run();
        end
        transfer(1'b0, 32'd0, post_edge, post_error, post_data, post_done);
        if (last_refused) begin
            refused_checks++;
            if (!post_error || executions != 0) begin
                fail($sformatf("the access at the last edge of the window ended with %s after %0d executions",
                               post_error ? "ERROR" : "OKAY", executions));
            end
            transfer(1'b0, 32'd0, post_done + 1, post_error, post_data, post_done);
        end else begin
            served_checks++;
        end
        if (post_error || executions != 1) begin
            fail($sformatf("the read after the reset ended with %s after %0d executions",
                           post_error ? "ERROR" : "OKAY", executions));
        end

        // THRESH after the reset
        if (kind != FABRIC_RESET) begin
            if (post_data !== RESET_THRESH) begin
                fail($sformatf("THRESH reads %h after a core reset", post_data));
            end
        end else if (write) begin
            if (post_data !== (access_executions == 1 ? new_value : old_value)) begin
                fail($sformatf("THRESH reads %h after a write of %h with %s and %0d executions (old %h)",
                               post_data, new_value, error ? "ERROR" : "OKAY", access_executions, old_value));
            end
        end else if (post_data !== old_value) begin
            fail($sformatf("THRESH reads %h after a read, but held %h", post_data, old_value));
        end
    endtask

    // core slots of one sweep: the core edges between the first and the last fabric slot
    function automatic int core_slots(realtime offset);
        realtime edge_time;
        int      count;
        edge_time = offset - 20 * CORE_PERIOD;
        while (edge_time <= FIRST_SLOT * FABRIC_PERIOD) begin
            edge_time += CORE_PERIOD;
        end
        count = 0;
        while (edge_time < (LAST_SLOT + 1) * FABRIC_PERIOD) begin
            count++;
            edge_time += CORE_PERIOD;
        end
        return count;
    endfunction

    function automatic realtime phase_offset(int phase);
        return on_grid(phase * CORE_PERIOD / PHASES);
    endfunction

    initial begin
        realtime offset;
        int      slots;
        int      count;

        okay_count = '{0, 0, 0};
        error_count = '{0, 0, 0};
        for (int phase = 0; phase < PHASES; phase++) begin
            offset = phase_offset(phase);
            expected_trials += 3 * 2 * (LAST_SLOT - FIRST_SLOT + 1 + core_slots(offset));
        end

        // power-up with both resets
        wait_until(core_base + CORE_RESET_LENGTH + 10 * FABRIC_PERIOD);
        rst_fab_n = 1'b1;
        rst_core_n = 1'b1;
        repeat (12) @(posedge clk_fab);
        #(FABRIC_PERIOD / 2);
        bus_checked = 1'b1;
        monitor_on = 1'b1;

        count = 0;
        for (int phase = 0; phase < PHASES; phase++) begin
            offset = phase_offset(phase);
            slots = core_slots(offset);
            for (int kind = CORE_RESET; kind <= BOTH_RESETS; kind++) begin
                for (int write = 0; write < 2; write++) begin
                    for (int slot = FIRST_SLOT; slot <= LAST_SLOT; slot++) begin
                        trial(kind, write, offset, 1'b0, slot, count % 2 == 1);
                        count++;
                    end
                    for (int slot = 1; slot <= slots; slot++) begin
                        trial(kind, write, offset, 1'b1, slot, count % 2 == 1);
                        count++;
                    end
                end
            end
            $display("reset-crossing: phase %0.1f ps done, %0d trials, %0d failures", offset, trials, failures);
        end

        for (int kind = CORE_RESET; kind <= BOTH_RESETS; kind++) begin
            $display("reset-crossing: %s, %0d accesses ended with OKAY and %0d with ERROR", kind_name(kind),
                     okay_count[kind], error_count[kind]);
        end
        $display("reset-crossing: %0d trials of %0d in %0.1f us, %0d first-served and %0d last-refused checks",
                 trials, expected_trials, $realtime / 1.0e6, served_checks, refused_checks);
        $display("reset-crossing: %0d accesses ended with ERROR after the core executed them", executed_errors);
        $display("reset-crossing: %0d failures", failures);
        if (failures == 0 && trials == expected_trials) begin
            $display("reset-crossing: PASS");
        end else begin
            $display("reset-crossing: FAIL");
        end
        $finish;
    end

    initial begin
        #400000000;
        $display("reset-crossing: FAIL the run did not finish by %0t", $realtime);
        $finish;
    end

endmodule
