Sign-off of B0, commit 81ce740
==============================

``signoff run signoff/sailor_fde_b0.toml -j 4 --record`` on the layouts that
``make flow`` and ``make eco`` build from commit 81ce740 took 116 minutes
and ended in SIGNOFF PASS. A0's layout is that of signoff-a3b3e59, since no
input of it changed between the commits. The CI run of commit 829158f in a
fresh clone rebuilt the same A0 routed figures and the same ECO result.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  frozen       6 of 6 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 646 s
   PASS  electrical   13 of 13 items passed, 1075 s
   PASS  slack        36 of 36 items passed, 1080 s
   PASS  coverage     3 of 3 items passed, 2032 s
   PASS  clocks       16 of 16 items passed, 2810 s
   PASS  bench        15 of 15 items passed, 3044 s
   PASS  power        4 of 4 items passed, 3579 s
   PASS  ir           2 of 2 items passed, 4101 s
   PASS  rtl          7 of 7 items passed, 4247 s
   PASS  gatesim      22 of 22 items passed, 5930 s
   PASS  drc          3 of 3 items passed, 6590 s
   PASS  mutants      2 of 2 items passed, 6916 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sailor_fde_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO
-------

``make eco`` read A0's routed database, set the B0 margins in both modes
(10 ps of hold uncertainty and a 110 ps signal slew limit, through the
constraints' own variables), froze the macros, clock nets and their cells,
and both link stages, and looked for misses. A0's flow already repairs to
these margins, so it found none, and B0 is A0 with its own fill.

.. code-block:: text

   found   func  setup WNS    13.7 ps,     0 ends failing; hold WNS     5.8 ps,     0 ends failing
   found   shift setup WNS   433.2 ps,     0 ends failing; hold WNS     5.8 ps,     0 ends failing
   found   pins over the slew limit 0, over the capacitance limit 0
   changed cells added 0, removed 0, resized 0, moved 0; touched 0 of 137857 instances (0.00%)
   changed largest move 0.000 um; 0 nets rerouted; setup repair not needed
   router violations 0
   unrouted nets 0
   run time analysis 7 s, repair 5 s, placement 0 s, global_route 0 s, detailed_route 2 s, fill 1 s, timing 6 s

The whole stage took 32 s and the GDS merge 50 s, so routing is not the
long part of CI. The repair path itself (hold buffers placed within 2 um,
incremental global and detailed route of the touched nets, fill) was
exercised once on an earlier A0 with a 9 ps hold margin forced: 1,101
instances touched (0.79%), largest move 1.708 um, 2,202 nets rerouted, 0
router violations. That trial is not part of the release.

B0's own targets (``make check-eco``, B0's final DEF against A0's routed
DEF):

.. code-block:: text

   pass  eco_touched: 0 of 137857 instances (0.00%), limit 4%: 0 added, 0 removed, 0 resized, 0 moved, each cell once
   pass  eco_largest_move: 0.000 um, limit 2 um
   pass  eco_hold_area: 8018 hold cells, 513.7 um2, 2.63% of 19519.4 um2 of standard cells, limit under 7%
   pass  eco_macros: 0 of 28 macros added, removed, moved, turned or changed
   pass  eco_pins: 0 of 942 pins added, removed, moved or on another net
   pass  eco_power_grid: 148178 special wires and vias on 2 nets, 0 nets changed
   pass  eco_clock_tree: 3741 clock nets with 32795 pins, 3739 cells driving them; 0 nets and 0 cells changed
   pass  eco_link_flops: 584 link flops in A0 (584 expected), 0 changed
   ECO CHECK PASS

B0's final netlist is proved equal to the RTL by ``make equiv-b0`` (42 s)
and by the run's rtl check, and equal to A0's routed netlist by its equiv
check through ``files.synth``. The [frozen] check held logic, clock tree,
pins, pin order, outline and ports to A0's routed DEF.

.. table:: A0 and B0

   ===============================  ======================  ======================
   figure                           signoff-a3b3e59 (A0)    B0
   ===============================  ======================  ======================
   setup slack, func SS             +19.7 ps                +19.7 ps
   setup slack, shift SS            +435.7 ps               +435.7 ps
   hold uncertainty                 5 ps                    10 ps
   hold slack, FF                   +9.1 ps                 +4.1 ps
   worst signal slew, SS            103.9 ps of 150         103.9 ps of 110
   clock latency, clk_core SS       280.2 ps                280.2 ps
   clock skew                       41.2 ps                 41.2 ps
   clock slew                       32.8 ps                 32.8 ps
   static drop                      1.60% (11.2 mV)         1.60% (11.2 mV)
   power                            248.2 mW                248.2 mW
   mutants, whole and control       27 of 30, 17 of 20      27 of 30, 17 of 20
   checks passed                    28                      29 (frozen too)
   ===============================  ======================  ======================

Worst paths
-----------

Setup is A0's, path for path (``timing/func/SS/setup.rpt``): +19.7 ps from
``u_fast_lane1.g_one_unit.chosen_centre[0]`` to
``u_shared.magnitude[111]``, then 26.2, 27.7, 28.6 and 28.7 ps, as in the A0
record. Hold at FF is A0's less the 5 ps of added uncertainty
(``timing/func/FF/hold.rpt``):

.. table:: Five worst hold paths, func, FF

   =======  ================  ====================================================  ======  ==========
   slack    unit              start, end                                            data    skew cost
   =======  ================  ====================================================  ======  ==========
   4.1 ps   u_link_pipe       link_in_data[80] to data_stage1[80]                   36.4    16.3 ps
   4.7 ps   u_link_pipe       link_in_data[84] to data_stage1[84]                   36.7    16.1 ps
   4.9 ps   u_link_pipe       link_in_data[99] to data_stage1[99]                   37.0    16.1 ps
   5.3 ps   u_link_pipe       link_in_data[75] to data_stage1[75]                   37.3    16.1 ps
   5.5 ps   u_line_buffer     g_sram[12].captured[88] to g_sram[13].captured[86]    31.1    27.4 ps
   =======  ================  ====================================================  ======  ==========

The worst slew is hold48562/Y at 103.9 ps against B0's 110 ps. The five
worst signal slews and the gather grant loop (+66.5 ps) are A0's, since the
cells and wires are the same.

Left out or estimated
---------------------

* As for A0: DRC on a sample of windows, LVS of traced metal with the SRAMs
  as their LEF pins, SRAM paths, power and IR drop as estimates, and the
  rtl check resting the mean unit's partial products on random cycles.
* ``signoff run --release`` was not run on either revision.
* ``make signoff`` was not run in one piece from a clean clone. Its parts
  ran separately: A0's whole run on the build of commit a3b3e59, this run on
  the build of 81ce740, and CI in a fresh clone of 829158f rebuilt both
  layouts with the same figures.
