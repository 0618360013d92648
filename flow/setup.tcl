# kit files
set platform $::env(PLATFORM_DIR)
set liberty_dir $platform/lib/NLDM
set flavors {LVT SLVT}
set flavor_tags {LVT L SLVT SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

foreach {corner tag} {ss SS ff FF} {
    set liberty($corner) {}
    foreach flavor $flavors {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend liberty($corner) $liberty_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${date}.lib.gz
        }
        lappend liberty($corner) $liberty_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
}

# The SRAMs have one typical view, which serves both corners under the constraints' 10% derate.
set macro_liberty [lmap master $macro_masters { string cat $liberty_dir/$master.lib }]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef [lmap flavor $flavors { string cat $platform/lef/asap7sc7p5t_28_[dict get $flavor_tags $flavor]_1x_220121a.lef }]
set macro_lef [lmap master $macro_masters { string cat $platform/lef/$master.lef }]
set cell_gds [lmap flavor $flavors { string cat $platform/gds/asap7sc7p5t_28_[dict get $flavor_tags $flavor]_220121a.gds }]

# DFFHQx4 has no scan twin, so registers map to DFFHQN, which the scan step turns into SDFH.
# The design has only rising-edge flops with synchronous resets, so latches and the other flops are barred.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L

if {[info exists libraries_only]} {
    return
}

set_thread_count $::env(FLOW_THREADS)

# corners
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

# extraction estimates
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc read_constraints {mode} {
    global hold_uncertainty max_transition

    # The flow repairs hold against 10 ps of uncertainty and slew to 110 ps, the B0 margins,
    # while the constraints default to the A0 sign-off values of 5 ps and 150 ps.
    set hold_uncertainty 10
    set max_transition 110
    read_sdc constraints/$mode.sdc
}

# Synthesis infers every clock gate as ICGx1. Layout may size them, so that a gate drives its
# registers itself and needs no leaf buffer of the tree below it.
set clock_gate_sizes {ICGx1_ASAP7* ICGx2_ASAP7* ICGx3_ASAP7* ICGx4_ASAP7* ICGx5_ASAP7*}

proc load_design {database} {
    global dont_use clock_gate_sizes
    read_db $database
    set_dont_use $dont_use
    unset_dont_use $clock_gate_sizes
    set_routing_layers -signal M2-M7 -clock M4-M7
    read_constraints func
}

# Case analysis holds scan_en at 0, and the timer then gives its buffer tree no slew at all, so
# the repair runs with scan_en free. Sign-off holds the slew of every net, constant or not.
proc repair_limits {options} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$options
    set_case_analysis 0 [get_ports scan_en]
}

proc save_stage {stem} {
    write_db $stem.odb
    write_def $stem.def
}

# The unit of a cell is the first level of its flattened name, such as u_line_buffer or g_lane[1].
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc write_unit_counts {file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set units {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set unit [expr {[string match TAPCELL* [$master getName]] ? "taps" : [unit_of [$inst getName]]}]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set flop [expr {[$master isSequential] ? 1 : 0}]
        set macro [expr {[$master isBlock] ? 1 : 0}]
        if {![dict exists $units $unit]} {
            dict set units $unit {0 0 0 0.0}
        }
        lassign [dict get $units $unit] cells flops macros cell_area
        if {$macro} {
            incr macros
        } else {
            incr cells
            incr flops $flop
            set cell_area [expr {$cell_area + $area}]
        }
        dict set units $unit [list $cells $flops $macros $cell_area]
    }
    set out [open $file w]
    puts $out [format "%-20s %8s %10s %7s %10s" unit cells sequential macros "cell um2"]
    set total {0 0 0 0.0}
    foreach unit [lsort -dictionary [dict keys $units]] {
        lassign [dict get $units $unit] cells flops macros cell_area
        puts $out [format "%-20s %8d %10d %7d %10.1f" $unit $cells $flops $macros $cell_area]
        set total [lmap sum $total value [dict get $units $unit] { expr {$sum + $value} }]
    }
    puts $out [format "%-20s %8d %10d %7d %10.1f" total {*}$total]
    close $out
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}
