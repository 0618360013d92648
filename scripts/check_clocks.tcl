# usage: openroad -exit scripts/check_clocks.tcl
# env: CLOCK_DEF (routed or final DEF), CLOCK_SPEF (its extracted parasitics), CLOCK_SKEW_LIMIT and
#      CLOCK_INSERTION_LIMIT (ps, empty for none), CHECK_PENDING (open items), PLATFORM_DIR

set libraries_only 1
source flow/setup.tcl
set_thread_count 4

define_corners ss ff
foreach corner {ss ff} {
    foreach file [concat $liberty($corner) $macro_liberty] {
        read_liberty -corner $corner $file
    }
}
read_lef $tech_lef
foreach file [concat $cell_lef $macro_lef] {
    read_lef $file
}
read_def $::env(CLOCK_DEF)

# The port delays play no part in the clock arrivals, so the constraints are read without the
# reference pins that the built tree would give them.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
}

set pending {}
set handle [open $::env(CHECK_PENDING)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*([A-Za-z0-9_.*/-]+)\s+\S} $line -> key]} {
        lappend pending $key
    }
}
close $handle

set failures 0
proc judge {key ok text} {
    global failures pending
    if {$ok} {
        puts "pass  $key: $text"
    } elseif {$key in $pending} {
        puts "open  $key: $text (listed as pending)"
    } else {
        puts "FAIL  $key: $text"
        incr failures
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc listed {items} {
    if {![llength $items]} {
        return 0
    }
    return "[llength $items] ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])"
}

# parasitics of the clock nets
set block [ord::get_db_block]
set clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] 1
        }
    }
    foreach bterm [$net getBTerms] {
        dict set clock_drivers [$bterm getName] 1
    }
}
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in the annotation report"
}
set bare {}
foreach line [split $annotation \n] {
    set name [plain [string trim $line]]
    if {[dict exists $clock_drivers $name]} {
        lappend bare $name
    }
}
judge clock_parasitics [expr {[dict size $clock_drivers] > 0 && ![llength $bare]}] \
    "[dict size $clock_drivers] clock net drivers, [listed $bare] without parasitics"

# clock sinks
# Registers come from the timer, which counts the SRAMs among them, and macros and clock gates
# from their masters. A pin that the timer
# gives no clock is counted, since the constraints' own check reports it.
set sinks {}
set unclocked 0
proc add_sink {pin group} {
    global sinks unclocked
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        incr unclocked
        return
    }
    foreach clock $clocks {
        dict lappend sinks [get_name $clock] $group $pin
    }
}
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [plain [$inst getName]] 1
    }
}
set register_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $macro_names [plain [get_full_name [$pin instance]]]]} {
        add_sink $pin registers
        incr register_pins
    }
}
set flops 0
set macros 0
set macros_unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        set clock_pins 0
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
                add_sink $pin macros
                incr clock_pins
            }
        }
        if {!$clock_pins} {
            lappend macros_unclocked [plain [$inst getName]]
        }
    } elseif {[string match ICG* [$master getName]]} {
        add_sink [get_pins [$inst getName]/CLK] gates
    } elseif {[$master isSequential]} {
        incr flops
    }
}
judge clock_sinks [expr {$macros > 0 && $flops > 0 && $register_pins == $flops && ![llength $macros_unclocked]}] \
    "$register_pins register clock pins for $flops flops, $macros macros,\
    [listed $macros_unclocked] without a clock pin, $unclocked sink pins without a clock"

# registers on port paths
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
    }
}
set at_ports {}
set path_limit 1000000
set paths [find_timing_paths -from $ports -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -scenes ss]
foreach path $paths {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
        dict set at_ports [get_full_name [$end instance]] 1
    }
}
set out_paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $path_limit \
    -endpoint_path_count $path_limit -scenes ss]
foreach path $out_paths {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
        dict set at_ports [get_full_name [$start instance]] 1
    }
}
if {[llength $paths] >= $path_limit || [llength $out_paths] >= $path_limit} {
    error "port paths reached the limit of $path_limit, so the port registers may be incomplete"
}

# arrivals
# The insertion delay of a pin is the midpoint of the early and late arrival of the rising clock
# edge, which sets the derates aside.
set unread {}
proc arrival {pin corner clock} {
    global unread
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    lappend unread "[get_full_name $pin] at $corner"
    return ""
}

