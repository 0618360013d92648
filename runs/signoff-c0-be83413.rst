Sign-off of C0, commit be83413
==============================

C0 is B0 with a limit on the keypoints of each octave that a frame sends to the descriptor lanes
(Sailor-FDE interface, Keypoint limits (C0)), built as a functional ECO on B0's routed database
of release 1.0. ``signoff run signoff/sailor_fde_c0.toml -j 6 --record`` on the layout that
``make eco-c0`` builds from commit be83413 took 2 h 05 min (its own process at most 18.3 GB) and
ended in SIGNOFF PASS, 29 passed. The ECO script is that of commit 8811bfa, which mended the one
item that failed in signoff-c0-69b4bf7; commits after it change no input of the layout, whose
final DEF has the same hash in the builds of 8811bfa and be83413 (below).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 133 s
   PASS  structure    7 of 7 items passed, 164 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  grid         7 of 7 items passed, 209 s
   PASS  design       14 of 14 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 566 s
   PASS  frozen       6 of 6 items passed, 578 s
           note: clock_tree: frozen.except allows 178 changes
   PASS  crossings    7 of 7 items passed, 875 s
   PASS  lvs          7 of 7 items passed, 1063 s
   PASS  parasitics   3 of 3 items passed, 1240 s
   PASS  electrical   13 of 13 items passed, 1240 s
   PASS  slack        36 of 36 items passed, 1250 s
   PASS  corners      11 of 11 items passed, 1250 s
   PASS  coverage     3 of 3 items passed, 1553 s
   PASS  exceptions   3 of 3 items passed, 3686 s
   PASS  clocks       16 of 16 items passed, 3687 s
   PASS  constrained  19 of 19 items passed, 3687 s
   PASS  sdc          23 of 23 items passed, 3688 s
   PASS  power        4 of 4 items passed, 4118 s
   PASS  bench        16 of 16 items passed, 4239 s
   PASS  routing      5 of 5 items passed, 4592 s
   PASS  ir           2 of 2 items passed, 4718 s
   PASS  macros       19 of 19 items passed, 4841 s
   PASS  rtl          7 of 7 items passed, 5404 s
   PASS  gatesim      24 of 24 items passed, 6418 s
   PASS  drc          3 of 3 items passed, 7186 s
   PASS  mutants      2 of 2 items passed, 7483 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_descriptor_interval=80 bench_frame_gap=7626 bench_cycles=3.1777e+05 synth_cells=87723 die_area_um2=66870 core_area_um2=64608 cell_area_um2=19704 wire_length_um=1.1174e+06 power_mw=248.49 period_ns=0.6944 setup_slack_ns=0.02241 hold_slack_ns=0.001368 timed_endpoints=1.1398e+05 exceptions=13 excepted_endpoints=336 max_delays_ns=0.6944
   SIGNOFF PASS sailor_fde_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage of the patched RTL is 99.95% of lines and 99.59% of branches; the mutants check caught
26 of 30 and 17 of 20 (the survivors are the seven that survive in A0's run: 18, 19, 27, 28, 97,
104 and 109). Static drop is 1.60% (VSS, 11.2 mV), workload power 248.5 mW at TT, of which
200.5 mW is the SRAMs' estimate.

The ECO
-------

``make eco-c0`` (408 s at 8 threads, and 82 s for the GDS merge) removes the fill, applies the
proved patch (1,222 cells added, 729 removed, 416 pins moved), moves new input pins on an input
port's net behind the port's buffer (17 pins), places new cells beside their fan-in, hangs new
clock sinks on ungated nets of clk_core, stitches the new flops into the core chains with room,
routes the patch, repairs on its extraction to B0's margins, repeats the slew repair on each
extraction, and fills (``build/c0/eco/figures.txt``):

.. code-block:: text

   patched func  setup WNS  -302.2 ps,   918 ends failing; hold WNS  -111.1 ps,   109 ends failing
   patched pins over the slew limit 2144, over the capacitance limit 0
   changed cells added 2037, removed 729, resized 265, moved 206, reconnected 1092; touched 4245 of 137857 instances (3.08%)
   changed largest move 1.004 um; 6061 nets rerouted
   left    func  setup WNS    11.6 ps,     0 ends failing; hold WNS     2.2 ps,     0 ends failing
   left    shift setup WNS   430.5 ps,     0 ends failing; hold WNS     2.2 ps,     0 ends failing
   left    pins over the slew limit 0, over the capacitance limit 0
   router violations 0
   unrouted nets 0

.. image:: eco-c0-be83413.png
   :alt: C0 over B0's layout: 2,037 added cells in red and 1,475 resized, moved or reconnected cells in orange, around the keypoint queue's SRAM in the middle of the die and the control port below it; all other cells grey as in B0

The picture (``make eco-c0-picture``, from C0's final DEF and the ECO's list of touched cells)
shows the 2,037 added cells in red and the 1,475 resized, moved or reconnected ones in orange,
round the keypoint queue in the middle of the die and the control port below it; the scattered
ones elsewhere are hold and slew buffers, reconnected scan neighbours and clock sinks.

