Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row is a fault that was shown with a failing case, the
change that the specification carries for it, and the bench run or flow run
that covers it. Bench runs are named by their ``+test`` value. Rows DR15 to
DR20 come from a second reading of the plan, and DR21 from the first layout.
Rows CR1 to CR4 come from a reading of the C0 change, the per-octave keypoint
limits, against the released interface and specification, and CR5 gives
where C0's design departs from that change's structure.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Keypoint (47, 100) is queued only after suppression has seen column
       48, but a writer released by the detector's current centre already
       overwrites row 84 word 1, so the patch's top row is corrupted.
     - high
     - The detector protects the point of its oldest centre that suppression
       has not decided.
     - ``stalls`` (full input rate with the rings filling), every record
       checked against the model
   * - DR2
     - After the row counter wraps, the writer's row reads as 2^N - 1 against
       the detector's 0, the release test fails for good and ``pix_tready``
       stays 0.
     - high
     - Rows are compared by their difference modulo 256, read as signed.
     - ``workload`` and ``random``, whose frames wrap the eight-bit counter
       in every octave
   * - DR3
     - A lane's unit clock gate is closed by its idle enable from the first
       reset edge, so its control flops see no edge during the synchronous
       reset and wake unknown.
     - high
     - Every clock gate of a reset register has the reset in its enable.
     - four-state simulation after reset, ``both_resets`` from a random start
       state
   * - DR4
     - The line-buffer pin channels are about 6.5 um wide, rows under 14 um
       beside a macro get no taps, so cells there break the 30 um tap rule.
     - high
     - The floorplan places a tap in every channel row with a 1 um pin-side
       halo. Channels hold only hold cells and buffers, and the SRAM port
       registers sit between the rows.
     - ``signoff run --early`` on the placed database, floorplan check script
   * - DR5
     - A fabric reset during a waiting core-register read ends the data phase
       with OKAY and reset data, and an access in the first cycle after
       ``rst_fab_n`` rises is lost with OKAY.
     - high
     - The slave answers ERROR while its synchronized reset is asserted and
       for 5 fabric cycles after the pin rises.
     - ``fab_reset``, ``min_reset``
   * - DR6
     - The fabric reset clears both link stages, so flits and credits of the
       display engine are lost.
     - high
     - The link stages have no reset.
     - ``fab_reset`` (every flit and credit checked two cycles later)
   * - DR7
     - The fabric learns of the core release from the pin, raises a request
       before the core tree has released, the core ignores it and the bus
       stalls.
     - high
     - The fabric sees a flag set from the last stage of the core reset tree.
     - ``min_reset`` (an access waiting across a core reset at several
       phases)
   * - DR8
     - A0 closed at 5 ps hold uncertainty and 150 ps slew leaves thousands of
       endpoints near zero hold slack, so B0 must touch more than 4% of
       instances with the clock tree frozen.
     - high
     - The A0 flow repairs slew to 110 ps and hold against 10 ps, and sets the
       early macro clocks for 10 ps.
     - runs/ records of A0 hold-cell area and of the B0 touched instances
   * - DR9
     - Clearing CTRL.EN while the tables are reloaded mixes old and new
       offsets, because a table write and a lane read meet on one SRAM.
     - medium
     - Table accesses are accepted only while CTRL.EN is 0 and STATUS.IDLE is
       1, else ERROR.
     - ``control``
   * - DR10
     - A core reset while the third beat of a record waits drops
       ``desc_tvalid`` mid-packet.
     - medium
     - The record in flight completes before the output takes the reset.
     - ``core_reset``
   * - DR11
     - Taken over the whole workload, the figure counts the input cycles
       before a frame's first keypoint.
     - medium
     - Superseded by DR19.
     - ``workload``
   * - DR12
     - A field at offset (+11, 0) with an 11-pixel box reaches column 32 and
       reads a wrong corner.
     - medium
     - Every box lies inside the patch at every bin, and the model rejects a
       pattern that breaks this.
     - ``patterns`` (the model rejects the bad pattern image)
   * - DR13
     - Three lanes loading octave-3 patches from one SRAM gain nothing over
       one lane.
     - medium
     - A second octave-2 or octave-3 load starts only when the first is done.
     - ``wide`` (octave-3 keypoints, lane use printed)
   * - DR14
     - A 1x1 box needs a reciprocal of exactly 1.0, which Q0.16 can't hold.
     - medium
     - The reciprocal is Q1.16 in 17 bits, and the default is rounded up, so
       a saturated box of any size gives 255.
     - ``patterns``, model self-test
   * - DR15
     - With WIDTH = 1024, nothing is queued for the first 31 rows, so IDLE
       reads 1 in a live frame and the tables can be rewritten under it.
     - high
     - IDLE also needs no frame open in the input, builder or detectors and
       the last end-of-frame record accepted.
     - ``control`` (table write in a live frame before its first keypoint)
   * - DR16
     - A core reset clears the FIFO while a record is part sent, so
       ``desc_tlast`` never comes and framing is lost.
     - high
     - The whole record sits in an output buffer before its first beat, and
       the buffer, its counter and gates take the reset only after
       ``desc_tlast``.
     - ``core_reset``
   * - DR17
     - A fabric reset in the cycle a request rises lets the open bundle gate
       load the next address while the core is about to use the bundle.
     - high
     - The bundle loads only with no request under way, its gate has no reset
       term, and it is held through a fabric reset until the acknowledge
       falls.
     - ``fab_reset``
   * - DR18
     - From an unknown power-up state the deferred output reset depends on the
       beat counter and may never act, so ``desc_tvalid`` stays unknown.
     - high
     - The output is cleared unconditionally while both resets are asserted,
       and unused counter values end the record.
     - ``both_resets``, four-state simulation
   * - DR19
     - Counting only cycles in which a keypoint waits lets a lane with a
       120-cycle interval report 80.
     - medium
     - The figure counts every cycle between a lane's starts within a frame
       and leaves out only the gap between frames, and the workload keeps a
       keypoint waiting.
     - ``workload``
   * - DR20
     - A frame that loses lines never completes, so no end-of-frame record
       comes and the host waits forever.
     - medium
     - Short lines and frames are padded inside the block, surplus and stray
       beats discarded, each case flagged.
     - ``malformed``
   * - DR21
     - At LANES = 1 the core domain has 24,589 flops, so the planned 30 core
       chains would hold 820 flops each, over the limit of 800.
     - medium
     - Chains 0 to 30 are on ``clk_core`` (25 of 793 flops and 6 of 794) and chain 31 holds
       the 688 fabric flops.
     - floorplan check, chain item, on the stitched database
   * - CR1
     - In B0 the core domain's 24,589 flops fill chains 0 to 30 to 793 or
       794 of 800, which leaves 211 places and 6 or 7 in any one chain. A C0
       of 260 new flops stitched into the chain nearest the queue makes that
       chain 801 at its 8th flop, and even a full restitch has 24,849 flops
       for 24,800 places, with the scan ports frozen.
     - high
     - Limits are 12 bits, and each frame slot counts down from its copied
       limit with no separate counter, so C0 adds 156 flops, spread over the
       core chains that have room.
     - ``make check-eco-c0`` on C0's final layout (every chain at most 800,
       none mixing clocks), ``make scan-shift-c0`` through every chain of C0
   * - CR2
     - The pixel input latches WIDTH, HEIGHT and THRESH at the accepted
       start-of-frame beat and holds them while up to three starts wait. A
       LIMIT write between that beat and the frame's opening gives the frame
       THRESH T with LIMIT L', while a rule of "latched like THRESH" promises
       L. Latching LIMIT with the beat would need a copy of both registers
       for every waiting start.
     - medium
     - LIMIT is copied when the frame opens, in the cycle in which FRAMES
       counts it. The interface states this point, and the model and the
       bench use it.
     - ``limits`` (a LIMIT write while a start of frame waits, against the
       model)
   * - CR3
     - A count keyed on the entry's 16-bit frame tag stands at LIMIT3 after
       frame n. After 65,535 frames with no octave-3 keypoint (a dark scene,
       or frames under 256 lines), frame n + 65,536 has the same tag and all
       its octave-3 keypoints are dropped. With a one-bit tag one such frame
       in between is enough.
     - medium
     - Each frame slot's counts are loaded when its frame opens, so no count
       survives into another frame.
     - ``limits`` (an octave with no keypoints for several frames, then a
       limited frame)
   * - CR4
     - ``det_ready`` now rises for a dropped keypoint. Copying the fan-in
       cones of every register whose next state reads it replaces each
       detector's output queue (2 x 236 registers) and about 336 queue
       registers, about 3.3% of instances with repair cells, against the 4%
       limit. A count of added cells alone misses these and every removed
       cell.
     - medium
     - The queue's grant nets to the detectors are kept through synthesis, so
       the change stops there and the detectors' registers are not changed.
       The touched count takes every cell added, removed, resized, moved or
       reconnected.
     - ``make check-eco-c0``, touched instances with their count by kind,
       against 4%
   * - CR5
     - In the plan's form a keypoint is dropped when its slot's 12-bit count
       for its octave is 0 and the slot's enable is set. The grant to the
       detectors (``det_ready``) then waits for the count that the
       keypoint's frame bit and octave select to be compared with 0, and the
       detectors' output queues read that grant in the same 1.44 GHz cycle.
     - low
     - The enable bit is replaced by an exhausted flag, so each slot and
       octave still has 13 flops and C0 156. The frame's opening loads the
       count and clears the flag, a kept keypoint counts down only while the
       count is not 0, and the step from 1 to 0 sets the flag. A keypoint is
       dropped when its flag is set, so the grant reads one flop through the
       slot and octave select. A limit of 0 counts nothing and drops
       nothing. The flag is set exactly when the plan's count is 0 with its
       enable set, so every drop is the plan's.
     - ``limits`` (limits of 0, 1, the octave's keypoint count and one
       below), ``make equiv-c0`` (C0's final netlist against the patched
       RTL)

