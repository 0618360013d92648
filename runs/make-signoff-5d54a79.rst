make signoff of commit 5d54a79
==============================

``make -j 2 signoff`` ran in one piece in a clean checkout of commit 5d54a79,
whose ``build/`` link pointed at the builds of earlier runs, from 05:44:48 to
10:46:46 (18,118 s, exit 0). Make found A0's clock tree, route and fill
stages and B0's ECO out of date and rebuilt them with release 1.0's DEF
hashes (``2fbff870...`` routed A0, ``350c4e13...`` B0), and kept C0's layout
of commit be83413 (``cdf8f618...``). Each whole run took 10 jobs and wrote
its figures to ``runs/signoff.csv``, which stayed unchanged.

.. table:: Parts of the run

   ===================================  ========  ===========================
   part                                 time      result
   ===================================  ========  ===========================
   stages out of date, own checks of    19 min    all pass; B0's and C0's own
   A0 (B0's and C0's beside A0's run)             checks pass
   whole sign-off of A0                 83 min    SIGNOFF PASS, 28 passed
   whole sign-off of B0                 101 min   SIGNOFF PASS, 29 passed
   whole sign-off of C0                 102 min   SIGNOFF PASS, 29 passed
   ===================================  ========  ===========================

Memory was sampled every 30 s. The make process tree held at most 32.1 GB
(07:32, during B0's run). The machine had at most 37.1 GB in use (09:45),
when a fresh-clone CI run of commit f781907 ran beside C0's whole run from
09:17 to 10:38, so C0's time includes that load.

Lines of the run's output::

   SIGNOFF PASS sailor_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sailor_fde_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sailor_fde_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.019651 hold_slack_ns=0.009112 cell_area_um2=19519 power_mw=248.24
   figures: setup_slack_ns=0.019651 hold_slack_ns=0.004112 cell_area_um2=19519 power_mw=248.24
   figures: setup_slack_ns=0.02241 hold_slack_ns=0.001368 cell_area_um2=19704 power_mw=248.49
   FLOORPLAN CHECK PASS (x5)
   SLACK CHECK PASS (x1)
   CELL CHECK PASS (x1)
   ECO CHECK PASS (x2)
   CLOCK CHECK PASS (x2)
   HANDOFF PASS (x3)
   FROZEN LEF PASS (x1)

The reset, activity, scan shift and equivalence checks print verdicts of
their own, which are not counted in these lines. C0's layout judged here is that of
commit be83413; the layout of commit f781907 (``runs/clock-c0-late-gate.rst``)
was not judged by this run.
