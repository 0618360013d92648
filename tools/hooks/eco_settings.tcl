# laypnr leaves the nets of ports under case analysis unrepaired unless asked, and scan_en, held at 0
# in func mode, drives every SE pin and clock gate through its buffer tree.
set repair_design_options {-case_ports}

# Only ends under the margin are repaired, to the margin, so that ends which already meet B0's hold
# keep their A0 cells. The 2 ps, as in A0's routed repair, cover what fill and the final extraction
# move.
set hold_repair_options {-hold_margin 2 -hold_missed_only}

# A setup repair, if one is needed, only sizes cells and adds buffers, and leaves the clock tree
# alone. No step rebuilds logic or swaps pins, which the frozen logic of B0 forbids.
set setup_repair_options {-sequence {size buffer} -skip_last_gasp}
set_opt_config -keep_logic 1

# A detailed route that does not converge stops after half an hour with its violations reported.
set detail_route_options {-droute_time_limit 1800}

# As in A0's repairs, the kit's delay cells serve hold repair alone.
unset_dont_use {HB*}
set_hold_only {HB*}