proc spread {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : ""}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : ""}]

# The macro clocks are set 10 ps ahead of the registers, and the tree places them within 10 ps of
# that, as it places the port registers within 10 ps of the mean.
set macro_lead 10.0
set macro_band 10.0

set table {}
foreach clock {clk_core clk_fab} {
    if {![dict exists $sinks $clock]} {
        judge clock_${clock} 0 "no sink reached by $clock"
        continue
    }
    set groups {}
    foreach {group pin} [dict get $sinks $clock] {
        dict lappend groups $group $pin
    }
    if {![dict exists $groups registers]} {
        judge clock_${clock} 0 "no register reached by $clock"
        continue
    }
    foreach corner {ss ff} {
        set times {}
        dict for {group pins} $groups {
            foreach pin $pins {
                set time [arrival $pin $corner $clock]
                if {$time ne ""} {
                    dict lappend times $group [list $pin $time]
                }
            }
        }
        set registers [lmap item [dict get $times registers] { lindex $item 1 }]
        lassign [spread $registers] count low mean high
        set skew [expr {$high - $low}]
        lappend table [list $clock $corner registers $count $low $mean $high $skew]

        set key clock_skew_${clock}_$corner
        if {$skew_limit eq ""} {
            puts [format "note  %s: %.1f ps, no limit given" $key $skew]
        } else {
            judge $key [expr {$skew <= $skew_limit}] [format "%.1f ps over %d registers, limit %s ps" $skew $count $skew_limit]
        }
        set key clock_insertion_${clock}_$corner
        if {$insertion_limit eq ""} {
            puts [format "note  %s: %.1f to %.1f ps, no limit given" $key $low $high]
        } else {
            judge $key [expr {$high <= $insertion_limit}] \
                [format "%.1f to %.1f ps, mean %.1f ps, limit %s ps" $low $high $mean $insertion_limit]
        }

        set port_times {}
        foreach item [dict get $times registers] {
            if {[dict exists $at_ports [get_full_name [[lindex $item 0] instance]]]} {
                lappend port_times [lindex $item 1]
            }
        }
        if {[llength $port_times]} {
            lassign [spread $port_times] count low - high
            lappend table [list $clock $corner "port registers" $count $low [expr {$low - $mean}] $high [expr {$high - $mean}]]
        } else {
            judge clock_port_registers_${clock}_$corner 0 "no register on a port path"
        }

        if {[dict exists $times gates]} {
            lassign [spread [lmap item [dict get $times gates] { lindex $item 1 }]] count low - high
            lappend table [list $clock $corner "clock gates" $count $low [expr {$low - $mean}] $high [expr {$high - $mean}]]
        }

        if {[dict exists $times macros]} {
            set early {}
            set macro_times {}
            foreach item [dict get $times macros] {
                lassign $item pin time
                lappend macro_times $time
                if {$time - $mean < -($macro_lead + $macro_band)} {
                    lappend early [format "%s %+.1f" [plain [get_full_name $pin]] [expr {$time - $mean}]]
                }
            }
            lassign [spread $macro_times] count low - high
            lappend table [list $clock $corner macros $count $low [expr {$low - $mean}] $high [expr {$high - $mean}]]
            judge clock_macros_${clock}_$corner [expr {![llength $early]}] \
                [format "%d clock pins %+.1f to %+.1f ps from the register mean, %s more than %.0f ps ahead" \
                $count [expr {$low - $mean}] [expr {$high - $mean}] [listed $early] [expr {$macro_lead + $macro_band}]]
        }
    }
}
judge clock_arrivals [expr {![llength $unread]}] "[listed $unread] sink pins without a rising-edge arrival"

# table
# Registers show the mean and the skew, the other groups their offsets from the register mean.
puts ""
puts [format "%-9s %-6s %-15s %6s %8s %8s %8s %8s" clock corner sinks count min "mean/off" max "skew/off"]
foreach row $table {
    lassign $row clock corner group count low middle high last
    if {$group eq "registers"} {
        puts [format "%-9s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $group $count $low $middle $high $last]
    } else {
        puts [format "%-9s %-6s %-15s %6d %8.1f %+8.1f %8.1f %+8.1f" $clock $corner $group $count $low $middle $high $last]
    }
}
puts ""

if {$failures} {
    puts "CLOCK CHECK FAIL: $failures items"
    exit 1
}
puts "CLOCK CHECK PASS"
