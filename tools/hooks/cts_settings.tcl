# laypnr leaves the nets of ports under case analysis unrepaired unless asked, and scan_en, held at 0
# in func mode, drives every SE pin and clock gate through its buffer tree.
set repair_design_options {-case_ports}

# The dont_use list bars the kit's delay cells (HB1xp67 to HB4xp67) with every weak cell, and hold
# repair then stacks two to six buffers on an end. They serve hold repair alone, where one of them
# does the work of several buffers.
unset_dont_use {HB*}
set_hold_only {HB*}
