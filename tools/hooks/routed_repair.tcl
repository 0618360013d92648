# laypnr repairs hold, setup and limits on the extracted routes, routes the changes and extracts
# again, and takes back a round that makes timing worse. The 2 ps of hold margin covers what the
# final extraction after fill moves.
repair_routed_timing -hold_margin 2 -extract_args $extract_options -route_args $route_options
