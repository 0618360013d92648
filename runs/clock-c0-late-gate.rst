C0's late clock gate
====================

C0's own clock check found the latest register at 301.5 ps at SS on the
layout of commit be83413, over the specification's 300 ps. Only two
registers were late, both flops of the new clock gate
``u_kp_queue.clockgate$_18_c0`` (ICGx3, SLVT). This record gives the cause,
the probes on that layout and the ECO step that now moves such a gate.

Cause
-----

The arrival step had hung the gate on ``clknet_leaf_37_clk_core``, whose
driver stands 51 um west of it, so that its flops would arrive near 8 ps
after the keypoint queue's mean. After the repair and its routing, the gate's
clock pin arrives at 260.9 ps and its six flops at 297.0 to 301.5 ps. The two
far flops stand 23 um east of the gate and arrive 4.5 ps after the near
four.

.. table:: Probes on the layout of be83413, each routing only the changed nets

   =====================================  =====================  ==================
   change to the gate                     its latest flop        latest register
   =====================================  =====================  ==================
   none, its nets routed again            302.1 ps               302.1 ps
   ICGx4, in place                        300.1 ps               300.1 ps
   ICGx5, in place                        300.1 ps               300.1 ps
   on ``clknet_leaf_68_clk_core``         293.0 ps               299.7 ps
   on ``clknet_leaf_69_clk_core``         294.6 ps               299.7 ps
   =====================================  =====================  ==================

Read as ``make check-eco-c0`` reads them (OpenSTA at SS on the probe's own
extraction, rising arrival, mean of early and late). A larger gate gains
under 2 ps, as the far flops' wire stays. Both nets within 7 um that arrive
about 252 ps at their sinks bring the flops under 300 ps. The latest register
is then ``u_pix_in.word_start`` at 299.7 ps (296.6 ps in B0), a register of
B0 that the ECO's rerouting of B0's clock nets made later
(``runs/trial-c0-arrival-be83413.rst``). With the gate on
``clknet_leaf_68_clk_core``, the ECO's setup WNS fell from +11.6 to +8.1 ps
and hold stayed at +2.2 ps.

Fix
---

The slew rounds after the repair now also take each new clock gate whose
latest flop arrives after 298 ps on that round's extraction, and move it to
the ungated net within 10 um on which that flop would arrive nearest
290 ps, between 260 and 296 ps, with the gate's own delay and net as
extracted and 1 ps for the new branch. The net's sinks must see at most
60 ps of slew, and every register below the net must stay within 298 ps
with that 1 ps added. Only the nets of the moved gate are routed again.

Result
------

Built from the changed script with B0's database and C0's patch of commit
be83413 (``make eco-c0``, 8 threads). Up to the slew rounds the run is that
of be83413. In the first round the gate moved to
``clknet_leaf_69_clk_core`` (293.1 ps predicted), and 17 wires of 24 nets
were routed again with the round's one slew fix.

.. table:: C0's ECO, before and after the change

   ==============================  ======================  ======================
   figure                          be83413                 with the late-gate step
   ==============================  ======================  ======================
   final DEF (sha256)              cdf8f618...             a195d625...
   clk_core insertion, SS          301.5 ps                299.7 ps
   clk_core skew, SS               41.0 ps                 38.9 ps
   latest register                 new flop, gate 18       ``u_pix_in.word_start``
   setup WNS, func (ECO's view)    +11.6 ps                +11.6 ps
   hold WNS, func (ECO's view)     +2.2 ps                 +2.1 ps
   touched instances               4,245 (3.08%)           4,245 (3.08%)
   largest move of a B0 cell       1.004 um                1.004 um
   router violations, unrouted     0, 0                    0, 0
   ==============================  ======================  ======================

The project's checks of C0 pass on this layout (``make check-eco-c0``,
``scan-shift-c0`` and ``equiv-c0`` with their failing twins, and the slack
check of the routed figures in both modes). The sign-off command has not yet
judged it: the whole runs of C0 (``signoff-c0-be83413``) and its
``--release`` run are of the layout of be83413. The margin under 300 ps is
0.3 ps, and it is set by a register of B0. The whole run of ``runs/signoff-c0-0383faa.rst``
later judged this layout: SIGNOFF PASS.
