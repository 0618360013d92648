Sign-off of C0, commit 0383faa
==============================

C0 is B0 with a limit on the keypoints of each octave that a frame sends to the descriptor lanes
(Sailor-FDE interface, Keypoint limits (C0)), built as a functional ECO on B0's routed database
of release 1.0. This is the layout with the late-gate step of commit f781907, which moves a new
clock gate whose flops arrive late to an earlier clock net after the repair
(``runs/clock-c0-late-gate.rst``). ``signoff run signoff/sailor_fde_c0.toml -j 10 --record`` on
the layout that ``make eco-c0`` builds from commit 0383faa took 1 h 14 min (its own process tree
at most 35.2 GB, alone on the machine) and ended in SIGNOFF PASS, 29 passed. Commits from f781907
to 0383faa change no input of the layout.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  design       14 of 14 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  frozen       6 of 6 items passed, 576 s
           note: clock_tree: frozen.except allows 178 changes
   PASS  crossings    7 of 7 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 791 s
   PASS  lvs          7 of 7 items passed, 883 s
   PASS  electrical   13 of 13 items passed, 1107 s
   PASS  parasitics   3 of 3 items passed, 1110 s
   PASS  slack        36 of 36 items passed, 1121 s
   PASS  corners      11 of 11 items passed, 1125 s
   PASS  bench        16 of 16 items passed, 1184 s
   PASS  macros       19 of 19 items passed, 1361 s
   PASS  power        4 of 4 items passed, 3109 s
   PASS  routing      5 of 5 items passed, 3258 s
   PASS  exceptions   3 of 3 items passed, 3588 s
   PASS  constrained  19 of 19 items passed, 3590 s
   PASS  clocks       16 of 16 items passed, 3590 s
   PASS  sdc          23 of 23 items passed, 3605 s
   PASS  ir           2 of 2 items passed, 3651 s
   PASS  gatesim      24 of 24 items passed, 3925 s
   PASS  drc          3 of 3 items passed, 4311 s
   PASS  mutants      2 of 2 items passed, 4437 s
   PASS  rtl          7 of 7 items passed, 4464 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_descriptor_interval=80 bench_frame_gap=7626 bench_cycles=3.1777e+05 synth_cells=87723 die_area_um2=66870 core_area_um2=64608 cell_area_um2=19704 wire_length_um=1.1174e+06 power_mw=248.49 period_ns=0.6944 setup_slack_ns=0.022357 hold_slack_ns=0.001315 timed_endpoints=1.1398e+05 exceptions=13 excepted_endpoints=336 max_delays_ns=0.6944
   SIGNOFF PASS sailor_fde_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the run of the layout of commit be83413 (``runs/signoff-c0-be83413.rst``), hold at FF
