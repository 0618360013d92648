# laypnr buffers the nets of ports under case analysis only when asked, and scan_en is held at 0 in
# func mode, so without this its fanout to every scan flop and clock gate stays unbuffered.
set repair_design_options {-case_ports}
