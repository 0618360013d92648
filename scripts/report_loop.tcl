# usage: openroad -exit scripts/report_loop.tcl
# env: LOOP_DEF (final DEF), LOOP_SPEF (its extracted parasitics), PLATFORM_DIR
# Prints the worst func-mode setup path at ss from a gather slot's request register, through the
# bank grants, to the slot registers that the grant loads in the same cycle, then the line
# "gather_grant_loop slack_ps X start S end E". Exits with 1 if the registers are not found.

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
read_def $::env(LOOP_DEF)

# The loop runs between registers, so the port budgets are read without the reference pins that
# the built tree would give them.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(LOOP_SPEF)

# loop registers of every lane
# A slot's request register feeds only the bank arbiters, so every path from it to the slot
# registers below passes through a grant.
set slot_state {current_request current_valid current_payload next_valid next_payload pending walking round corner}
set requests {}
set state_pins {}
foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![regexp {^g_lane\[\d+\]\.u_lane\.u_gather\.g_slot\[\d+\]\.([a-z_]+)(\[\d+\])?\$} $name -> register]} {
        continue
    }
    if {$register ni $slot_state} {
        continue
    }
    if {$register eq "current_request"} {
        lappend requests $cell
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend state_pins $pin
        }
    }
}
puts "gather loop: [llength $requests] request registers, [llength $state_pins] slot register inputs"
if {![llength $requests] || ![llength $state_pins]} {
    puts "Error: no gather request or slot registers in $::env(LOOP_DEF)"
    exit 1
}

# The path is read before report_checks, which frees it.
set paths [find_timing_paths -from $requests -to $state_pins -path_delay max -group_path_count 1 -scenes ss]
if {![llength $paths]} {
    puts "Error: no timed path from the gather request registers to the slot registers"
    exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]

report_checks -from $requests -to $state_pins -path_delay max -group_path_count 1 -scenes ss \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
puts [format "gather_grant_loop slack_ps %.1f start %s end %s" $slack $start $end]
