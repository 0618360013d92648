# times in ps, capacitance in fF

if {![info exists hold_uncertainty]} {
    set hold_uncertainty 5
}
if {![info exists max_transition]} {
    set max_transition 150
}

# clk_core
create_clock -name clk_core -period 694.4 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

# clk_fab
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
set_clock_uncertainty -setup 38 [get_clocks clk_fab]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_fab]

# func mode holds the scan multiplexers and the test inputs of the clock gates on their functional input
set_case_analysis 0 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# pixel input
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser[*] pix_tlast}]
set_input_delay {*}$core_outside -max 260 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 300 [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_tready]

# descriptor output
set descriptor_outputs [get_ports {desc_tdata[*] desc_tvalid desc_tlast}]
set_output_delay {*}$core_outside -max 380 $descriptor_outputs
set_output_delay {*}$core_outside -min 0 $descriptor_outputs
set_input_delay {*}$core_outside -max 380 [get_ports desc_tready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_tready]

# control port
set control_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set control_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 560 $control_inputs
set_input_delay {*}$fab_outside -min 0 $control_inputs
set_output_delay {*}$fab_outside -max 560 $control_outputs
set_output_delay {*}$fab_outside -min 0 $control_outputs

# display link
set link_inputs [get_ports {link_in_data[*] link_credit_in[*]}]
set link_outputs [get_ports {link_out_data[*] link_credit_out[*]}]
set_input_delay {*}$fab_outside -max 600 $link_inputs
set_input_delay {*}$fab_outside -min 0 $link_inputs
set_output_delay {*}$fab_outside -max 600 $link_outputs
set_output_delay {*}$fab_outside -min 0 $link_outputs

# test ports, chains 0 to 30 on clk_core and 31 on clk_fab
proc scan_ports {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return [get_ports $names]
}
set core_test_inputs [concat [scan_ports scan_in 0 30] [get_ports scan_en]]
set_input_delay {*}$core_outside -max 347.2 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 347.2 [scan_ports scan_out 0 30]
set_output_delay {*}$core_outside -min 0 [scan_ports scan_out 0 30]
set_input_delay {*}$fab_outside -max 625 [scan_ports scan_in 31 31]
set_input_delay {*}$fab_outside -min 0 [scan_ports scan_in 31 31]
set_output_delay {*}$fab_outside -max 625 [scan_ports scan_out 31 31]
set_output_delay {*}$fab_outside -min 0 [scan_ports scan_out 31 31]

# resets
# The resets are asynchronous inputs that only their two-flop synchronizers read. No clock edge
# launches them, so their input delay is zero against the ideal clock, and the bound counts from
# the pin: each reaches its synchronizer within one core period, whatever the clock latency.
# They have no hold check.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
set_max_delay 694.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# clock domain crossings
# clk_core and clk_fab are asynchronous, and every path between them ends on a synchronizer or on a
# bundle held stable by the request and acknowledge handshake, so it is bounded to one core period
# and has no hold check.
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# design rules
set_max_transition $max_transition [current_design]
set_max_transition -clock_path 70 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10% in place of the 5% on standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
