Sailor-FDE integration notes
============================

``sailor_fde`` is delivered as one hard block with its GDS, LEF, Liberty
views at the slow and fast corners, the final netlist, SPEF, the SDC of each
mode and the pin order. This page gives what the chip-level owner needs
beyond the interface description (Sailor-FDE interface).

Placement and pins
------------------

The outline is a 3:2 rectangle with the long side east-west. Signals use M1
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
