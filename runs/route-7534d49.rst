Routed A0 at commit 7534d49
===========================

The CI run of commit 7534d49 from a clean checkout took the block through
clock trees, scan stitching, repair and detailed routing, with the committed
constraints, and proved the routed netlist equal to the RTL. The figures are
the flow's own, from its extraction; no sign-off timing has been run.

.. code-block:: text

   detail_route: setup at ss and hold at ff, ps
   group         setup wns    setup tns  failing   hold wns     hold tns  failing
   clk_core           24.6          0.0        0        3.4          0.0        0
   clk_fab           281.2          0.0        0        4.6          0.0        0
   path delay       -226.6       -245.1        2        0.0          0.0        0

   standard cells 128600, 19821.8 um2; hold cells 3.53% of that area; SLVT 18.0% of the cells

The router's check found no violation. Hold is met against the 10 ps of
uncertainty that the flow repairs to, and the hold cells are 3.53% of the
cell area, against the B0 limit of 7%.

The two failing endpoints are the reset inputs. Their bound, set_max_delay
694.4 ps with -ignore_clock_latency, counts the input delay from the clock
tree's mean arrival while the synchronizer's clock is taken as ideal, so the
insertion delay of about 250 ps is charged to the path once the tree exists.
Without -ignore_clock_latency a trial layout gave rst_core_n +219 ps but
rst_fab_n still -22 to -34 ps, because its 625 ps input delay (half the
fabric period) leaves 69 ps of the 694.4 ps bound for the pin buffer, the
synchronizer's setup and the uncertainty. This is open in signoff/pending.

Placement in this run had clk_core +6.6 ps with ideal clocks. Shift mode was
not timed by the flow. The picture ``route-7534d49.png`` was drawn from the
routed DEF by ``flow/picture.tcl`` with ``PICTURE_RESOLUTION=0.4``.
