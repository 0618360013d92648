source flow/setup.tcl
source flow/figures.tcl

set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1
read_db $::env(A0_ROUTED_DB)
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The netlist of the start, against which B0's final netlist is proved.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/a0_routed.v

# B0 constraints in both modes
# The SDC falls back to A0's hold uncertainty and slew limit unless these are set ahead of it.
set hold_uncertainty 10
set max_transition 110
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [concat $liberty($corner) $macro_liberty]
}
set_mode func

set repair_design_options {}
set hold_repair_options {}
set setup_repair_options {}
set detail_route_options {}
run_hook eco_settings

# frozen objects
# Clock nets, every cell on them (tree buffers, clock gates and the registers and macros that they
# clock), the macros and both link stages stay as A0 routed them. A moved or resized sink would
# reroute its clock net, so the registers are kept as well. The link flops' own nets are kept too,
# so that the repair adds nothing between the link pins and the two stages.
set frozen_cells {}
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend frozen_nets $net
        foreach iterm [$net getITerms] {
            lappend frozen_cells [$iterm getInst]
        }
    }
}
set link_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend frozen_cells $inst
    } elseif {[regexp {^u_link_pipe\.(data|credit)_stage[12]\\?\[} [$inst getName]]} {
        lappend frozen_cells $inst
        incr link_flops
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
                lappend frozen_nets [$iterm getNet]
            }
        }
    }
}
set frozen_cells [lsort -unique $frozen_cells]
set frozen_nets [lsort -unique $frozen_nets]
foreach inst $frozen_cells {
    $inst setDoNotTouch 1
}
foreach net $frozen_nets {
    $net setDoNotTouch 1
}
puts "eco: [llength $frozen_cells] frozen cells ($link_flops link flops), [llength $frozen_nets] frozen nets"

# A0 as routed
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set a0_cells [cell_places]
set a0_nets {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set a0_nets [$inst getName] $nets
}

# misses in both modes
proc misses {} {
    set result {}
    foreach {mode scenes} {func {ss ff} shift {shift_ss shift_ff}} {
        set slow [lindex $scenes 0]
        set setup [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -scenes $slow]
        set worst_setup [find_timing_paths -path_delay max -group_path_count 1 -scenes $slow]
        set hold {}
        set worst_hold {}
        foreach scene $scenes {
            lappend hold {*}[find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -scenes $scene]
            lappend worst_hold {*}[find_timing_paths -path_delay min -group_path_count 1 -scenes $scene]
        }
        set setup_wns [tcl::mathfunc::min {*}[lmap path $worst_setup { get_property $path slack }]]
        set hold_wns [tcl::mathfunc::min {*}[lmap path $worst_hold { get_property $path slack }]]
        set hold_ends [llength [lsort -unique [lmap path $hold { get_full_name [get_property $path endpoint] }]]]
        dict set result $mode [list [llength $setup] $setup_wns $hold_ends $hold_wns]
    }

    # Sign-off holds the slew of every net, scan_en's tree too, so its case analysis is lifted here.
    unset_case_analysis [get_ports scan_en]
    dict set result slew [sta::max_slew_violation_count]
    dict set result capacitance [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $result
}

proc say_misses {label result} {
    set lines {}
    foreach mode {func shift} {
        lassign [dict get $result $mode] setup_ends setup_wns hold_ends hold_wns
        lappend lines [format "%-7s %-5s setup WNS %7.1f ps, %5d ends failing; hold WNS %7.1f ps, %5d ends failing" \
            $label $mode $setup_wns $setup_ends $hold_wns $hold_ends]
    }
    lappend lines [format "%-7s pins over the slew limit %d, over the capacitance limit %d" \
        $label [dict get $result slew] [dict get $result capacitance]]
    foreach line $lines {
        puts "eco: $line"
    }
    return $lines
}

set step_times {}
proc step_done {name start} {
    global step_times
    lappend step_times [list $name [expr {[clock seconds] - $start}]]
    puts "eco: $name [expr {[clock seconds] - $start}] s"
}

# misses on A0's extracted routes
set start [clock seconds]
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_options
write_spef $stage_dir/a0_routed.spef
read_spef $stage_dir/a0_routed.spef
set before [misses]
set found [say_misses found $before]
step_done analysis $start

# repair
set start [clock seconds]
global_route -start_incremental
repair_limits $repair_design_options
repair_timing -hold {*}$hold_repair_options
set setup_repaired 0
foreach scene {ss shift_ss} {
    set worst [find_timing_paths -path_delay max -group_path_count 1 -scenes $scene]
    if {[tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]] < 0} {
        set setup_repaired 1
    }
}
if {$setup_repaired} {
    repair_timing -setup {*}$setup_repair_options
}
step_done repair $start

