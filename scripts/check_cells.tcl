# usage: openroad -exit scripts/check_cells.tcl
# env: CELLS_DEF (routed or final DEF), CHECK_PENDING (open items), PLATFORM_DIR

set libraries_only 1
source flow/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lef $macro_lef] {
    read_lef $file
}
read_def $::env(CELLS_DEF)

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

# census
# Physical cells are known by their LEF class (fill, decap, taps), never by their names. Hold
# cells are the buffers that the timing repair names hold and a number, which no register of the
# RTL matches (the keypoint queue has registers named hold).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set count [dict create logic 0 physical 0 logic_slvt 0 physical_slvt 0 hold 0]
set area [dict create logic 0.0 physical 0.0 hold 0.0 macro 0.0]
set unknown {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macros
        dict set area macro [expr {[dict get $area macro] + $cell_area}]
        continue
    }
    set kind [expr {[$master getType] in $physical_types ? "physical" : "logic"}]
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavor]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    if {$flavor eq "SL"} {
        dict incr count ${kind}_slvt
    }
    if {$kind eq "logic" && [regexp {(^|[./])hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        dict incr count hold
        dict set area hold [expr {[dict get $area hold] + $cell_area}]
    }
}
judge cells_read [expr {[dict get $count logic] > 0 && ![llength $unknown]}] \
    "[dict get $count logic] logic cells, [dict get $count physical] physical cells, $macros macros,\
    [llength $unknown] cells of no known flavor[expr {[llength $unknown] ? " ([lrange [lsort -unique $unknown] 0 4])" : ""}]"
if {![dict get $count logic]} {
    puts "CELL CHECK FAIL: $failures items"
    exit 1
}

set logic [dict get $count logic]
set all [expr {$logic + [dict get $count physical]}]
set logic_area [dict get $area logic]
set all_area [expr {$logic_area + [dict get $area physical]}]

# SLVT share
# The target counts cells, so the share is taken over the logic cells, and the share with the
# physical cells counted too is shown beside it.
set slvt [expr {100.0 * [dict get $count logic_slvt] / $logic}]
set slvt_all [expr {100.0 * ([dict get $count logic_slvt] + [dict get $count physical_slvt]) / $all}]
judge cells_slvt [expr {$slvt <= 35.0}] \
    [format "%.2f%% of %d logic cells (%d SLVT), limit 35%%; %.2f%% of %d cells with the physical ones" \
    $slvt $logic [dict get $count logic_slvt] $slvt_all $all]

# hold-cell share
# A routed block without a single hold cell means that the naming has changed, not that none
# were needed, so it fails.
set hold_area [dict get $area hold]
set hold [expr {100.0 * $hold_area / $logic_area}]
set hold_all [expr {100.0 * $hold_area / $all_area}]
judge cells_hold_area [expr {[dict get $count hold] > 0 && $hold < 7.0}] \
    [format "%d hold cells, %.1f um2, %.2f%% of %.1f um2 of logic cells, limit under 7%%; %.2f%% of %.1f um2 with the physical ones" \
    [dict get $count hold] $hold_area $hold $logic_area $hold_all $all_area]

if {$failures} {
    puts "CELL CHECK FAIL: $failures items"
    exit 1
}
puts "CELL CHECK PASS"
