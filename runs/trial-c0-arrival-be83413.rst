Trial: C0's clock sinks chosen from B0's arrivals
=================================================

C0's own clock check finds the latest register at 301.5 ps at SS on the
layout of commit 8811bfa, which commit be83413 builds unchanged, over the
specification's 300 ps (``clock_insertion_clk_core_ss`` in ``signoff/pending``).
This record gives the cause as measured on that layout, and three trial
layouts of a changed arrival step, which was not adopted.

Cause
-----

Read with OpenSTA at SS from each layout's own extraction (the ECO's
``sailor_fde.spef``), rising arrival at each register's clock pin, mean of
early and late, as ``make check-eco-c0`` reads it; wires compared net by net
in B0's final DEF and C0's.

.. table:: C0 of commit be83413 against B0

   ==============================================  ===================
   figure                                          value
   ==============================================  ===================
   B0 clock nets with new wires                    163 of 3,741
   of those, with no pin changed                   139
   B0 registers later by over 5 / 10 / 15 ps       1,505 / 552 / 107
   largest delay added to a B0 register            25.7 ps
                                                   (``u_kp_queue.head_valid[1]``)
   latest register                                 301.5 ps, a new flop
                                                   under a new clock gate
   latest B0 register                              299.7 ps
                                                   (``u_pix_in.word_start``;
                                                   296.6 ps in B0)
   ==============================================  ===================

The clock path of ``u_kp_queue.head[1][46]`` shows where the time goes: in B0
it arrives at 300.4 ps as read with the late, derated delays, in C0 at
320.9 ps. The trunk net ``clknet_6_7_0_clk_core`` keeps its two sinks but
grows from 8.4 to 13.9 fF, ``clknet_7_10__f_clk_core`` takes one new load and
grows from 17.5 to 22.7 fF, and the leaf ``clknet_leaf_72_clk_core`` takes one
and grows from 17.6 to 22.4 fF.

The rewiring is the ECO's own. Before routing the patch, it removes the wires
of every net of each cell of B0 whose pins changed, the cell's clock net
included, though only one of its pins moved to another net, and of the nets
on which the first hookup hung a new sink; on the layout of commit be83413
that first hookup had put new gates on the trunk nets above, and the arrival
step moved them away after their wires were gone. In a trial C build probed
at each step, 109 of B0's clock nets had no wires after that removal, the
incremental global route removed none more, and the detailed route rewired
those 109 and changed 3 more. Routing B0's clock nets first in the detailed
route, holding them to their routed length, and limiting global routing to
the nets without wires gave the same figures, as that probe explains.

Trials
------

Each trial replaces the first hookup and the arrival step of
``flow/eco_c0.tcl``: the nets of B0's tree are timed on B0's own extraction
before the patch; each new sink takes, before the patch is routed, the net on
which it arrives nearest its unit's mean, counting 8 ps for each new load on
its net or above it; a net takes a load only if every register below it,
with those 8 ps added for each load above, stays within 292 ps; and a new
sink may not arrive before 252 ps. After the patch's extraction, a sink moves
only if it no longer fits. Trial C is the difference in
``runs/trial-c0-arrival-be83413.diff`` (written by ``diff -u`` against the
script of commit be83413); A and B differ from it only in the settings named.

.. table:: Trial layouts, C0's own clock check

   =====  ==========================================  =========  ======  ==========================
   trial  settings                                    insertion  skew    ECO's last report
   =====  ==========================================  =========  ======  ==========================
   A      a new gate's own delay taken as 45 ps,      299.7 ps   37.5    not read
          reach 60 um, then 80 um
   B      own delay 30 ps, reach 60 um, then 80 um    299.8 ps   43.9    clock slew 73.2 ps at a
                                                                         new gate's clock pin
   C      own delay 30 ps, reach 60 um, slew          303.4 ps   41.3    clock slew 70.65 ps at a
          allowed at the net less 0.25 ps an um                          new gate's clock pin
   =====  ==========================================  =========  ======  ==========================

Two more trials, at 4 threads in place of the flow's 8, removed the wires of
only the nets whose pins changed (``runs/trial-c0-wires-be83413.diff``,
written by ``diff -u`` against the script of commit be83413): D with the
arrival step of commit be83413, E with trial C's.

.. table:: Trial layouts with the narrower wire removal, C0's own clock check

   =====  ===============  =========  ======  =================================================
   trial  B0 clock nets    insertion  skew    ECO's last report and the latest registers
          rewired, no pin
          changed
   =====  ===============  =========  ======  =================================================
   D      46 (139 at       307.5 ps   45.9    setup +2.5 ps, hold +1.8 ps, no slew miss
          be83413)
   E      31               304.1 ps   41.9    setup +7.3 ps, hold -1.3 ps at one end, clock
                                              slew 71.7 ps at a new gate; the latest
                                              registers are the flops of two new gates of the
                                              keypoint queue that found no net with room
   =====  ===============  =========  ======  =================================================

With the narrower removal B0's registers are no longer the latest; what
remains is that some new gates of the keypoint queue find no ungated net
within 60 um early enough for their flops.

The results of A to C spread over 3.7 ps with small changes of choice, which is the
spread of the rewired clock nets, and two trials broke the 70 ps clock slew
limit at a new gate's clock pin (in trial C, a gate hung 55 um from its net). No trial was taken further than the
ECO stage and the clock check: no proof, scan flush or sign-off was run on
them. Neither step was adopted; the item stays open. The narrower wire
removal, with earlier nets or places for the keypoint queue's new gates, is
the next step.
