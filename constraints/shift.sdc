# times in ps, capacitance in fF

if {![info exists hold_uncertainty]} {
    set hold_uncertainty 5
}
if {![info exists max_transition]} {
    set max_transition 150
}

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

# clk_fab
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 38 [get_clocks clk_fab]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_fab]

# shift mode selects the scan input of every scan flop and opens every clock gate through its test input
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

proc scan_ports {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return [get_ports $names]
}

# test ports, chains 0 to 30 on clk_core and 31 on clk_fab
set core_test_inputs [concat [scan_ports scan_in 0 30] [get_ports scan_en]]
set_input_delay {*}$core_outside -max 4000 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 4000 [scan_ports scan_out 0 30]
set_output_delay {*}$core_outside -min 0 [scan_ports scan_out 0 30]
set_input_delay {*}$fab_outside -max 4000 [scan_ports scan_in 31 31]
set_input_delay {*}$fab_outside -min 0 [scan_ports scan_in 31 31]
set_output_delay {*}$fab_outside -max 4000 [scan_ports scan_out 31 31]
set_output_delay {*}$fab_outside -min 0 [scan_ports scan_out 31 31]

# pixel input and descriptor output
set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser[*] pix_tlast desc_tready}]
set core_outputs [get_ports {pix_tready desc_tdata[*] desc_tvalid desc_tlast}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# control port and display link
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    link_in_data[*] link_credit_in[*]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] link_out_data[*] link_credit_out[*]}]
set_input_delay {*}$fab_outside -max 4000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 4000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# resets
# The tester holds both resets released while it shifts: a reset pulse would reach the
# synchronizers' data inputs, which the scan multiplexers do not select in this mode. So the
# resets are constant here, and func mode times and bounds them.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n}]
set_input_delay {*}$core_outside -max 4000 [get_ports {rst_core_n rst_fab_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_core_n rst_fab_n}]

# clock domain crossings
# Chains never mix the two clocks, and the functional paths between them end on synchronizers or on
# handshake bundles, so they keep the func mode bound of one core period and have no hold check.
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
