# usage: openroad -exit scripts/report_slews.tcl
# env: SLEW_DEF (final DEF), SLEW_SPEF (its extracted parasitics), SLEW_COUNT, PLATFORM_DIR
# Prints the worst signal slews of func mode at ss against the flow's 110 ps target, one line
# "slew PIN NET ps" each. Clock nets are left out, since the SDC holds them to 70 ps.

set libraries_only 1
source flow/setup.tcl

define_corners ss
foreach file [concat $liberty(ss) $macro_liberty] {
    read_liberty -corner ss $file
}
read_lef $tech_lef
foreach file [concat $cell_lef $macro_lef] {
    read_lef $file
}
read_def $::env(SLEW_DEF)
set max_transition 110
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SLEW_SPEF)

# Case analysis holds scan_en, and the timer then gives its tree no slew, so it is read free.
unset_case_analysis [get_ports scan_en]

set slews {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF"} {
        lappend slews [list $slew [get_full_name $pin]]
    }
}
if {![llength $slews]} {
    puts "Error: no slews read from $::env(SLEW_DEF)"
    exit 1
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 [expr {$::env(SLEW_COUNT) - 1}]] {
    lassign $entry slew name
    set pin [get_pins $name]
    puts [format "slew %-70s %-40s %6.1f ps, target 110 ps" $name [get_full_name [get_nets -of_objects $pin]] $slew]
}
