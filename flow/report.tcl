source flow/setup.tcl

set stage_dir $::env(STAGE_DIR)
load_design $::env(PLACED_DB)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $stage_dir/summary.txt w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

# setup at the slow corner, by clock
say "setup at ss, 5% OCV, setup uncertainty 21 ps (clk_core) and 38 ps (clk_fab), ps"
say [format "%-12s %10s %12s %10s" group wns tns failing]
foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -scenes ss]
    if {![llength $worst]} {
        continue
    }
    set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -scenes ss]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    say [format "%-12s %10.1f %12.1f %10d" $group [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}

# worst endpoints by unit
proc endpoint_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return ports
    }
    return [unit_of $name]
}

set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 50 -scenes ss] {
    set unit [endpoint_unit [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 0.0 [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $units $unit] worst count tns endpoint
    if {$slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
    }
    if {$slack < 0} {
        incr count
        set tns [expr {$tns + $slack}]
    }
    dict set units $unit [list $worst $count $tns $endpoint]
}
say ""
say "endpoints within 50 ps of failing, by unit"
say [format "%-20s %10s %10s %12s  %s" unit worst failing tns "worst endpoint"]
foreach {unit figures} [lsort -stride 2 -index {1 0} -real $units] {
    lassign $figures worst count tns endpoint
    say [format "%-20s %10.1f %10d %12.1f  %s" $unit $worst $count $tns $endpoint]
}

# hold before the clock tree, fast corner
say ""
set hold [find_timing_paths -path_delay min -group_path_count 1 -scenes ff]
say [format "hold at ff with ideal clocks and 10 ps uncertainty: worst %.1f ps (no clock tree yet)" \
    [get_property [lindex $hold 0] slack]]

# slew
with_output_to_variable slews {report_check_types -max_slew -violators -scenes ss -digits 1}
set over_target 0
set over_signoff 0
set clock_pins 0
foreach line [split $slews \n] {
    if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        continue
    }
    if {$limit < 100} {
        incr clock_pins
        continue
    }
    incr over_target
    if {$slew > 150} {
        incr over_signoff
    }
}
say ""
say "slew at ss: $over_target signal pins over the flow's 110 ps target, $over_signoff over the A0 limit of 150 ps;\
    $clock_pins clock pins over 70 ps before the clock tree"

# utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set counts {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> tag]} {
        set kind [dict get {L LVT SL SLVT R RVT} $tag]
    } else {
        set kind other
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
set macro_area [dict get $areas macro]
set cell_area [expr {[tcl::mathop::+ {*}[dict values $areas]] - $macro_area}]
set logic_cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts macro] - [dict get $counts tap]}]
say ""
say [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
say [format "utilization %.1f%% (cells and macros over the core), cell density %.1f%% (cells over the core less macros)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# lane band density, east of the pattern tables
set table_edges {}
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        lappend table_edges [[$inst getBBox] xMin]
    } elseif {$master eq "fakeregfile_128x64" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        lappend lanes $lane
    }
}
set lanes [llength [lsort -unique $lanes]]
set east_x [tcl::mathfunc::min {*}$table_edges]
set band_height [expr {[$core dy] / double($lanes)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set top [expr {[$core yMax] - $lane * $band_height}]
    set bottom [expr {$top - $band_height}]
    set free [expr {([$core xMax] - $east_x) * $band_height}]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin], $east_x)}]
        set x1 [expr {min([$box xMax], [$core xMax])}]
        set y0 [expr {max([$box yMin], $bottom)}]
        set y1 [expr {min([$box yMax], $top)}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        set overlap [expr {double($x1 - $x0) * ($y1 - $y0)}]
        if {[[$inst getMaster] isBlock]} {
            set free [expr {$free - $overlap}]
        } else {
            set used [expr {$used + $overlap}]
        }
    }
    say [format "lane band %d: cell density %.1f%%" $lane [expr {100.0 * $used / $free}]]
}

say ""
say "cells by flavor"
say [format "%-8s %8s %12s %8s" flavor cells "area um2" share]
foreach kind {LVT SLVT RVT tap other macro} {
    if {![dict exists $counts $kind]} {
        continue
    }
    set share [expr {$kind in {LVT SLVT RVT other} ? [format %.1f%% [expr {100.0 * [dict get $counts $kind] / $logic_cells}]] : "-"}]
    say [format "%-8s %8d %12.1f %8s" $kind [dict get $counts $kind] [dict get $areas $kind] $share]
}

close $report
write_unit_counts $stage_dir/units_placed.txt

report_checks -path_delay max -group_path_count 5 -scenes ss -fields {slew capacitance fanout} -digits 1 > $stage_dir/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes ss > $stage_dir/electrical.txt
