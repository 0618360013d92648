Sign-off of A0 on the 3:2 outline, commit a3b3e59
==================================================

``signoff run signoff/sailor_fde.toml -j 4 --record`` on the layout that
``make flow`` builds from commit a3b3e59 took 105 minutes and ended in
SIGNOFF PASS. Later commits change no input of A0's layout. The picture
``layout-a3b3e59.png`` is drawn from the final DEF by
``flow/layout_picture.py``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  grid         7 of 7 items passed, 705 s
   PASS  electrical   13 of 13 items passed, 1582 s
   PASS  slack        36 of 36 items passed, 1593 s
   PASS  coverage     3 of 3 items passed, 2515 s
   PASS  bench        15 of 15 items passed, 3109 s
   PASS  clocks       16 of 16 items passed, 3154 s
   PASS  power        4 of 4 items passed, 3202 s
   PASS  ir           2 of 2 items passed, 3605 s
   PASS  rtl          7 of 7 items passed, 4147 s
   PASS  gatesim      22 of 22 items passed, 5131 s
   PASS  drc          3 of 3 items passed, 5896 s
   PASS  mutants      2 of 2 items passed, 6194 s
   SIGNOFF PASS sailor_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Before and after

   ===============================  ======================  ======================
   figure                           signoff-aa7d374         signoff-a3b3e59
   ===============================  ======================  ======================
   die                              315.74 x 211.68 um      316.71 x 211.14 um
   die ratio                        1.492                   1.500
   setup slack, func SS             +36.2 ps                +19.7 ps
   setup slack, shift SS            +419.0 ps               +435.7 ps
   hold slack, FF                   +6.5 ps                 +9.1 ps
   worst signal slew, SS            under 150 ps            103.9 ps
   clock latency, clk_core SS       275.2 ps                280.2 ps
   clock skew                       42.9 ps                 41.2 ps
   clock slew                       35.4 ps                 32.8 ps
   static drop                      1.80% (12.6 mV)         1.60% (11.2 mV)
   power                            247.4 mW                248.2 mW
   routed cells                     125,043                 127,041
   hold cells (own check)           6,849, 2.84%            8,018, 2.63%
   clk_core insertion, SS (own)     297.1 ps                296.6 ps
   mutants, whole and control       26 of 30, 17 of 20      27 of 30, 17 of 20
   ===============================  ======================  ======================

Outline
-------

The die is exactly 3:2: 766 rows give a core of 312.39 x 206.82 um at
62.05% starting utilization and a die of 316.71 x 211.14 um. The floorplan
check now fails a die off 3:2 by more than one site, and was shown failing
on the old die (width 1.780 um short of 3:2). The east region first started
at two thirds of the new core width, and the lane banks' facing pin rows
then kept 357 to 441 M4 spacing faults that the router could not clear. It
now starts at the offset from the 10.8 um strap grid at which the old
layout routed clean, and routes with 0 faults.

Clock tree
----------

On the new placement the default tree reached the deepest clk_core
registers at 305.4 ps at SS, over the specification's 300 ps, with 47.8 ps
of skew. Its deepest branches pass a unit clock gate, four buffer levels, a
bank clock gate and a leaf buffer, and many of its buffers were BUFx2. The
tree is now built of BUFx4 to BUFx16f in SLVT with a 40 ps skew aim, and the
clock gates enter it in SLVT. That gave 294.7 ps and 33.5 ps of skew; with
the delay cells for hold (below) the repair after the tree left 296.6 ps and
35.5 ps (own clock check, midpoint of early and late arrival).

Repair cells
------------

``scripts/repair_breakdown.py`` counts the cells of the routed layout by the
step that added them and the design-repair buffers by the net they buffer.
"Before" is the layout of commit 1384fbc (new tree, old hold cells),
"after" that of a3b3e59.

.. table:: Cells added by step

   ===========================  ========  ========
   step                         before    after
   ===========================  ========  ========
   placer's timing repair       23,327    23,296
   design repair                2,187     2,196
   tie cells                    897       897
   port buffers                 868       868
   scan outputs                 64        64
   setup repair                 6,350     6,206
   hold repair                  10,053    8,018
   clock tree                   925       925
   macro clock delay            15        15
   synthesized cells removed    -2,172    -2,114
   net added                    42,514    40,371
   ===========================  ========  ========

.. table:: Design-repair buffers by net kind

   ===========================  ========  ========
   net kind                     before    after
   ===========================  ========  ========
   reset tree                   140       133
   scan_en                      1,832     1,813
   clock-gate enables           390       385
   field means                  910       921
   line-buffer read data        2,877     2,869
   link                         956       956
   other ports                  36        36
   others                       18,373    18,379
   ===========================  ========  ========

Most of the excess is the placer's own timing-driven repair, which buffers
and sizes twice and keeps the result (+16.3% area). With it turned off,
setup repair after the tree added 15,601 cells and the routed block missed
by 7.8 ps. No bound is tighter than the 110 ps slew target: no fanout,
capacitance or wire-length limit is set. Port buffers serve hold: without
them 940 more hold cells came. What did not serve was the hold repair's
stacks of up to six BUFx2, since the barred weak cells include the kit's
delay cells. Hold repair now uses HB1xp67 to HB4xp67 alone, and a routed
round with ``scan_en`` free repairs that tree's slew, which func mode had
left at up to 115 ps. Hold cells fell from 10,053 to 8,018 and routed cells
from 129,184 to 127,041. Setup fell from +26.9 to +13.7 ps in the flow's
own report and clk_core insertion rose from 294.7 to 296.6 ps, both inside
their limits. Trials that were rejected (one run each): fewer ties for the
SRAM pins (insertion 309.9 ps), a leaner ``scan_en`` tree (setup +11.5 and
+17.0 ps), no inverters in global placement (more hold cells).