Safeguards without a case
-------------------------

Two safeguards of the control-port crossing have no failing case at the
specified reset lengths. Each was removed from a copy of the RTL, and the
reset crossing simulation passes on both copies, so
``make reset-crossing-fault`` reports them as not caught. The specification
derives each bound in its section on resets at the crossing.

.. list-table::
   :header-rows: 1
   :widths: 26 6 44 24

   * - safeguard
     - row
     - bound that leaves it no case
     - broken copy
   * - The core ignores a request that is still high when it leaves reset.
     - DR7
     - Reset length. The core sees the request low at most 7 core cycles
       after its internal reset begins, and the minimum core reset lasts 16.
     - ``tests/faults/ahb_regs_armed_reset.patch``
   * - The access bundle is held through a fabric reset, because its clock
       gate has no reset term.
     - DR17
     - Handshake phase. The core captures the bundle within 3 core cycles
       (2.08 ns) of the request, and the bus keeps the transfer's address and
       data until the fourth fabric edge after it (5 ns), whatever the reset
       length.
     - ``tests/faults/ahb_regs_bundle_gate_reset.patch``

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more
in control logic, and the draw depends only on the RTL. In the sign-off run
signoff-aa7d374 seven of them survived, mutants 18, 19, 27 and 28 of the
whole draw and 97, 104 and 109 of the control draw. Three change when a
clock gate or an SRAM is active. The sign-off's testbench cannot see them,
because the sign-off's design check forbids its testbench to reach inside
the design, so they still survive in the sign-off's own draw. The project's
activity test checks that activity against the specification and catches
each of them. Three change no port, register value or enable at LANES = 1
and are proved equal to the design. The last changes one register for a
few cycles after a core reset and is listed as a survivor.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 18
     - The reset term of the lane's unit clock-gate enable is inverted, so
       the gate is open whenever the core is out of reset and, in reset, only
       while the lane holds work.
     - Survives the sign-off's testbench. Caught in every run of the
       activity test by the reset check below, because the gate is closed
       in the power-up reset. The gate is also open when the block is idle,
       which the idle check would catch.
   * - 19
     - The pattern table's lane address, when no lane requests, is 0x80 in
       place of 0.
     - Equivalent. The address register of the tables loads the lane
       address only when a lane is granted, and then it is the lane's own.
   * - 27
     - The unit clock gate of the octave 1 to 3 detector is stuck open.
     - Survives the sign-off's testbench. Caught in every run of the
       activity test by the idle check.
   * - 28
     - The read enable of the keypoint ring SRAM is stuck at 1.
     - Survives the sign-off's testbench. Caught in every run of the
       activity test by the idle check of the SRAM enables.
   * - 97
     - The hit flag of gather slot 8 is forced on.
     - Equivalent. Without a returned word the slot adds 0 to its running
       sum and leaves its result, so every register keeps its value.
   * - 104
     - The octave-3 hand-over counter of the keypoint queue counts down in
       reset instead of clearing, so it can leave reset at 1 to 3.
     - Survivor. For at most 3 cycles after a core reset the queue would
       not offer an octave-3 keypoint, and none can exist that early, so
       no port or SRAM enable changes. A testbench cannot see the counter,
       and a proof of equality after a 16-cycle core reset ended without an
       answer in its budget of 1,200 s.
   * - 109
     - The hit flag of gather slot 4 is forced on.
     - Equivalent, as mutant 97.

