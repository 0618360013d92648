Sailor-FDE integration notes
============================

``sailor_fde`` is delivered as one hard block with its GDS, LEF, Liberty
views at the slow and fast corners, the final netlist, SPEF, the SDC of each
mode and the pin order. This page gives what the chip-level owner needs
beyond the interface description (Sailor-FDE interface).

Placement and pins
------------------

The die is 316.71 x 211.14 um (66,870 um2), exactly 3:2 with the long side
east-west, and this is the outline in the LEF (SIZE). The core inside it is
312.39 x 206.82 um, 2.16 um from every edge. Signals use M1
to M7 inside the block, and the block's pins are on M4 (west and east edges)
and M5 (north and south edges). The supply pins are the M8 and M9 straps of
VDD and VSS.

.. table:: Pin edges

   ==============================================  =======  ===========================
   ports                                           edge     stretch of the edge
   ==============================================  =======  ===========================
   ``pix_*``                                       west     between the line-buffer rows
   ``desc_*``                                      east     middle third
   ``ahb_*``                                       south    east third
   ``link_in_data``, ``link_credit_out``           north    middle third
   ``link_out_data``, ``link_credit_in``           south    middle third
   ``clk_core``, ``clk_fab``, resets               south    middle third, west end
   ``scan_*``                                      south    west third
   ==============================================  =======  ===========================

The pin order file lists every pin with its edge, layer and centre.

Display link
------------

The 288 data wires and 4 credit wires cross the block from north to south
and south to north through two ``clk_fab`` register stages, so each takes
exactly two fabric cycles. The stages have no reset and no enable. Each
pin-to-stage path is budgeted 1250 - 600 - 38 = 612 ps inside the block,
against the 600 ps that the top keeps outside it on each side.

Clocks and resets
-----------------

``clk_core`` (1.44 GHz) and ``clk_fab`` (800 MHz) are asynchronous, and the
block has its own tree for each. The Liberty views give the insertion delay
of each clock to the port registers. ``rst_core_n`` and ``rst_fab_n`` are
asynchronous, active low, and synchronized inside the block, so they need no
timing at the top beyond the set_max_delay of one core period that the
block's SDC carries. Both must be asserted together at power-up. Their
minimum lengths are in the interface description.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` at 1. Chains 0 to
30 shift on ``clk_core`` and chain 31 on ``clk_fab``. ``scan_out`` is
0 while ``scan_en`` is 0.

Power
-----

The static drop limit of 3% per rail is shared between the block and the
top, because their drops add. The block's own share is given in the run
records beside its figure, and the top must keep its grid within the rest.
Every SRAM is taken at 2 mW.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff/``
from the flow's final database, and ``make handoff-check`` checks them.

.. table:: Hand-off views

   ==================================================  ==================================================
   file                                                content
   ==================================================  ==================================================
   ``sailor_fde.gds``                                  layout merged with the cell layouts; the SRAM
                                                       macros are empty cells, since the kit has no
                                                       layout for them
   ``sailor_fde.lef``                                  abstract with the signal pins on the edges and
                                                       VDD and VSS on the M8 and M9 straps; M1 to M9 are
                                                       blocked over the whole die
   ``sailor_fde_ss.lib``, ``sailor_fde_ff.lib``        timing models at SS (0.63 V, 100 C) and FF
                                                       (0.77 V, 0 C), functional mode
   ``sailor_fde.v``                                    netlist without tap, fill and decap cells
   ``sailor_fde_physical.v``                           netlist with every cell and its supply connections
   ``sailor_fde.spef``                                 parasitics of the final layout
   ``sailor_fde_func.sdc``, ``sailor_fde_shift.sdc``   constraints of each mode
   ``sailor_fde_pins.csv``                             pin order
   ==================================================  ==================================================

Each timing model is written in a session that loads only its own corner,
because with both corners loaded the fast model would take the slow
clock-to-output and hide hold misses at the top. The models are written from
the functional constraints without their ``set_driving_cell`` lines, which
would otherwise be counted into every arc, so the top's own drivers set the
input slews. The flow has no typical corner, so no typical model is written.

The models describe functional mode, in which ``scan_en`` is held at 0, so
``scan_en`` and ``scan_out`` have no arcs, and ``ahb_htrans[0]``, which the
block does not read, has none either. Scan timing at the top uses the
netlist, the SPEF and the shift-mode SDC. The reset inputs have setup checks
and no hold checks. The bounds between the two clocks lie inside the block
and are not part of the models. The 70 ps clock slew limit at ``clk_core``
and ``clk_fab`` is the top's to keep.

The SDC files are written from the routed database after the block's
constraints are read, so each port delay names the register whose clock
arrival is nearest the mean, and the files source no other script. They carry
the A0 values (5 ps hold uncertainty, 150 ps signal slew).

The pin order file has one line for each signal port, with its direction,
edge, layer and the centre of its pin shape in um. The edges are listed
north, east, south and west, each from its west or south end.

``make handoff-check`` fails unless every view exists and is not empty, the
GDS and SPEF begin with their headers, each SDC creates a clock, and the LEF
pins, the Liberty pins, the netlist ports and the pin order name the same
ports. The physical netlist adds the LEF's supply pins.
``make handoff-check-fault`` passes only if the check fails on a LEF that has
lost ``pix_tvalid``.
