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
cells at synthesis             1.606 mm2                    r03 (1.486 at the first, r01)
core at 57% utilization        (cells + macros) / 0.57      6.767 mm2, 3,676.32 x 1,840.86 um
outline                        3,695.52 x 1,863.54 um       6.887 mm2, within the 7 mm2 limit
=============================  ===========================  =====================================

The core margins are 9.6 um at the sides and 11.34 um at top and bottom. N =
12 would need 1.73 mm2 of cells and a 7.11 mm2 die, so N = 10 is the largest
length that fits (r01). The outline is fixed at RTL freeze from the measured
cell area. Scan, the clock tree and repair bring the cells to about 1.98 mm2
after placement (62.7% of the core, r03).

Columns and channels
====================

Each store's five macros stand in one column, all R0, with their pins on the
bottom edge facing south into their own channel. The three columns share one
row pitch, so their channels line up into five west-to-east channels.

====================  =============  ===============================================
region, west to east  width          contents
====================  =============  ===============================================
input strip           120 um         input registers, reference sequence, pilot detection
column P              785 um         pilot store, pilot extractor in its channels
gap                   150 um         vertical wiring of the stores on both sides
column H1             785 um         transmitter 1 history, time interpolator
gap                   150 um         as above
column H2             785 um         transmitter 2 history, the same
east region           903 um         both frequency interpolators, the combiner and
                                     each lane's tap registers, in one fence
====================  =============  ===============================================

The bottom channel, below bank 0, is 230 um high, and the other four are
163.5 um. The bottom channel holds the coefficient table, fenced there with
the three bank-0 read registers. The table feeds both interpolators through
one selection and two per-lane tap registers, which stand in the east fence
beside their multipliers, so the long wire from the table comes a cycle ahead
of the multiply. Without the fences the placer spread the interpolators and
the table over the channels of all three columns (r02), which stretched their
nets and filled the channels. The fences are exclusive, so every buffer that
repair adds is sorted into the fence where it stands before each legalization.

The macros block Metal1 to Metal4, so no signal crosses a column vertically,
and every wire between a store's channels runs in the gaps beside its column.
Each store therefore runs few wires along its column: the 32-bit write bus and
mask controls (widened to A_DIN and A_BM beside each macro), one read row and
one write row address, the bank enables, and one 64-bit read bus. A gap of
150 um holds about 310 vertical tracks on each of Metal2 and Metal4 at the
0.48 um pitch, against about 140 store wires on each side of the gap. The
global route of r03 still overflows slightly in the gaps at the bank-2 and
bank-3 rows (median 1.12x), which is the next thing to judge at routing.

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
