First whole sign-off run, commit 5aa6775
========================================

``signoff run signoff/sailor_fde.toml -j 4`` on the routed A0 of commit
5aa6775, built from that commit by ``make flow``, took 96 minutes and ended
in SIGNOFF FAIL. Every check ran, in both modes and at SS, TT and FF.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 61 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  crossings    2 of 3 items passed, 247 s
           fail unlisted/func: 115 crossings with no [[crossing]] entry: u_ahb_regs.acknowledge (clk_core) to
           u_ahb_regs.u_acknowledge_sync.stage1 (clk_fab), ...
   FAIL  electrical   9 of 13 items passed, 1471 s
           fail slew/func/SS: 353 pins over; worst load_slew55680/A 0.2609 ns (at most 0.15),
           u_line_buffer.write_data[2][9]$_DFFE_PP_/SE 0.2598 ns (at most 0.15)
   PASS  slack        36 of 36 items passed, 1477 s
   FAIL  ir           0 of 2 items passed, 3141 s
           fail drop/VDD: 7.8624 % (at most 3), 55 mV at g_lane[0].u_lane.g_bank[1].u_bank.u_macro (252.032, 122.784)
           fail drop/VSS: 7.9186 % (at most 3), 55.4 mV at g_lane[0].u_lane.g_bank[1].u_bank.u_macro (252.032, 122.4)
   PASS  gatesim      22 of 22 items passed, 4765 s
   PASS  drc          3 of 3 items passed, 5465 s
   PASS  mutants      2 of 2 items passed, 5758 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sailor_fde (not signed off): 24 passed; failed: structure, crossings, ir, electrical, record

The other checks passed: lock, size, design, placement, grid, LVS (traced
metal, with the SRAMs as their LEF pins), equiv, parasitics, corners,
coverage, bench, macros, power, exceptions, constrained, clocks, sdc,
routing, rtl and goals.

.. table:: Figures of the run

   ==========================  =====================  ==========================
   figure                      value                  limit
   ==========================  =====================  ==========================
   setup slack, func SS        +29.9 ps               >= 0
   hold slack, func FF         +9.0 ps                >= 0
   setup slack, shift SS       +426.8 ps              >= 0
   clock latency, clk_core SS  265.8 ps
   clock skew                  47.7 ps
   port skew                   17.5 ps
   clock slew                  34.9 ps                70 ps
   power                       247.3 mW, 200.5 in     -
                               the SRAMs
   static drop                 7.92%                  3%
   lines, branches             99.95%, 99.58%         90%
   mutants                     27 of 30, 17 of 20     26, 14
   placed cells                127,911
   utilization                 71.1%
   ==========================  =====================  ==========================

Causes and fixes
----------------

The unread input is ``ahb_htrans[0]``. A slave of single-word registers
serves SEQ as NONSEQ, so only HTRANS[1] starts a transfer. It is now listed
under ``[[allow]]`` with that reason.

The crossings of the control port had no entries. The request and
acknowledge and the two reset-tree flags pass two-flop synchronizers, and
the address, data and response bundles are held under the handshake and
taken on the synchronized level. They are now listed as synchronizer and
qualified crossings.

The slew misses are on the ``scan_en`` tree, which feeds every SE pin. Case
analysis holds ``scan_en`` at 0 in func mode (and at 1 in shift mode), and
the flow's timer then propagates no slew on that net, so its repairs never
saw the tree, while sign-off judges every net. The flow now repairs design
rules with ``scan_en`` free at placement, after the clock tree and on global
routes, and reports the final slew the same way. A rebuilt layout had one
pin at 114.6 ps against the flow's 110 ps target and none over 150 ps.

The drop comes from the upper grid. The block draws 247 mW over 66,835 um2,
200 mW of it in the SRAMs, and the supply enters on the M9 straps. The
straps were 1.6 um on M8 and M9 at a 32.4 um pitch and 0.544 um on M7 at
21.6 um, and the register-file banks of the lane took their 7 mW each
through one or two of the core's 0.12 um M5 straps. Rebuilding the grid of
this layout in OpenROAD and solving it with the same powers gave 6.2% for
the old grid, 3.9% with M8 and M9 at 16.2 um, 2.7% with M7 at 10.8 um as
well, and 1.96% with M8 and M9 at 10.8 um, M7 at 10.8 um and M5 straps of
0.216 um at 2.7 um over the macros. That grid is now the flow's. The
solver's figures are a rough guide, because it read 6.2% where sign-off
read 7.9% on the same grid.

The record check fails until a run with ``--record`` has written
``runs/signoff.csv``.
