Sign-off of A0, commit aa7d374
==============================

``signoff run signoff/sailor_fde.toml -j 4 --record`` on the layout that
``make flow`` builds from commit aa7d374 took 110 minutes and ended in
SIGNOFF PASS. The CI run of the same commit in a fresh clone rebuilt the
same layout (identical routed figures). The picture ``signoff-aa7d374.png``
was drawn from the final DEF by ``flow/picture.tcl`` with
``PICTURE_RESOLUTION=0.4``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 63 s
   PASS  crossings    7 of 7 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 516 s
   PASS  electrical   13 of 13 items passed, 1590 s
   PASS  slack        36 of 36 items passed, 1598 s
   PASS  power        4 of 4 items passed, 2213 s
   PASS  bench        15 of 15 items passed, 3204 s
   PASS  clocks       16 of 16 items passed, 3283 s
   PASS  routing      5 of 5 items passed, 3650 s
   PASS  coverage     3 of 3 items passed, 3792 s
   PASS  ir           2 of 2 items passed, 3860 s
   PASS  gatesim      22 of 22 items passed, 5481 s
   PASS  rtl          7 of 7 items passed, 5783 s
   PASS  drc          3 of 3 items passed, 6422 s
   PASS  mutants      2 of 2 items passed, 6613 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sailor_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Before and after

   ==========================  ======================  ======================
   figure                      signoff-5aa6775         signoff-aa7d374
   ==========================  ======================  ======================
   setup slack, func SS        +29.9 ps                +36.2 ps
   hold slack, FF              +9.0 ps                 +6.5 ps
   setup slack, shift SS       +426.8 ps               +419.0 ps
   signal slew over 150 ps     353 pins                0
   static drop                 7.92%                   1.80% (12.6 mV)
   power                       247.3 mW                247.4 mW
   clock latency, clk_core SS  265.8 ps                275.2 ps
   clock skew                  47.7 ps                 42.9 ps
   clock slew                  34.9 ps                 35.4 ps
   placed cells                127,911                 125,043
   mutants                     27 of 30, 17 of 20      26 of 30, 17 of 20
   ==========================  ======================  ======================

What changed between the runs is in ``runs/signoff-5aa6775.rst``: the
unread input and the crossings listed, ``scan_en`` repaired free of case
analysis, and the denser upper grid. The grid's M9 straps are now 29 pin
shapes for each rail.

What the run left out or only estimated, from its notes:

* DRC ran the deck on 141 of the die's 704 windows, and 106,918 markers of
  15 rules that stock blocks break too were not judged.
* LVS traced the GDS's metal and vias to the cells' pins, with the SRAMs as
  their LEF pins, because the kit has no LVS deck.
* The rtl check rests 138 of 80,200 compare points (the mean unit's
  partial products) on 20,000 random cycles.
* Paths through the SRAMs are estimates, since their timing views are
  typical only, and the SRAMs' power is what their Liberty and the 2 mW a
  macro give.
* Four mutants of the whole draw survived (18, 19, 27 and 28) and three of
  the control draw (97, 104 and 109). Survivor 19, a constant bit in the
  pattern table's lane selection, is new in this draw. They were read, not
  proved, and have no better test yet.
