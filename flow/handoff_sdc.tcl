source flow/setup.tcl

read_db $::env(FINAL_DB)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}

# The port delays refer to the register nearest the mean clock arrival, so they are resolved
# on the routed tree and written out with that register's pin named.
set ::clock_tree_built 1

# margins of the revision
# The SDC falls back to A0's hold uncertainty and slew limit unless these are set ahead of it.
set hold_uncertainty $::env(HOLD_UNCERTAINTY)
set max_transition $::env(MAX_TRANSITION)
read_sdc constraints/$::env(MODE).sdc
write_sdc $::env(SDC)
