# Sailor-FDE revision C0, from the specification: B0 with per-octave keypoint limits, held to B0's limits
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 cells

[limits]
ir_drop_pct = 3.0              # per rail, with 2 mW in each SRAM

[routing]
top_layer = "M7"               # signals on M1 to M7

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0

[timing]
max_slew_ns = 0.110            # signal nets; clock nets are held to 70 ps by the SDC
max_delay_ns = 0.6944          # a crossing or asynchronous input settles within one core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6944             # 1.44 GHz
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.25               # 800 MHz
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.038]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.260]        # TDATA, TVALID, TUSER, TLAST
output_ns = [0.0, 0.300]       # TREADY

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.380]        # TREADY
output_ns = [0.0, 0.380]       # TDATA, TVALID, TLAST

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_descriptor_interval"   # worst lane's mean start-to-start cycles on the dense-texture workload
max = 96

[[goal]]
figure = "die_area_um2"                # outline at RTL freeze: 3:2 die, long side east-west, 62% starting utilization
max = 67213
