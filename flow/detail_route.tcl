source flow/setup.tcl
source flow/figures.tcl

set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1
load_design $::env(GLOBAL_ROUTE_DB)
set detail_route_options {}
run_hook route_settings

# The guides of the saved global route are laid again, with the same settings.
global_route -verbose

# Signals take M2 to M7, and M1 only where a wire enters a cell pin.
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options -output_drc $stage_dir/route_drc.rpt {*}$detail_route_options

# timing repair on the extracted routes
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
run_hook routed_repair
drt::check_drc -output_file $stage_dir/route_drc_check.rpt
set report [open $stage_dir/route_drc_check.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report

# The kit's technology file states no antenna rules, so this check has nothing to find here.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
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
puts "route: $unrouted unrouted nets"

save_stage $stage_dir/routed

# timing on extracted parasitics, after the database is written
extract_parasitics {*}$extract_options
write_spef $stage_dir/routed.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_stage_figures detail_route $stage_dir/figures.txt
set out [open $stage_dir/figures.txt a]
puts $out "router violations $violations"
puts $out "unrouted nets $unrouted"
close $out
