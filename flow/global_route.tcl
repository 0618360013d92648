source flow/setup.tcl
source flow/figures.tcl

set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1
load_design $::env(CTS_DB)
set setup_repair_options {}
set hold_repair_options {}
set repair_design_options {}
run_hook route_settings

# global route
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_route -start_incremental
repair_limits $repair_design_options
repair_timing -setup {*}$setup_repair_options
repair_timing -hold {*}$hold_repair_options
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_stage_figures global_route $stage_dir/figures.txt

# Detailed routing starts only from routes without overflow, which global_route ensures by
# failing, and with setup within 30 ps of the target on every path, the reset inputs' bound too.
set worst 1e30
foreach path [find_timing_paths -path_delay max -group_path_count 1 -scenes ss] {
    set worst [expr {min($worst, [get_property $path slack])}]
}
set setup_floor -30
if {$worst < $setup_floor} {
    save_stage $stage_dir/global_route_rejected
    error "global route: setup slack [format %.1f $worst] ps is below $setup_floor ps, so detailed routing does not start"
}
save_stage $stage_dir/global_route