Own checks
----------

On the same build, ``make check-eco-c0 check-eco-c0-fault scan-shift-c0 scan-shift-c0-fault
equiv-c0 equiv-c0-fault`` (21 min, at most 3.1 GB) gave:

.. code-block:: text

   pass  eco_touched: 4245 of 137857 instances (3.08%), limit 4%: 2037 added, 729 removed, 265 resized, 206 moved, 1092 reconnected, each cell once
   pass  eco_largest_move: 1.004 um (u_kp_queue._1979_), limit 2 um
   pass  eco_hold_area: 8056 hold cells and 169 other delay cells, 526.6 um2, 2.67% of 19704.2 um2 of standard cells, limit under 7%
   pass  eco_macros: 0 of 28 macros added, removed, moved, turned or changed
   pass  eco_pins: 0 of 942 pins added, removed, moved or on another net
   pass  eco_power_grid: 148178 special wires and vias on 2 nets, 0 nets changed
   pass  eco_link_flops: 584 link flops in B0 (584 expected), 0 changed
   pass  eco_clock_tree: 3741 clock nets with 32795 pins and 3739 cells driving them in B0; 22 new clock nets, 200 pins of 178 listed sinks added; 0 list, 0 cell and 0 net faults
   pass  eco_chains: 25433 scan flops; chains 0 to 30 of 793 to 800 flops on clk_core, chain 31 of 688 on clk_fab, limit 800
   ECO CHECK PASS
   pass  clock_skew_clk_core_ss: 41.0 ps over 24745 registers, limit 50 ps
   open  clock_insertion_clk_core_ss: 260.5 to 301.5 ps, mean 276.7 ps, limit 300 ps (listed as pending)
   pass  clock_macros_clk_core_ss: 38 clock pins -15.7 to +16.2 ps from the register mean, 0 more than 20 ps ahead
   pass  clock_skew_clk_core_ff: 28.7 ps over 24745 registers, limit 50 ps
   pass  clock_insertion_clk_core_ff: 170.0 to 198.7 ps, mean 181.4 ps, limit 300 ps
   CLOCK CHECK PASS
   SCAN SHIFT PASS
   Verdict: EQUIVALENT (exit 0)   (synthesized C0 netlist against the patched RTL)
   Verdict: EQUIVALENT (exit 0)   (renamed patched netlist against it, register by register)
   Verdict: EQUIVALENT (exit 0)   (C0's final netlist against that, register by register)

Each fault twin failed on exactly its planted faults, as it must, and the scan shift and the
proof failed on their bad copies. The clock insertion at SS stays open (``signoff/pending`` row
``clock_insertion_clk_core_ss``): B0's registers below the clock nets that the ECO
rewired arrive later, up to 25.7 ps (``runs/trial-c0-arrival-be83413.rst``). The sign-off's own
clock checks, which judge skew and latency by its own rules, passed.

``make handoff-c0 handoff-check-c0 handoff-check-c0-fault`` on the same build wrote GDS, LEF,
Liberty at SS and FF, netlist, SPEF per corner, SDC per mode and pin order to
``build/handoff/c0``: HANDOFF PASS and FROZEN LEF PASS against B0's LEF, and each bad copy failed.

Before and after
----------------

``scripts/compare_runs.py`` on B0's ``--release`` run (release 1.0's B0 layout) and this run,
with the ECO's figures:

.. code-block:: text

   ==============================  ======================  ========================
   figure                          sailor_fde_b0           sailor_fde_c0
   ==============================  ======================  ========================
   verdict                         PASS                    PASS
   cells, placed                   127,041                 128,349
   cell area, um2                  19,519.37               19,704.24
   utilisation, %                  70.84                   71.13
   power, workload TT, mW          248.24                  248.49
   setup slack, func SS, ps        +19.7                   +22.4
   setup slack, shift SS, ps       +435.7                  +433.0
   hold slack, func FF, ps         +4.1                    +1.4
   hold slack, func SS, ps         +20.0                   +18.2
   worst signal slew, func SS      103.9 ps (hold48562/Y)  98.7 ps (hold54702/Y)
   clock latency, clk_core SS, ps  280.2                   281.2
   clock skew, ps                  41.2                    44.3
   clock slew, ps                  32.83                   44.04
   static drop, %                  1.60                    1.60
   wire length, um                 1,084,402.13            1,117,388.18
   router violations               0                       0
   deck violations                 0                       0
   instances touched               -                       4,245 of 137,857 (3.08%)
   added, removed, resized         -                       2037, 729, 265
   moved, reconnected              -                       206, 1092
   largest move of a cell          -                       1.004 um
   nets rerouted                   -                       6061
   ==============================  ======================  ========================

Worst paths
-----------

Setup at SS (``timing/func/SS/setup.rpt``, ``scripts/path_summary.py``): the three worst paths
are the new keypoint-limit logic in the queue, whose launching registers' clocks come 44 to 65 ps
after the capturing ones'; then the octave-0 detector's magnitude to run registers, as in B0.

