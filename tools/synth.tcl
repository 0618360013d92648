set libraries_only 1
source flow/setup.tcl

set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# libraries, macro views last because the first file sets the time unit
foreach file [concat $liberty(ss) $macro_liberty] {
    read_liberty $file
}
foreach file [concat [list $tech_lef] $cell_lef $macro_lef] {
    read_lef $file
}
set_dont_use $dont_use
set clock_gate $::env(SYNTH_CLOCK_GATE)
if {$clock_gate ne ""} {
    set_dont_use -unless_named $clock_gate
}
flow_source $platform/setRC.tcl

# design
foreach assignment $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
set_reset_inputs $::env(SYNTH_RESETS)

# Registers keep the names and values of the RTL, constant and equal ones included, so that the
# sign-off check of the netlist against the RTL and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Modules stay apart only in the names of their cells and in the count; optimisation crosses them.
set_keep_hierarchy -all -across

if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits 8
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The equivalence check needs the inner stages and, with clock gating on, the hints of the same run.
set stages ""
if {[info exists ::env(SYNTH_STAGES)]} {
    set stages $::env(SYNTH_STAGES)
}
if {$stages ne ""} {
    synthesize -effort high -stages $stages
    write_hints $stages
} else {
    synthesize -effort high
}

report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_cell_usage -flat > $reports/cell_usage_flat.txt
report_estimate > $reports/estimate.txt
report_memories > $reports/memories.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat -paths $::env(SYNTH_NETLIST)