Activity test
~~~~~~~~~~~~~

The activity test (``make activity``) applies
``tests/cases/activity_bench.patch`` to a copy of the testbench and runs
the copy on the RTL. The sign-off's testbench is left as it is. The patch
binds a probe into every clock-gate cell and every SRAM macro. The probes
judge the unit gates of the lanes, the detectors and the octave builder,
the bundle gate of the control port, and every SRAM enable. The block is
idle after 128 core cycles with both resets high, no control transfer, no
beat offered on either stream and no record expected, which covers the
pattern copy that enabling starts and the drain of every unit. In an idle
cycle no unit gate and no SRAM enable may be active, because a unit that
holds no work stops its clock and an SRAM is enabled only to read or
write. The bundle gate may open only under a core-register access, so it
is checked after 16 fabric cycles without a transfer. From the sixth core
edge of a core reset until the pin rises, every unit gate must clock in
every cycle, because each gate's enable includes its domain's reset (DR3).
Each run ends with an idle window of 128 cycles, and fails when the probes
do not find the 4 unit gates, the bundle gate and the 28 SRAMs of
LANES = 1.

The test runs all 11 runs that the sign-off gives its testbench, with the
same tests and seeds, and passes only when every run ends in BENCH PASS.
It runs in a four-state simulator, so the run from a random start state
(``both_resets``) starts from unknown register values rather than random
ones. The test covers the RTL only, and no netlist simulation carries the
probes.

