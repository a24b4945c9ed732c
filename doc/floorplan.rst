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
0.48 um pitch, against about 140 store wires on each side of the gap.

Each SRAM's read data is captured by 64 registers with no reset in the
channel below it, where its A_DOUT pins are. A register in the channel above
could only be reached round the column, so these registers are moved below
their SRAM after the first global placement and held there while the rest of
the design is placed around them. The bank read bus, which has the whole
cycle, takes the way round instead.

Routing
=======

Signals are routed on Metal2 to Metal5. The global router holds back a share
of each layer for the detailed router: 0.65 of Metal2 and 0.5 of Metal3, where
the cells' pins are reached, and 0.15 of Metal4 and Metal5. The gaps beside
the macros hold no cells, so Metal2 there is only held back by 0.15, like
Metal4. This is set as a 0.15 adjustment of the whole layer and a further cut
of 0.588 over every area where cells stand, which brings those areas back to
0.65. With it, and with the read-data registers below their SRAM, the global
route after the tree went from 7,695 tracks over the adjusted capacity on
4,228 gcell edges (r05) to 1,871 on 1,545 (r06), and the gaps are almost clear.

What is left lies mostly in the bottom channel under column H1, in the
horizontal direction. Up to 680 global routes cross the channel there,
against about 730 tracks of adjusted capacity, and the overflowing edges lie
at the TopMetal1 stripes. The largest share is the register read-back of the
coefficient table, not its selections. The read-back decodes row and tap
into 170 select lines, and each reaches one gate in every group of like bits,
which the placer spreads along the channel (r09). The router still finds
free tracks on every such edge, and the detailed route has no violations. A
260 um bottom channel (r07) cleared the bottom channel but moved as much
overflow into channels 1 and 3, which it made 7.5 um lower.
Routability-driven placement (r08) made placement slack and congestion worse.
A fence for the table at the east end of the bottom channel needs 1,868 um of
it at 60% fill and carries as many routes per cut, and holding the table's
registers in a grid by tap moved the crossing to the row outputs (r09, r10).
Without the table's rows in the read-back the overflow falls to 243 tracks,
11 of them in the bottom channel. A read-back in two steps, with the row held
beside the table (r11), cut the first global route's overflow on the frozen
outline from 4,569 to 1,930 tracks, but the global route's repair brought it
back to 4,639 and the reset of lane 1's interpolator lost its slack. The overflow therefore stands
in the pending list with its figure. With the cells at the pins and the
spares (run r16) it is 5,873 tracks on 4,181 edges: 63% in the bottom
channel, 15% in the east region, 16% in the other channels and gaps and 6% in
the input strip, where the rows beside the ``car_`` pins hold 144 pin cells.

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

Each pin has its own cells beside it, so that the chip sees one gate and a
short wire at every input and one driver at every output.

====================  ==============================================================
pins                  cells at the pin
====================  ==============================================================
signal inputs         one sg13g2_buf_2 and one sg13g2_antennanp diode
signal outputs        one sg13g2_buf_2 driving the pin
``clk``, ``reg_clk``  one sg13g2_buf_16, the root of the clock tree, and a diode
====================  ==============================================================

The input and output buffers and the diodes are placed before the first
global placement, at the free sites nearest their pin, and fixed there.
Buffers on ``scan_out[i]`` follow once the chains are stitched, and the clock
pin buffers are inserted and fixed just before the clock trees are built, so
that each tree is built below its buffer. None of these cells or pin nets may
be changed by repair. ``car_impulse``, which revision A does not read, gets
its buffer too, with the output unloaded, and revision B's ECO hangs its new
loads there.

The 72 ``car_*`` buffers and diodes fill the rows beside the west pins up to
about 30 um into the input strip. The longest pin net is ``reg_clk``'s, with
29.6 um of wire and 21.2 fF at the slow corner (run r16), against 1,994 um
and 386 fF for ``reg_addr[5]`` in release 1.0. ``make port-nets`` writes the
table of every pin net and holds it to the specification's bound.

Clocks
======

clk drives every register of the estimator and all fifteen macros. The
macros' clock pins are scheduled 0.4 to 0.8 ns before the mean register
arrival at the slow corner, aiming at 0.5 ns. That gives the A_DOUT flops more
of the 6.4 to 6.7 ns clock-to-output of the macro, and the address pins more
hold margin. The arbiter loops, with 0.48 to 0.89 ns of slack at the slow corner on the
routed design of run r16, pay for it, so
a macro may be clocked earlier than aimed but hardly later. Each macro has a
branch of two buffers from a part of the tree whose arrival fits, and the
clock-tree stage fails if a branch ends outside the window. Two macros may
share a feed, since some channels have no net of the tree early enough for
a branch of their own. reg_clk drives only the 81 register-port flops, which
the placer puts in channel 1 beside the logic that they serve, 1 to 3 mm
from the register-port pins on the south edge.
IHP limits fanout to 8 on
clocks too, so leaves carry at most 8 sinks, and the leaves beside the
write-request gates at most 6, which leaves room for revision B's flops.

