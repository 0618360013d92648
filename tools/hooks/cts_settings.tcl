# laypnr leaves the nets of ports under case analysis unrepaired unless asked, and scan_en, held at 0
# in func mode, drives every SE pin and clock gate through its buffer tree.
set repair_design_options {-case_ports}