``make activity-mutants`` applies ``tests/cases/killed_mutant_18.patch``,
``killed_mutant_27.patch`` and ``killed_mutant_28.patch`` to copies of the
RTL, each of which makes one of the three mutants. Mutant 27 is stuck open
only in the octave 1 to 3 detector, which the patch selects by its
``FIRST_OCTAVE`` parameter. A mutant counts as caught only when every run
ends in a probe's BENCH FAIL, so a crash, a build error, a time-out or a
failure of the testbench's own checks does not count. In a run of
``make ci-activity`` on the RTL of commit aa7d374, which is unchanged since,
every run on the RTL passed (11 of 11, 42 s), and every run on the three
mutants ended in a probe's BENCH FAIL (33 of 33, 93 s), at four simulator
threads and 2 min 15 s in all.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The equivalent mutants are kept as patches of the RTL in ``tests/cases``
and proved by ``make mutant-equiv``.
Each proof synthesizes the patched copy and proves its netlist equal to the
design's RTL, as the design's own netlist is proved. The target
``mutant-equiv-fault`` runs the same proof on mutant 28, which must differ.

.. table:: Mutant check of the sign-off and the project's own tests

   =====================  ======================  ==============================
   figure                 signoff-aa7d374         own tests
   =====================  ======================  ==============================
   whole draw             26 of 30                18, 27 and 28 caught by
                                                  ``make activity-mutants``,
                                                  19 proved equal
   control draw           17 of 20                97 and 109 proved equal
   survivors              18, 19, 27, 28, 97,     104
                          104, 109
   lines, branches        99.95%, 99.58%
   =====================  ======================  ==============================

Mutants 18, 27 and 28 stay survivors in the sign-off's count, because its
testbench carries no probes. Mutants 19, 97 and 109 survived in
signoff-aa7d374 because the sign-off's proof did not decide them, and only
the proofs above show them equal.
