source flow/setup.tcl
source flow/clock_report.tcl
source flow/figures.tcl

set stage_dir $::env(STAGE_DIR)
load_design $::env(PLACED_DB)
# The tree is built of the stronger SLVT buffers alone and balanced to 40 ps, which leaves 10 ps of
# the skew limit to routing. With the default list, rich in BUFx2, and no skew aim, the deepest
# registers, behind a unit gate and a bank gate, were reached at 305 ps at SS, over the 300 ps of
# the specification.
set cts_options [list -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40]
set setup_repair_options {}
set hold_repair_options {}
set repair_design_options {}
run_hook cts_settings

# The clock gates enter the tree in their SLVT flavour, since two levels of them lie on its deepest
# branches. The repair after the tree may size them back where slack allows.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICGx\d+)_ASAP7_75t_L$} $master -> size]} {
        replace_cell [get_cells [$inst getName]] ${size}_ASAP7_75t_SL
        incr swapped
    }
}
puts "clock gates: $swapped to SLVT"

# clock trees
# The tree aims 10 ps under the 70 ps clock slew limit, which the routed wires take up.
set_max_transition -clock_path 60 [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_options

# The tree builder brings the SRAM clock pins in ahead of the registers by their own insertion
# delay, up to 70 ps, which costs setup on every path into them. Delay buffers at each pin bring it
# back to 10 ps ahead of the mean of its clock's registers, which spares hold cells at the macro
# inputs. Pins that the tree clocks later are left as they are, since moving their 25 fF up the
# tree slows the trunk.
proc register_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match SDFH* [get_property [$pin instance] ref_name]] && [get_name [get_property $pin clocks]] eq $clock} {
            set total [expr {$total + [clock_arrival $pin ss $clock]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

proc delay_macro_clocks {lead buffer} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins [get_pins -hierarchical {*/clk */wclk */rclk}]
    set means {}
    set added 0
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set early {}
        foreach pin $pins {
            set clock [get_name [get_property $pin clocks]]
            if {![dict exists $means $clock]} {
                dict set means $clock [register_mean $clock]
            }

            # The band of 6 ps is about half a delay buffer.
            if {[clock_arrival $pin ss $clock] - [dict get $means $clock] + $lead < -6.0} {
                lappend early $pin
            }
        }
        if {![llength $early]} {
            break
        }
        foreach pin $early {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
            insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name macro_clock_delay -net_name macro_clock_delay
            incr added
        }
    }
    puts "macro clocks: $added delay buffers"
}

delay_macro_clocks 10 BUFx6f_ASAP7_75t_SL

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_tree $stage_dir/clock_built.txt

# timing repair
repair_timing -setup {*}$setup_repair_options
repair_timing -hold {*}$hold_repair_options
estimate_parasitics -placement
repair_limits $repair_design_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree $stage_dir/clock_repaired.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_stage_figures cts $stage_dir/figures.txt

save_stage $stage_dir/cts
