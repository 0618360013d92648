# Setup at ss and hold at ff for each path group, then cells by kind, for the run tables.
proc worst_and_total {group delay corner} {
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 -scenes $corner]
    if {![llength $worst]} {
        return {}
    }
    set failing [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -scenes $corner]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

proc write_stage_figures {stage file} {
    set out [open $file w]
    puts $out "$stage: setup at ss and hold at ff, ps"
    puts $out [format "%-12s %10s %12s %8s %10s %12s %8s" group "setup wns" "setup tns" failing "hold wns" "hold tns" failing]
    foreach group [sta::path_group_names] {
        set setup [worst_and_total $group max ss]
        set hold [worst_and_total $group min ff]
        if {![llength $setup] && ![llength $hold]} {
            continue
        }
        lassign [concat [expr {[llength $setup] ? $setup : {0 0 0}}] [expr {[llength $hold] ? $hold : {0 0 0}}]] \
            setup_worst setup_total setup_count hold_worst hold_total hold_count
        puts $out [format "%-12s %10.1f %12.1f %8d %10.1f %12.1f %8d" $group $setup_worst $setup_total $setup_count \
            $hold_worst $hold_total $hold_count]
    }

    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set kinds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set inst_name [$inst getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            set kind physical
        } elseif {[string match hold* $inst_name]} {
            set kind "hold cell"
        } elseif {[string match clkbuf* $inst_name] || [string match macro_clock_delay* $inst_name]} {
            set kind "clock buffer"
        } elseif {[string match ICG* $name]} {
            set kind "clock gate"
        } elseif {[$master isSequential]} {
            set kind flop
        } elseif {[regexp {^(BUF|INV)} $name]} {
            set kind "buffer or inverter"
        } else {
            set kind logic
        }
        dict incr count $kind
        dict set kinds $kind [expr {([dict exists $kinds $kind] ? [dict get $kinds $kind] : 0.0) + $area}]
        if {$kind ni {macro physical} && [string match *_ASAP7_75t_SL $name]} {
            dict incr count slvt
        }
    }
    set cell_area 0.0
    set cells 0
    puts $out ""
    puts $out [format "%-20s %8s %10s" cells count "area um2"]
    foreach kind {flop "clock gate" "clock buffer" logic "buffer or inverter" "hold cell" physical macro} {
        if {![dict exists $count $kind]} {
            continue
        }
        puts $out [format "%-20s %8d %10.1f" $kind [dict get $count $kind] [dict get $kinds $kind]]
        if {$kind ni {macro physical}} {
            set cell_area [expr {$cell_area + [dict get $kinds $kind]}]
            incr cells [dict get $count $kind]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set macro_area [dict get $kinds macro]
    set hold_area [expr {[dict exists $kinds "hold cell"] ? [dict get $kinds "hold cell"] : 0.0}]
    set slvt [expr {[dict exists $count slvt] ? [dict get $count slvt] : 0}]
    puts $out [format "standard cells %d, %.1f um2; hold cells %.2f%% of that area; SLVT %.1f%% of the cells" \
        $cells $cell_area [expr {100.0 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]
    puts $out [format "utilization %.1f%% (cells and macros over the core), cell density %.1f%% (over the core less macros)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
    close $out
}
