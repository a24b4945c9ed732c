======================================
che floorplan, clocking and power grid
======================================

The layout follows the data flow from west to east. Carriers enter on the
west edge, pass the pilot store, then the two history stores, and the
estimates leave on the east edge after the frequency interpolators. The
register port and test pins are on the south edge.

Sizes
=====

=============================  ===========================  =====================================
item                           value                        source
=============================  ===========================  =====================================
macro                          784.48 x 191.34 um           kit LEF of the 512x64 SRAM
fifteen macros                 2.252 mm2                    15 x 0.1501 mm2
cells at first synthesis       about 1.55 mm2 (planned)     measured value in runs/
core at 57% utilization        (cells + macros) / 0.57      about 6.67 mm2 for 1.55 mm2 of cells
outline                        2:1, at most 7 mm2           the specification's limit
=============================  ===========================  =====================================

A 2:1 core of 6.67 mm2 is about 3,650 x 1,830 um. The outline is fixed at RTL
freeze from the measured cell area, and the parameter N is chosen as the
largest value whose synthesized area keeps 57% within 7 mm2. Scan, the clock
tree and repair then bring the cells to about 1.8 mm2, which the placement
absorbs.

Columns and channels
====================

Each store's five macros stand in one column, all R0, with their pins on the
bottom edge facing south into their own channel. The three columns share one
row pitch, so their channels line up into five west-to-east channels.

===================  =============  ===============================================
region, west to east  width          contents
===================  =============  ===============================================
input strip          about 120 um   input registers, reference sequence, pilot detection
column P             785 um         pilot store, pilot extractor in its channels
gap                  at least 150   vertical wiring of the stores on both sides
column H1            785 um         transmitter 1 history, arbiter in the middle channel
gap                  at least 150   as above
column H2            785 um         transmitter 2 history, the same
east region          about 870 um   frequency interpolators (1 north, 2 south), coefficient
                                    table between them, combiner and output registers east
===================  =============  ===============================================

With a core height of about 1,830 um the row pitch is about 366 um, which is
191 um of macro and 175 um of channel. The macros block Metal1 to Metal4, so
no signal crosses a column vertically, and every wire between a store's
channels runs in the gaps beside its column. Each store therefore runs few
wires along its column: the 32-bit write bus and mask controls (widened to
A_DIN and A_BM beside each macro), one read row and one write row address,
the bank enables, and one 64-bit read bus. A gap of 150 um holds about 310
vertical tracks on each of Metal2 and Metal4 at the 0.48 um pitch, against
about 140 store wires on each side of the gap.

Pins
====

=====  =========================================================================
edge   pins
=====  =========================================================================
west   ``car_*``, beside column P's middle channel
east   ``est_*``: transmitter 1 to the north, the sum and sideband in the middle,
       transmitter 2 to the south, each group in bit order
south  ``clk``, ``rst_n``, ``reg_*``, ``test_mode``, ``scan_*``
=====  =========================================================================

Clocks
======

clk drives every register of the estimator and all fifteen macros. The
macros' clock pins are scheduled about 0.5 ns before the mean register
arrival. That gives the A_DOUT flops more of the 6.4 to 6.7 ns clock-to-output
of the macro at the slow corner, and the address pins more hold margin. The
arbiter loop, which has about 3 ns of slack, pays for it. reg_clk drives only
the register-port flops beside the south edge. IHP limits fanout to 8 on
clocks too, so leaves carry at most 8 sinks, and the leaves beside the
write-request gates at most 6, which leaves room for revision B's flops.

Power grid
==========

Metal1 rails follow the cell rows. Metal5 straps run across the macro
columns and cross the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!),
so every macro is fed from above. TopMetal1 stripes carry the block's supply
pins, and TopMetal2 is left to the chip. Static IR drop is judged at 3% per
rail, with feed points where the chip's TopMetal2 straps cross the block's
TopMetal1 stripes at the pitch that the integration notes give.

Signals use Metal1 to Metal5.