Spare cells
===========

The block carries 179 groups of spare cells for a later functional change,
spread evenly over the input strip, each channel east of it and the east
region. Each group stands in one row and holds six spares and two tie-low
cells, which tie every spare input.

=============  ==================  ==================================
kind           cell                inputs
=============  ==================  ==================================
``inv``        sg13g2_inv_2        A
``nand2``      sg13g2_nand2_2      A, B
``nor2``       sg13g2_nor2_2       A, B
``a21oi``      sg13g2_a21oi_1      A1, A2, B1
``mux2``       sg13g2_mux2_1       A0, A1, S
``flop``       sg13g2_sdfrbp_1     D, SCD, SCE, RESET_B, CLK
=============  ==================  ==================================

The first tie cell holds the four gates' eight inputs and the second the
multiplexer's and the flop's, so no tie net exceeds IHP's fanout of 8. The
outputs are left open. That makes 1,074 spares and 358 tie cells, 1.0% of
the block's 141,000 instances and about 0.03 mm2. The number of groups in an
area follows its size, and they stand in rows of equal count.

=============  ======= ==========================================
area           groups  place
=============  ======= ==========================================
strip          10      the input strip, west of column P
channel0       26      the bottom channel, east of the strip
channel1 to 4  17 each the channels between the macro rows
east           75      the east region
=============  ======= ==========================================

The spares are created after the first global placement, once the scan
chains are stitched, and are fixed in place before the placement is run
again, so the placer and the legalizer work round them. They join the fence
in which they stand. The gates and tie cells are marked dont_touch, so no
repair takes them. The flops are left free, because a dont_touch flop stops
the tree builder, but nothing in the flow resizes or moves a fixed flop
without a timing path. An unused spare flop is in no scan chain, and the
scan checks leave out every spare flop whose scan enable is still on its tie
net; a spare flop that an ECO stitches counts like any other.

Every cell is named by its area, its group and its kind, as in
``spare_east_42_nand2``, with ``spare_east_42_tie1`` and ``spare_east_42_tie2``
driving the nets ``spare_east_42_tied1`` and ``spare_east_42_tied2``. The
groups of an area are numbered row by row from the south-west. An ECO that
uses a spare moves its inputs from the tie net to the new nets, connects its
output, and routes only the nets it touched, so the base layers stay as they
are. A spare flop takes a clk leaf with fewer than 8 sinks for its clock and
stays out of the chains unless the ECO stitches it in. Revision B's ECO
still builds its cells new and leaves the spares alone, and its matching of
logic cones does not see them. Revision C is built from the spares alone:
12 of them in groups 04 to 07 of channel 1, beside the register file and the
end of the ``car_impulse`` trunk, take its logic, and its two flops join
ungated clk leaves and scan chain 2 (integration notes, Revision C).

The 133 MHz grade
=================

The grade (specification, section The 133 MHz grade (che_133)) keeps the
floorplan, pin cells, spare plan and power grid above, and its settings file
(``grade/che_133/settings.tcl``) changes three things in the layout:

- The clk domain's reset. After the incremental placement, the buffers behind
  the synchronizer's test-mode mux go, and the 11,070 reset pins are split in
  halves by place into groups of eight; each group gets a buffer at its
  centre, and the buffers are grouped again up to the mux, in four levels
  (sg13g2_buf_4, buf_8, then buf_16). The synchronizer's two stages and the
  mux move to the registers' centre, about (2,440, 765) um. A branch longer
  than 250 um gets sg13g2_buf_8 repeaters at that spacing, and so do the
  branches from the ``rst_n`` pin's buffer on the south edge to the mux, the
  synchronizer and its other loads: 207 repeaters in all. The tree is kept
  from timing repair (``flow/reset_tree.tcl``). In revision A repair had
  strung buffers along the reset net by slack, up to 25 deep.
- The coefficient rows' clock gates. Each of the 17 row gates and the staging
  gate gets seven clones, one for each group of about 15 registers, split by
  place, each at its group's centre and in its gate's fence in the bottom
  channel (``flow/clock_gate_clones.tcl``). The enable goes to all eight, and
  the gated clock stays inside a group.
- The SRAM clock lead of lane 2's bank 0 is 0.35 ns, where its inputs had the
  least slack; the other banks keep 0.5 ns (``flow/sram_leads.tcl`` reads
  each bank's input and read-data slacks on the routed design).

The layout's own timing takes ``test_mode`` as static, since both modes hold
it constant; with the mux at the centre, paths from that pin on the south
edge had drawn the repairs.

Power grid
==========

Metal1 rails follow the cell rows. Metal5 straps run across the macro
columns and cross the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!),
so every macro is fed from above. TopMetal1 stripes carry the block's supply
pins, and TopMetal2 is left to the chip. Static IR drop is judged at 3% per
rail, with feed points where the chip's TopMetal2 straps cross the block's
TopMetal1 stripes at the pitch that the integration notes give.

Signals use Metal1 to Metal5.