# placement of new and resized cells
# Cells that kept their size are locked, so that only new and resized cells move, by 2 um at most.
set start [clock seconds]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $a0_cells $name]
            && [lindex [dict get $a0_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement 2
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done placement $start

# cells touched
set b0_cells [cell_places]
set added {}
set resized {}
set moved {}
set largest_move 0.0
dict for {name place} $b0_cells {
    if {![dict exists $a0_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $a0_cells $name] a0_master a0_x a0_y a0_orient
    lassign $place master x y orient
    if {$master ne $a0_master} {
        lappend resized $name
    }
    if {$x != $a0_x || $y != $a0_y || $orient ne $a0_orient} {
        lappend moved $name
        set distance [expr {hypot($x - $a0_x, $y - $a0_y) / $dbu}]
        set largest_move [expr {max($largest_move, $distance)}]
    }
}
set removed {}
foreach name [dict keys $a0_cells] {
    if {![dict exists $b0_cells $name]} {
        lappend removed $name
    }
}
set touched [lsort -unique [concat $added $removed $resized $moved]]

# wires of every net whose pins changed or moved
set start [clock seconds]
set nets {}
foreach name [concat $removed $resized $moved] {
    foreach net_name [dict get $a0_nets $name] {
        dict set nets $net_name 1
    }
}
foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
}
foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
step_done global_route $start

set start [clock seconds]
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options -output_drc $stage_dir/eco_drc.rpt {*}$detail_route_options
step_done detailed_route $start

# fill
set start [clock seconds]
set fill_cells {}
foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_L DECAPx${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $stage_dir/fill_drc.rpt
set report [open $stage_dir/fill_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $violations router violations after fill, $unrouted unrouted nets"
step_done fill $start

# final views
save_stage $stage_dir/final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/$::env(DESIGN).v

set listing [open $stage_dir/gds_inputs.txt w]
puts $listing "tech $platform/KLayout/asap7.lyt"
foreach file [concat [list $tech_lef] $cell_lef $macro_lef] {
    puts $listing "lef $file"
}
foreach file $cell_gds {
    puts $listing "gds $file"
}
puts $listing "def [file normalize $stage_dir/final.def]"
puts $listing "out [file normalize $::env(GDS)]"
puts $listing "empty fake(ram|regfile)_.*"
close $listing

# timing on the final extraction
set start [clock seconds]
extract_parasitics {*}$extract_options
write_spef $stage_dir/$::env(DESIGN).spef
read_spef $stage_dir/$::env(DESIGN).spef
set after [misses]
set left [say_misses left $after]
write_stage_figures eco $stage_dir/figures.txt
step_done timing $start

report_checks -path_delay max -group_path_count 10 -scenes ss -fields {slew capacitance fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes ff -digits 1 > $stage_dir/hold_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes shift_ff -digits 1 > $stage_dir/hold_paths_shift.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes ss > $stage_dir/electrical.txt
set_case_analysis 0 [get_ports scan_en]

# shift mode in the layout of the stage figures, for the slack check
set out [open $stage_dir/figures_shift.txt w]
puts $out "eco: shift mode, setup at ss and hold at ff, ps"
puts $out [format "%-12s %10s %12s %8s %10s %12s %8s" group "setup wns" "setup tns" failing "hold wns" "hold tns" failing]
foreach group [sta::path_group_names] {
    set setup [worst_and_total $group max shift_ss]
    set hold [worst_and_total $group min shift_ff]
    if {![llength $setup] && ![llength $hold]} {
        continue
    }
    lassign [concat [expr {[llength $setup] ? $setup : {0 0 0}}] [expr {[llength $hold] ? $hold : {0 0 0}}]] \
        setup_worst setup_total setup_count hold_worst hold_total hold_count
    puts $out [format "%-12s %10.1f %12.1f %8d %10.1f %12.1f %8d" $group $setup_worst $setup_total $setup_count \
        $hold_worst $hold_total $hold_count]
}
close $out

# what the ECO found, changed and left
set instances [dict size $a0_cells]
set out [open $stage_dir/figures.txt a]
puts $out ""
puts $out "eco: B0 margins (hold uncertainty 10 ps, signal slew 110 ps) on A0's routed database"
foreach line $found {
    puts $out $line
}
puts $out [format "changed cells added %d, removed %d, resized %d, moved %d; touched %d of %d instances (%.2f%%)" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $touched] $instances \
    [expr {100.0 * [llength $touched] / $instances}]]
puts $out [format "changed largest move %.3f um; %d nets rerouted; setup repair %s" $largest_move [dict size $nets] \
    [expr {$setup_repaired ? "ran" : "not needed"}]]
foreach line $left {
    puts $out $line
}
puts $out "router violations $violations"
puts $out "unrouted nets $unrouted"
puts $out "run time [join [lmap step $step_times { format "%s %d s" {*}$step }] {, }]"
close $out