.. code-block:: text

      22.4 ps  u_kp_queue         u_kp_queue.count[0][3]$_SDFF_PP0_ -> u_kp_queue.count[3][5]$_SDFF_PP0_  data 594.1 ps, launch 316.0 ps, capture 271.6 ps, skew cost +44.4 ps; data path
      24.7 ps  u_kp_queue         u_kp_queue.g_slot[0].g_octave[0].exhausted$_SDFFE_PP0P_ -> u_kp_queue.count[2][4]$_SDFF_PP0_  data 566.3 ps, launch 324.0 ps, capture 259.3 ps, skew cost +64.7 ps; data path
      25.8 ps  u_kp_queue         u_kp_queue.g_slot[0].g_octave[0].exhausted$_SDFFE_PP0P_ -> u_kp_queue.count[0][4]$_SDFF_PP0_  data 583.4 ps, launch 324.0 ps, capture 273.3 ps, skew cost +50.7 ps; data path
      26.6 ps  u_fast_lane0       u_fast_lane0.g_two_units.u_upper.magnitude[89]$_DFFE_PP_ -> u_fast_lane0.g_two_units.u_upper.run3[91]$_DFFE_PP_  data 608.3 ps, launch 304.3 ps, capture 257.3 ps, skew cost +47.0 ps; data path
      26.7 ps  u_fast_lane0       u_fast_lane0.g_two_units.u_upper.magnitude[89]$_DFFE_PP_ -> u_fast_lane0.g_two_units.u_upper.run3[93]$_DFFE_PP_  data 608.1 ps, launch 304.3 ps, capture 257.3 ps, skew cost +47.0 ps; data path

Hold at FF (``timing/func/FF/hold.rpt``): the worst is a new path from a LIMIT register of the
control port into the pattern table's write data (1.4 ps), then B0's line-buffer path (2.7 ps,
2.4 ps in signoff-c0-69b4bf7) and two more paths of C0's new registers. Each is short data against
a capture clock about 27 to 45 ps later than the launch.

.. code-block:: text

       1.4 ps  u_pattern_table    u_ahb_regs.limit01[10]$_SDFFE_PP0P_ -> u_pattern_table.sram_wdata[46]$_DFFE_PP_  data 36.0 ps, launch 180.4 ps, capture 206.8 ps, skew cost +26.4 ps; clock skew
       2.7 ps  u_line_buffer      u_line_buffer.g_sram[12].captured[88]$_DFFE_PP_ -> u_line_buffer.g_sram[13].captured[86]$_DFFE_PP_  data 31.2 ps, launch 176.3 ps, capture 206.5 ps, skew cost +30.2 ps; clock skew
       2.7 ps  u_ahb_regs         u_ahb_regs.limit01[14]$_SDFFE_PP0P_ -> u_ahb_regs.cfg_thresh[27]$_SDFFE_PP0P_  data 40.4 ps, launch 180.0 ps, capture 208.8 ps, skew cost +28.8 ps; clock skew
       3.1 ps  u_kp_queue         u_kp_queue.g_slot[0].g_octave[2].remaining[6]$_SDFFE_PP0P_ -> u_kp_queue.g_slot[0].g_octave[2].remaining[2]$_SDFFE_PP0P_  data 39.9 ps, launch 181.9 ps, capture 210.3 ps, skew cost +28.4 ps; clock skew
       3.1 ps  u_kp_queue         u_fast_lane1.queue[0][37]$_DFFE_PP_ -> u_kp_queue.head[3][55]$_DFFE_PP_  data 54.4 ps, launch 168.5 ps, capture 213.6 ps, skew cost +45.1 ps; clock skew

Release 1.0's layouts at this commit
------------------------------------

The build that this run judged holds A0's routed DEF and B0's final DEF with the hashes of release
1.0's build (of commit 0e990f0), and C0's final DEF with the hash that the build of commit 8811bfa
gave:

.. code-block:: text

   2fbff870bf355eb551a5db5feedded5fc69f40b2cbb147daed5a61978afee62c  build/route/routed.def
   350c4e139e3857cec967db50e0ce15b07a2f94a38481261a36dda90c84d45ab1  build/b0/eco/final.def
   cdf8f618f31ac032fb510651a7f2a11e76c58a8f9a9e7b8abad31bf6df88abfb  build/c0/eco/final.def

No fresh-clone CI run was made of this commit.

Left out or estimated
---------------------

* As for A0 and B0: DRC on a sample of windows, LVS of traced metal with the SRAMs as their LEF
  pins, SRAM paths, power and IR drop as estimates.
* ``signoff run --release`` needs a run of its own, since the command refuses it together with
  ``--record``. ``signoff run signoff/sailor_fde_c0.toml -j 8 --release`` on the same build,
  after this run, took 1 h 35 min (its own process at most 16.7 GB) and ended in SIGNOFF PASS,
  30 passed (the record check among them, against this run's figures).
* C0's clock insertion at SS is open (above).
