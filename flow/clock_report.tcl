# Latency is the midpoint of the early and late arrival of the rising edge, at each corner.
proc clock_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc summary {values} {
    if {![llength $values]} {
        return [list 0 - - -]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Insertion delay and skew per clock and corner at the registers, with the registers on port
# paths and the macro clock pins against the registers' mean.
proc report_clock_tree {file} {
    set out [open $file w]
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk_core clk_fab}} {
            lappend ports $port
        }
    }
    set port_registers {}
    foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes ss] {
        dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -scenes ss] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            dict set port_registers [get_full_name [$start instance]] 1
        }
    }

    puts $out [format "%-9s %-6s %-16s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
    foreach clock {clk_core clk_fab} {
        set registers {}
        set macros {}
        set gates {}
        foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
            if {[get_name [get_property $pin clocks]] ne $clock} {
                continue
            }
            set cell [get_property [$pin instance] ref_name]
            if {[string match SDFH* $cell]} {
                lappend registers $pin
            } elseif {[string match ICG* $cell]} {
                lappend gates $pin
            } else {
                lappend macros $pin
            }
        }
        foreach corner {ss ff} {
            set all {}
            set at_ports {}
            foreach pin $registers {
                set time [clock_arrival $pin $corner $clock]
                lappend all $time
                if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                    lappend at_ports $time
                }
            }
            lassign [summary $all] count min mean max
            puts $out [format "%-9s %-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner registers $count $min $mean $max [expr {$max - $min}]]
            foreach {group pins} [list "port registers" $at_ports "clock gates" [lmap pin $gates { clock_arrival $pin $corner $clock }] \
                                      macros [lmap pin $macros { clock_arrival $pin $corner $clock }]] {
                lassign [summary $pins] count low - high
                if {$count} {
                    puts $out [format "%-9s %-6s %-16s %6d %8.1f %8s %8.1f   %+.1f to %+.1f from the register mean" \
                        $clock $corner $group $count $low - $high [expr {$low - $mean}] [expr {$high - $mean}]]
                }
            }
        }
    }
    close $out
}
