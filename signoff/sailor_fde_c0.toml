include = "signoff/sailor_fde_c0.limits.toml"
design = "eco/c0-design.json"

# The build folder may be given as -D build=FOLDER.
[vars]
build = "build"

# C0's final views, and the synthesized netlist of the patched RTL, to which the final netlist is
# proved equal
[files]
synth = "$build/c0/synth/sailor_fde.v"
def = "$build/c0/eco/final.def"
gds = "$build/c0/gds/sailor_fde.gds"

[frozen]
start = "$build/b0/eco/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports"]
except = ["u_kp_queue.g_slot*", "u_ahb_regs.limit01*", "u_ahb_regs.limit23*", "u_ahb_regs.limited*", "*clockgate$_*_c0"]
reason = "C0 is a functional ECO on B0's routed database: its 156 new flops (the frame slots' counts and flags, the LIMIT registers and the LIMITED flags) and the clock gates of their banks hang on existing clock nets of their units, and nothing else of the clock tree, the pins or the outline changes"

# The SDC takes A0's hold uncertainty and slew limit unless these are given.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { hold_uncertainty = "10", max_transition = "110" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { hold_uncertainty = "10", max_transition = "110" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset pin is an asynchronous input that only its own two-flop synchronizer reads"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request", "u_ahb_regs.acknowledge"]
reason = "the four-phase handshake of a core-register access, each level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.tree_leaf[9]", "u_fab_reset.tree_leaf[1]"]
reason = "the flag of each domain's reset tree, which the other domain reads through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.bundle_address", "u_ahb_regs.bundle_wdata", "u_ahb_regs.bundle_write"]
to = ["u_ahb_regs.captured_address", "u_ahb_regs.captured_wdata", "u_ahb_regs.captured_write"]
reason = "the access bundle is held from before the request rises until the acknowledge falls, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.response_data", "u_ahb_regs.response_error"]
to = ["u_ahb_regs.hrdata_q", "u_ahb_regs.hreadyout_q", "u_ahb_regs.hresp_q"]
reason = "the core holds its response from before the acknowledge rises until the request falls, and the slave takes it on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a slave of single-word registers treats SEQ as NONSEQ, and BUSY and IDLE alike, so only HTRANS[1] decides whether a transfer starts"
