# laypnr repairs hold, setup and limits on the extracted routes, routes the changes and extracts
# again, and takes back a round that makes timing worse. The 2 ps of hold margin covers what the
# final extraction after fill moves.
repair_routed_timing -hold_margin 2 -extract_args $extract_options -route_args $route_options

# Func mode holds scan_en at 0, so the repair above sees no slew on its tree, and the routes of the
# line-buffer channels take some leaves past 110 ps. One more round repairs that tree alone. Its
# paths and those of the scan outputs are constant in func mode and stay untimed meanwhile, so that
# the round changes only cells that break a limit.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -to [get_ports scan_out*]
repair_routed_timing -skip_hold -rounds 1 -design_args {-case_ports} -extract_args $extract_options \
    -route_args $route_options
unset_path_exceptions -from [get_ports scan_en]
unset_path_exceptions -to [get_ports scan_out*]
set_case_analysis 0 [get_ports scan_en]
