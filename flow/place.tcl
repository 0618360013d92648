source flow/setup.tcl

set stage_dir $::env(STAGE_DIR)
load_design $::env(FLOORPLAN_DB)
set repair_design_options {}
run_hook place_settings

# global placement
set density [expr {$::env(PLACE_DENSITY) / 100.0}]
global_placement -timing_driven -density $density

# scan chains
source flow/scan.tcl
stitch_scan_chains

# port buffers
buffer_ports -inputs -outputs

# design repair to the B0 slew target
estimate_parasitics -placement
repair_limits $repair_design_options

# legalization
detailed_placement
improve_placement

# The annealing lengthens some wires, so the repair runs once more on the legal placement.
estimate_parasitics -placement
repair_limits $repair_design_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage $stage_dir/placed