Worst paths
-----------

Setup of func mode at SS, from ``timing/func/SS/setup.rpt``, tabulated by
``scripts/path_summary.py``. Every path is about 600 ps of cells with their
wires; the placement's wire estimate put wires at 31 to 40 ps of such
paths. The launch clock is 44 to 49 ps later than the capture clock, of
which about 23 ps comes back as reconvergence credit.

.. table:: Five worst setup paths, func, SS

   =======  ================  ====================================================  ======  ==========
   slack    unit              start, end                                            data    skew cost
   =======  ================  ====================================================  ======  ==========
   19.7 ps  u_fast_lane1      g_one_unit.chosen_centre[0] to                        614.6   47.7 ps
                              g_one_unit.u_shared.magnitude[111]
   26.2 ps  u_fast_lane1      u_shared.magnitude[11] to u_shared.run3[2]            604.0   49.1 ps
   27.7 ps  u_fast_lane1      u_shared.magnitude[11] to u_shared.run3[3]            602.8   49.2 ps
   28.6 ps  g_lane[0]         u_mean.g_multiplier[0].product_part2[4] to            611.8   43.7 ps
                              pair_high[24]
   28.7 ps  u_fast_lane1      u_shared.magnitude[11] to u_shared.run3[1]            601.8   49.3 ps
   =======  ================  ====================================================  ======  ==========

They are limited by the logic depth of the shared detector's magnitude and
run compare and of the mean unit's multiplier, and by the launch registers
sitting on the deepest gated branches. The next things to try are useful
skew for these launch registers (``-useful_skew`` of the tree builder) and
SLVT for the OA332 and AO32 cells that the repair left in LVT on them.

Hold at FF, from ``timing/func/FF/hold.rpt``. Every one is limited by clock
skew: the data path is 28 to 37 ps and the capture clock is later than the
launch by 16 to 27 ps.

.. table:: Five worst hold paths, func, FF

   =======  ================  ====================================================  ======  ==========
   slack    unit              start, end                                            data    skew cost
   =======  ================  ====================================================  ======  ==========
   9.1 ps   u_link_pipe       link_in_data[80] to data_stage1[80]                   36.4    16.3 ps
   9.7 ps   u_link_pipe       link_in_data[84] to data_stage1[84]                   36.7    16.1 ps
   9.9 ps   u_link_pipe       link_in_data[99] to data_stage1[99]                   37.0    16.1 ps
   10.3 ps  u_link_pipe       link_in_data[75] to data_stage1[75]                   37.3    16.1 ps
   10.5 ps  u_line_buffer     g_sram[12].captured[88] to g_sram[13].captured[86]    31.1    27.4 ps
   =======  ================  ====================================================  ======  ==========

The link inputs are timed against the mean arrival of clk_fab at its
registers, and the north stage-1 flops are clocked 16 ps after that mean.
The line buffer's capture registers are shift neighbours on different
branches. The flow repairs these against 10 ps of uncertainty, so B0 keeps
them at about 4 ps.

The sign-off reports only the worst slew (hold48562/Y, 103.9 ps at SS
against 150 ps). The five worst signal slews of func mode at SS, read by
``scripts/report_slews.tcl`` on the same final DEF and SPEF against the
flow's 110 ps target, are all on the ``scan_en`` tree and its SE pins, which
the routed round repairs with the enable free:

.. table:: Five worst signal slews, SS (own report)

   ======================================  ==========  ========
   pin                                     net         slew
   ======================================  ==========  ========
   u_pix_in.clockgate$_52/SE               net52782    101.8 ps
   load_slew53380/A                        net32483    100.0 ps
   load_slew53253/A                        net1665     98.2 ps
   u_octave_builder.data[2][65]/SE         net1665     98.2 ps
   u_octave_builder.data[2][71]/SE         net1665     97.8 ps
   ======================================  ==========  ========

A leaner ``scan_en`` tree, with larger leaf clusters in the line-buffer
channels, would be tried next.

The gather grant loop of the requirements' section 5 has +66.5 ps of setup
slack at SS (``scripts/report_loop.tcl`` on the final DEF and SPEF), against
the 25 ps that the plan asks. Its worst path runs from
``g_slot[2].current_request[2]`` through the bank arbiters to
``g_slot[12].current_request[0]``: 85.4 ps of clock to output and 474 ps of
logic.

Placement with ideal clocks
---------------------------

The placed stage misses clk_core by 32.3 ps over 33 endpoints, because the
flow repairs setup only after the clock tree. On these endpoints that
repair shortens the data paths by about 104 ps; the built tree costs them
about 30 ps (no useful skew), and the placement's wire estimate is within
1 ps of extraction on average. A trial with a setup repair at placement met
the placed stage (+20.5 ps) but left the routed block at +13.1 ps in place
of +29.3 ps, so the row ``placed_setup_clk_core`` stays open with this
diagnosis.

Left out or estimated
---------------------

* DRC ran the deck on 141 of the die's 704 windows, and 108,784 markers of
  14 rules that stock blocks break too were not judged.
* LVS traced the GDS's metal and vias to the cells' pins, with the SRAMs as
  their LEF pins, because the kit has no LVS deck.
* The rtl check rests 50 of 80,067 compare points (the mean unit's partial
  products) on 20,000 random cycles.
* Paths through the SRAMs, power and IR drop are estimates, since the
  SRAMs' views are typical only and their power is what Liberty and the 2 mW
  a macro give.
* The run used the sign-off bench of commit a3b3e59. Survivors: 18, 27 and
  28 of the whole draw (19 is now proved equivalent by the sign-off itself)
  and 97, 104 and 109 of the control draw. The project's own tests for them
  are in the design review.