is 0.05 ps less (+1.3 ps), setup is unchanged at +22.4 ps, and the clock slew rose from 44.0 to
46.9 ps (sign-off's bar 60 ps) at the same pin, a flop behind the new clock gate
``u_kp_queue.clockgate$_13_c0``. The cause of that rise was not traced. Coverage of
the patched RTL is 99.95% of lines and 99.59% of branches, and the mutants check caught 26 of 30
and 17 of 20, as before. Static drop is 1.60% (VSS, 11.2 mV), workload power 248.5 mW at TT.

The ECO
-------

``make eco-c0`` at 8 threads (276 s for the ECO stage, whose patch stage was kept from an
earlier build with the same inputs, and 60 s for the GDS merge) wrote the final DEF
``a195d625...``, the hash of the layout in ``runs/clock-c0-late-gate.rst``
(``build/c0/eco/figures.txt``):

.. code-block:: text

   patched func  setup WNS  -302.2 ps,   918 ends failing; hold WNS  -111.1 ps,   109 ends failing
   patched pins over the slew limit 2144, over the capacitance limit 0
   changed cells added 2037, removed 729, resized 265, moved 206, reconnected 1092; touched 4245 of 137857 instances (3.08%)
   changed largest move 1.004 um; 6061 nets rerouted
   left    func  setup WNS    11.6 ps,     0 ends failing; hold WNS     2.1 ps,     0 ends failing
   left    shift setup WNS   430.5 ps,     0 ends failing; hold WNS     2.1 ps,     0 ends failing
   left    pins over the slew limit 0, over the capacitance limit 0
   router violations 0
   unrouted nets 0

.. image:: eco-c0-0383faa.png
   :alt: C0 over B0's layout: 2,037 added cells in red and 1,475 resized, moved or reconnected cells in orange, around the keypoint queue's SRAM in the middle of the die and the control port below it; all other cells grey as in B0

The picture (``make eco-c0-picture``) shows the 2,037 added cells in red and the 1,475 resized,
moved or reconnected ones in orange, round the keypoint queue in the middle of the die and the
control port below it. It differs from that of be83413 only by the moved clock gate.

Own checks
----------

The project's checks of C0 ran in a fresh clone of commit 0a0b385, whose CI run built the same
three layouts (below): ``check-eco-c0``, ``scan-shift-c0``, ``equiv-c0`` and
``handoff-check-c0``, each with its failing twin.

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
   pass  clock_skew_clk_core_ss: 38.9 ps over 24745 registers, limit 50 ps
   pass  clock_insertion_clk_core_ss: 260.8 to 299.7 ps, mean 276.7 ps, limit 300 ps
   pass  clock_macros_clk_core_ss: 38 clock pins -15.7 to +16.2 ps from the register mean, 0 more than 20 ps ahead
   pass  clock_skew_clk_core_ff: 28.7 ps over 24745 registers, limit 50 ps
   pass  clock_insertion_clk_core_ff: 170.0 to 198.7 ps, mean 181.4 ps, limit 300 ps
   CLOCK CHECK PASS
   SCAN SHIFT PASS
   Verdict: EQUIVALENT (exit 0)   (synthesized C0 netlist against the patched RTL)
   Verdict: EQUIVALENT (exit 0)   (renamed patched netlist against it, register by register)
   Verdict: EQUIVALENT (exit 0)   (C0's final netlist against that, register by register)
   HANDOFF PASS
   FROZEN LEF PASS

Each fault twin failed on its planted faults, as it must, and the scan shift, the proof and the
hand-off checks failed on their bad copies. The clock insertion at SS, which was 301.5 ps on the
layout of commit be83413, is now 299.7 ps, 0.3 ps inside the target. The latest register is B0's
``u_pix_in.word_start`` (296.6 ps in B0), which the ECO's rerouting of B0's clock nets made later.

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
   hold slack, func FF, ps         +4.1                    +1.3
   hold slack, func SS, ps         +20.0                   +18.2
   worst signal slew, func SS      103.9 ps (hold48562/Y)  98.7 ps (hold54702/Y)
   clock latency, clk_core SS, ps  280.2                   281.2
   clock skew, ps                  41.2                    44.0
   clock slew, ps                  32.83                   46.87
   static drop, %                  1.60                    1.60
   wire length, um                 1,084,402.13            1,117,406.60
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

Setup at SS (``timing/func/SS/setup.rpt``, ``scripts/path_summary.py``): the two worst paths are
the new keypoint-limit logic in the queue, whose launching registers' clocks come 44 to 65 ps
after the capturing ones', then the octave-0 detector's magnitude to run registers, as in B0.

.. code-block:: text

      22.4 ps  u_kp_queue         u_kp_queue.count[0][3]$_SDFF_PP0_ -> u_kp_queue.count[3][5]$_SDFF_PP0_  data 594.1 ps, launch 316.0 ps, capture 271.6 ps, skew cost +44.4 ps; data path
      24.7 ps  u_kp_queue         u_kp_queue.g_slot[0].g_octave[0].exhausted$_SDFFE_PP0P_ -> u_kp_queue.count[2][4]$_SDFF_PP0_  data 566.3 ps, launch 324.0 ps, capture 259.4 ps, skew cost +64.6 ps; data path
      26.6 ps  u_fast_lane0       u_fast_lane0.g_two_units.u_upper.magnitude[89]$_DFFE_PP_ -> u_fast_lane0.g_two_units.u_upper.run3[91]$_DFFE_PP_  data 608.3 ps, launch 304.3 ps, capture 257.3 ps, skew cost +47.0 ps; data path
      26.7 ps  u_fast_lane0       u_fast_lane0.g_two_units.u_upper.magnitude[89]$_DFFE_PP_ -> u_fast_lane0.g_two_units.u_upper.run3[93]$_DFFE_PP_  data 608.1 ps, launch 304.3 ps, capture 257.3 ps, skew cost +47.0 ps; data path
      26.8 ps  u_fast_lane0       u_fast_lane0.g_two_units.u_upper.magnitude[89]$_DFFE_PP_ -> u_fast_lane0.g_two_units.u_upper.run3[88]$_DFFE_PP_  data 609.2 ps, launch 304.3 ps, capture 258.2 ps, skew cost +46.1 ps; data path

Hold at FF (``timing/func/FF/hold.rpt``): the worst is the new path from a LIMIT register of the
control port into the pattern table's write data (1.3 ps), then a second LIMIT path, B0's
line-buffer path (2.7 ps) and two paths into the keypoint queue. Each is short data against a
capture clock 26 to 45 ps later than the launch.

.. code-block:: text

       1.3 ps  u_pattern_table    u_ahb_regs.limit01[10]$_SDFFE_PP0P_ -> u_pattern_table.sram_wdata[46]$_DFFE_PP_  data 36.0 ps, launch 180.4 ps, capture 206.9 ps, skew cost +26.5 ps; clock skew
       2.6 ps  u_ahb_regs         u_ahb_regs.limit01[14]$_SDFFE_PP0P_ -> u_ahb_regs.cfg_thresh[27]$_SDFFE_PP0P_  data 40.4 ps, launch 180.0 ps, capture 208.9 ps, skew cost +28.9 ps; clock skew
       2.7 ps  u_line_buffer      u_line_buffer.g_sram[12].captured[88]$_DFFE_PP_ -> u_line_buffer.g_sram[13].captured[86]$_DFFE_PP_  data 31.2 ps, launch 176.3 ps, capture 206.5 ps, skew cost +30.2 ps; clock skew
       2.8 ps  u_kp_queue         u_fast_lane1.queue[0][37]$_DFFE_PP_ -> u_kp_queue.head[3][55]$_DFFE_PP_  data 54.4 ps, launch 168.5 ps, capture 213.8 ps, skew cost +45.3 ps; clock skew
       3.0 ps  u_kp_queue         u_kp_queue.g_slot[0].g_octave[2].remaining[6]$_SDFFE_PP0P_ -> u_kp_queue.g_slot[0].g_octave[2].remaining[2]$_SDFFE_PP0P_  data 40.0 ps, launch 181.9 ps, capture 210.5 ps, skew cost +28.6 ps; clock skew

Release 1.0's layouts at this commit
------------------------------------

The build that this run judged holds A0's routed DEF and B0's final DEF with the hashes of release
1.0's build (of commit 0e990f0), rebuilt by ``make -j 2 signoff`` of commit 5d54a79
(``runs/make-signoff-5d54a79.rst``), and C0's final DEF of the late-gate layout:

.. code-block:: text

   2fbff870bf355eb551a5db5feedded5fc69f40b2cbb147daed5a61978afee62c  build/route/routed.def
   350c4e139e3857cec967db50e0ce15b07a2f94a38481261a36dda90c84d45ab1  build/b0/eco/final.def
   a195d62542829179c2be528b8e5f3ef5d402b3aec2094df70dba30b16207cbe2  build/c0/eco/final.def

A CI run of commit 0a0b385, which regroups CI's make jobs and changes no input of the layouts, in a
fresh clone with an empty HOME, alone on the machine, rebuilt the same three hashes and passed in
2,532 s.

Release run
-----------

``signoff run --release`` needs a run of its own, since the command refuses it together with
``--record``. ``signoff run signoff/sailor_fde_c0.toml --release -j 10 --out build/release/c0``
on the same build, after this run, took 1 h 16 min (its own process tree at most 28.8 GB) and
ended in SIGNOFF PASS, 30 passed, the record check among them against this run's figures:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sailor_fde_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Left out or estimated
---------------------

* As for A0 and B0: DRC on a sample of windows, LVS of traced metal with the SRAMs as their LEF
  pins, SRAM paths, power and IR drop as estimates.
* The run was made on a build whose A0 and B0 stages were kept from ``make signoff`` of commit
  5d54a79, not on a fresh clone.
