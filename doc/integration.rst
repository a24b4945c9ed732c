=================
Integration notes
=================

``che`` is a flat hard block for the chip's top. It is handed over as GDS,
LEF, Liberty for the slow, typical and fast corners, the routed netlist, SPEF
and the SDC of each mode, for revisions A, B and C, together with the ECO
scripts that turn A into B and B into C. ``make views`` builds the views from the
routed database.

Outline and pins
================

The die is 3,695.52 x 1,863.54 um (6.887 mm2), fixed at RTL freeze, with the
core at (9.60, 11.34) to (3,685.92, 1,852.20) um. The 376 signal pins are on
Metal2 on the south edge and on Metal3 on the west and east edges, the north
edge has none, and the block uses no TopMetal2. The LEF abstract of ``make views`` has the exact shapes.

=====  ====================================================  ======= ====
edge   pins                                                  layer   bits
=====  ====================================================  ======= ====
west   ``car_*`` beside column P's middle channel            Metal3  72
east   ``est_*``: transmitter 1 to the north, the sum and    Metal3  221
       sideband in the middle, transmitter 2 to the south
south  ``clk``, ``rst_n``, ``reg_*`` (``reg_clk`` and         Metal2  83
       ``reg_rst_n`` among them), ``test_mode``, ``scan_*``
=====  ====================================================  ======= ====

Behind every pin the chip sees one cell on a short wire. Each signal input
drives one sg13g2_buf_2 with an sg13g2_antennanp diode beside it, each signal
output is driven by one sg13g2_buf_2, and ``clk`` and ``reg_clk`` each drive
the sg13g2_buf_16 at the root of their tree, with a diode. No pin net is longer
than 29.6 um or loads the chip's driver with more than 21.2 fF at the slow
corner (``reg_clk``), on the layout of run r24. ``make port-nets`` writes the table of every
pin net into ``reports/port_nets.txt`` of the build folder.

The LEF gives every signal pin its ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA``, summed over the cells on the pin's net in the routed
layout, so that the chip's router can protect the gates behind the pins. An
input pin carries the buffer's gate (0.213 um2 on most pins) and the diode's
diffusion, and an output pin the driver's diffusion.

Clocks and modes
================

=========  ===========  ============  ===========================================
clock      func         shift         notes
=========  ===========  ============  ===========================================
clk        8.0 ns       40.0 ns       from the chip's clock tree, south edge pin
reg_clk    20.0 ns      40.0 ns       asynchronous to clk
=========  ===========  ============  ===========================================

The chip drives both clock pins from an sg13g2_buf_8 or an equivalent. In the
functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are
1, both clocks run at 40 ns, every clock gate is open, and the sixteen scan
chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on clk
and chain 15 on reg_clk.

The top must balance its own flops against the block's clock insertion delay,
the delay from the clock pin to the block's registers. The table gives the
mean arrival from sign-off's clock check and the earliest and latest
register from ``make clock-report``, both on the layout of run r24. The
insertion delay includes the pin buffer. Revision B hangs its six new flops
on existing leaves and moves no clock buffer, so its arrivals agree with
revision A's.

=========  ======  ============  ===============
clock      corner  mean, ns      registers, ns
=========  ======  ============  ===============
clk        slow    2.213         2.117 to 2.415
clk        typ     1.411
clk        fast    0.954         0.883 to 1.103
reg_clk    slow    0.844         0.843 to 0.855
reg_clk    typ     0.568
reg_clk    fast    0.408         0.408 to 0.412
=========  ======  ============  ===============

The SRAMs are clocked ahead of the registers (0.64 ns at the slow corner, on
purpose, for their read paths), which matters only inside the block.

Port timing
===========

=========================  ====================================================
ports                      budget
=========================  ====================================================
``car_*``                  input delay 0 to 3.2 ns against clk (FFT adjacent)
``est_*``                  output delay 0 to 3.6 ns against clk, 30 fF load
``reg_*``                  10 ns in and out against reg_clk
other ports                40% of the period, driver sg13g2_buf_4, 10 fF
=========================  ====================================================

The budgets count from the mean clock arrival at the block's registers. Every
``reg_`` input is registered by a reg_clk flop, but the 81 reg_clk flops
stand in channel 1 near the logic that they serve, 1 to 3 mm from the
register-port pins. The wire to them lies behind each pin's buffer, so the
chip sees only the buffer.

Resets
======

Both resets are active low, asserted asynchronously and released inside the
block through two-flop synchronizers. Each must last at least three cycles of
the slower of clk and reg_clk (60 ns in the functional mode, 120 ns in shift
mode). A reset of one domain alone leaves the other running. In test mode
both resets are taken straight from their pins.

``rst_n`` clears the clk domain, which holds the registers and STATUS. The
register port keeps running on reg_clk and sees ``rst_n`` only through a
two-flop synchronizer of its own, at the second rising reg_clk edge after the
fall, or one edge sooner or later when the fall lands in the synchronizer's
resolution window. A transfer whose ``reg_ack`` rises at that edge or before
was performed before the reset, so a write acknowledged there is cleared by
the reset like any other register. A transfer not acknowledged by then waits
with ``reg_ack`` low and is served once the clk domain is out of reset, even
when the clk side had performed it before the reset, so its write holds
after the reset. Where ``rst_n`` can fall during register traffic, the host
should therefore tell the two cases apart by the time of ``reg_ack``, or write
the registers again after the reset.

``reg_rst_n`` clears only the register port's handshake, and the clk side
finishes the transfer on its own.

Test
====

Scan uses sg13g2_sdfrbp flops in sixteen chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the clk flops (802 each but chain 14 with
793) and chain 15 the 81 reg_clk flops, so no chain crosses a clock. For shift,
``test_mode`` and ``scan_en`` are 1, which opens every clock gate and takes the
resets from their pins. The SRAMs' BIST pins are tied inactive and A_DLY to 1
inside the wrapper, so the chip has no SRAM test access through this block.

Power
=====

No metal fill is drawn in the block. Sign-off ran DRC without the density
rules, so the chip's fill must cover the block's area.

The block's supplies are VDD and VSS on vertical TopMetal1 stripes, 2.2 um
wide, each net every 75.6 um. TopMetal2 belongs to the chip. Its straps are
expected to run east to west over the block, each net every 100 um (VDD at
y = 50 + 100 k um, VSS 50 um above), and to feed the block's stripes where they
cross. The sign-off drop is judged with exactly those feed points, which
``flow/feed_points.py`` writes from the grid (912 on VDD, 882 on VSS). A chip
with a coarser strap pitch must check the block's drop again. The IR-drop limit of 3% per rail is the block's
share. The chip's own drop down to TopMetal1 adds to it, and the chip must
budget for that.

Equalizer latency
=================

With ``car_valid`` steady, every estimate leaves a fixed A + 9 cycles after
its carrier pair, with A = ceil(N Dx / 4). The equalizer's data buffer can
therefore hold every carrier for the same time for a given pattern. The delay
changes with the pattern, and a pattern change always restarts the estimator.

Views
=====

``make views`` writes the hand-off views of the routed block into ``handoff/``
of the build folder (``make views-b`` for revision B). They
are built from the routed database in about a minute and are never committed.

=====================  ========================================================
file                   contents
=====================  ========================================================
``che.gds``            the final layout
``che.lef``            abstract: signal pins on Metal2 and Metal3 with their
                       antenna figures, VDD and VSS on the TopMetal1 stripes,
                       Metal1 to TopMetal1 blocked over the whole outline,
                       TopMetal2 free for the chip
``che.v``              routed netlist without supply pins, fill cells left out
``che.pg.v``           the same netlist with VDD and VSS
``che_CORNER.lib``     timing model of the functional mode
``che_CORNER.spef``    extracted parasitics
``che_MODE.sdc``       constraints of the functional and the shift mode
=====================  ========================================================

=======  =============  =============  ====================
corner   cells          SRAM           parasitics
=======  =============  =============  ====================
slow     1.08 V, 125 C  1.08 V, 125 C  max RC, C x 1.12
typ      1.20 V, 25 C   1.20 V, 25 C   nominal
fast     1.32 V, -40 C  1.32 V, -55 C  min RC, C x 0.88
=======  =============  =============  ====================

The parasitics are extracted as sign-off extracts them, with the kit's nominal
rules and the via resistance of the technology LEF. The kit has no max or min
rule set, so the capacitance is scaled by 12% and the SPEF carries the factor
in its capacitance unit (``*C_UNIT 1.12 PF``).

Each timing model is written in a layout session of its own with only its
corner loaded, because with several corners loaded the fast model gets the
slow clock-to-output. The models come from a copy of the functional
constraints without ``set_driving_cell`` (``handoff/model/``), since a driver
would be counted into every arc. ``scan_en`` and ``test_mode`` are held at 0
and have no arcs, and ``car_impulse`` has none in revision A.

The setup and hold arcs already carry the 5% on-chip-variation derates, but
the clock-to-output arcs do not. Time the block with the same 5% cell and net
derates at the top.

``make check-views`` reads every view back against the ports of ``che.v``:
names, directions and widths, the clock of every arc in the models, supply
pins on TopMetal1, nothing on TopMetal2, and both antenna figures on every
signal pin of the LEF. ``make check-views-fault`` shows that it fails on a
model with a pin removed and on one with an arc from the wrong clock, and
``make check-views-antenna-fault`` on a LEF pin without its antenna figures.

The resets ``rst_n`` and ``reg_rst_n`` are bounded by ``set_max_delay 8.0
-ignore_clock_latency``. A model's setup arcs subtract the clock insertion
delay, which that constraint would credit a second time, so the two reset
pins of each model take their arcs from a second model written with ideal
clocks in the same session. Timed with the block's own constraint, the
model then gives sign-off's figure.

``make compare-views`` times each corner's model in a wrapper with the
block's own port constraints and 5% derates, and compares every port's worst
slack with that of the flat routed block on the same SPEF
(``make compare-views VIEW_SOURCE=build/che_b`` for revision B). The flat
side is the flow's timing of the routed block. The check fails on any port
whose model reads more than 25 ps optimistic, and ``make signoff`` runs it
for both revisions. The table gives the differences, model minus flat, on
the layout of run r24 (revision A), so a negative figure means that the
model is pessimistic.

=======  =================  =================  ================  =================
corner   input setup        input hold         output late       output early
=======  =================  =================  ================  =================
slow     -12.1 to +1.8 ps   -2.1 to -0.8 ps    -81 to -34 ps     -78 to -31 ps
typ      -5.8 to +1.6 ps    -1.8 to -0.7 ps    -50 to -22 ps     -48 to -19 ps
fast     -3.0 to +1.2 ps    -1.3 to -0.6 ps    -43 to -15 ps     -40 to -13 ps
=======  =================  =================  ================  =================

Every port is within the bound at every corner. The outputs read 13 to 81 ps
pessimistic, because the flat timing counts from a reference register and
takes clock reconvergence credit against it, which a model can't carry. On
release 1.0's layout the same check read
the resets up to 0.79 ns optimistic and six long ``reg_`` inputs up to 92 ps
on hold, because their wire then stood at the pin.

Revision B
==========

Revision B is made from revision A's routed database, not from a new layout.
``make eco`` applies ``eco/revb_rtl.patch`` to a copy of the RTL in
``build/che_b/rtl`` and synthesizes it with the same script. The equivalence
checker then lists the registers whose next state changed: the phase count
(``current_count``, ``current_paired``, ``current_first``, ``current_set``,
``current_blend``, ``current_estimate``, ``current_weight``), ``history_run``
and ``stage6_power``, and the six new flops (``impulse_history[3:0]``,
``impulse_suppress[1:0]``). Each changed register gets revision B's logic
cone, built from revision A's own nets wherever they already carry the
function, and the cells of A that lose their last load are removed. On the
database of run r24, 111 cells are added (47 of them repair buffers) and 40
removed, and no cell of A is moved or resized. The spare cells are not used.

The new flops are scan flops in chain 2, which grows from 802 to 808 flops,
and they hang on existing clk leaves, which stay within the fanout limit of
8. ``car_impulse`` already has its pin buffer in revision A, with the output
unloaded, and revision B's loads join that output, so the pin net is the
same in both revisions. Repair buffers the wire from there. The design is then
routed incrementally, filled, and written to ``build/che_b`` (``final.def``,
``final.v``, ``final.gds``, the SPEF of each corner and ``scan_chains.txt``).
``make views-b`` writes revision B's views into ``build/che_b/handoff`` and
reads them back, as ``make views`` does for revision A. ``car_impulse`` has
timing arcs there.

Revision B freezes the ports, pin shapes and order, the outline, the macros,
the clock tree and the place of every cell of A. Sign-off checks this against
``build/che/final.def``, so revision A must be rebuilt exactly (same commit,
same thread count) before the ECO is run. The arbiter loops keep their slack
within 6 ps and no register stage is added.

Revision C
==========

Revision C is made from revision B's routed database by ``make eco-c``, as a
metal-only change: the spare cells of revision A's layout take the new logic,
no cell is added, removed, resized or moved, and fill stays. ``make revc-rtl``
applies ``eco/revc_rtl.patch`` on top of revision B's RTL, and ``make
eco-c-equiv`` proves the layout's netlist equal to that RTL (through its
synthesis, register by register, with the two spare flops named as the
registers they hold). The edits (``eco/revc_edits.tcl``) name each spare and
the nets of revision B that carry the functions needed; the script
(``flow/eco_c.tcl``) joins the two new flops to clock, reset and scan-enable
branches with room, stitches them into a clk scan chain, routes only the nets
whose pins changed (39 nets) and writes ``build/che_c`` (``final.def``,
``final.v``, ``final.gds``, the SPEF of each corner, ``scan_chains.txt``).
``make views-c`` writes revision C's views into ``build/che_c/handoff``, with
the edits, the script and both tables below in ``handoff/eco``.

The spares used, from the ECO's table (run r24):

==============================================  =========================== ================  ===============
function                                        spare                       cell              place (um)
==============================================  =========================== ================  ===============
impulse gate: ``car_impulse`` AND NOT CTRL[1]   ``spare_channel1_04_mux2``  sg13g2_mux2_1     825.1, 510.3
CTRL[1] next state                              ``spare_channel1_05_mux2``  sg13g2_mux2_1     980.6, 510.3
CTRL[1] register                                ``spare_channel1_05_flop``  sg13g2_sdfrbp_1   985.4, 510.3
STATUS write strobe                             ``spare_channel1_05_inv``   sg13g2_inv_2      968.6, 510.3
STATUS[5] kept (set and not cleared)            ``spare_channel1_05_a21oi`` sg13g2_a21oi_1    976.3, 510.3
STATUS[5] next state, inverted                  ``spare_channel1_04_a21oi`` sg13g2_a21oi_1    820.8, 510.3
STATUS[5] next state                            ``spare_channel1_04_inv``   sg13g2_inv_2      813.1, 510.3
STATUS[5] register                              ``spare_channel1_04_flop``  sg13g2_sdfrbp_1   829.9, 510.3
CTRL read select, inverted                      ``spare_channel1_06_nand2`` sg13g2_nand2_2    1,126.1, 510.3
read data bit 1                                 ``spare_channel1_06_mux2``  sg13g2_mux2_1     1,136.2, 510.3
STATUS read select, inverted                    ``spare_channel1_07_nand2`` sg13g2_nand2_2    1,281.6, 510.3
read data bit 5                                 ``spare_channel1_07_mux2``  sg13g2_mux2_1     1,291.7, 510.3
==============================================  =========================== ================  ===============

Twelve of the 1,074 spares are used, from four groups of channel 1 beside the
register file and the impulse trunk. The gate's mux keeps its A1 on the
group's tie-low net, so it gives 0 while CTRL[1] is 1. The gate stands where
the ``car_impulse`` trunk (the pin buffer and the three repeaters of revision
B) reaches the pilot extractor, before it divides, and STATUS[5]'s set takes
the trunk ahead of the gate. The pin net itself is unchanged. The read-data bits
are muxed at the D pins of ``core_read_data[1]`` and ``[5]``, selected where
the register file loads its read value and decodes CTRL or STATUS.

The existing nets that gained a pin, with their loads before and after (the
ECO's second table, run r24; the spares' tie nets only lost pins):

=========================================  ======  =====  ==================================================
net                                        before  after  role
=========================================  ======  =====  ==================================================
``_058370_``                               2       3      low in a CTRL write (holds ``run``)
``_045598_``                               5       6      low in a STATUS write (holds STATUS[4:0])
``_021482_``                               6       8      the register file loads its read value
``_021524_``                               2       3      the address is CTRL
``_021513_``                               6       7      the address is STATUS
``net54513``                               2       3      an accepted carrier 0 (loads the impulse history)
``u_regs.access_data[1]``                  6       7      write data bit 1
``u_regs.access_data[5]``                  5       6      write data bit 5
``net70481``                               2       2      ``car_impulse`` trunk: its two loads moved behind
                                                          the gate, which and the STATUS set take it now
``_021581_``, ``_058825_``                 1       1      read data bits 1 and 5, now into the read muxes
``clknet_leaf_177_clk_pin57687``           5       6      ungated clk leaf of CTRL[1]'s flop
``clknet_leaf_119_clk_pin57687``           5       6      ungated clk leaf of STATUS[5]'s flop
``net44204``, ``net43933``                 4, 6    5, 7   branches of the ``rst_n`` reset tree
``net15480``                               6       8      branch of the scan-enable tree, for both flops
``net70100``,                              1, 2    1, 2   scan links: both flops join chain 2 (808 to 810
``u_pex.u_trigger.output3_offset1``                       flops), after these nets' registers
=========================================  ======  =====  ==================================================

No net passes the fanout limit of 8, no new wire needed a spare inverter pair,
and hold on the new scan links holds by routing alone (0.192 ns at the fast
corner in the ECO's own timing). Sign-off finds no antenna violation, and
neither does the stricter antenna deck on this layout's GDS (run r25).

Masks. ``make masks`` compares revision B's GDS with revision C's layer by
layer and fails if anything beyond Metal1 to Metal5 and Via1 to Via4 changes
(run r24):

================  ======  =============  ============  ============  ===============
layer             GDS     shapes in B    shapes in C   XOR polygons  XOR area (um2)
================  ======  =============  ============  ============  ===============
Metal2            10/0    7,342,619      7,342,663     180           135.6
Via1              19/0    5,598,003      5,598,015     71            2.2
Via2              29/0    2,787,195      2,787,209     234           8.1
Metal3            30/0    3,150,283      3,150,419     146           592.1
Via3              49/0    1,362,246      1,362,312     112           4.0
Via4              66/0    604,507        604,606       165           6.0
Metal4            50/0    540,925        541,182       137           224.4
Metal5            67/0    209,325        209,526       81            1,069.5
================  ======  =============  ============  ============  ===============

Of 34 layers compared, these 8 change, so the order for revision C is the
masks of Metal2 to Metal5 and Via1 to Via4; Metal1 and every base layer are
those of revision B. ``make masks-fault`` compares revision A's GDS with
revision B's, where cells were added, and must fail naming the active and
gate layers (it does: Activ, GatPoly, Cont, pSD and NWell change).

Spare cells
===========

Revision A carries 1,074 spare gates and scan flops in 179 groups over the
input strip, the channels and the east region, each group with its inputs on
two tie-low cells and its outputs open. A later change can use them with
metal alone. The floorplan document gives the plan, the names by area and
group, and how an ECO connects them. Sign-off reads them as ordinary cells
and needed no entry for them. The spare flops are in no scan chain.

The 133 MHz grade
=================

The grade ``che_133`` (specification, section The 133 MHz grade (che_133))
takes revision C's place in a chip whose clk runs at 7.5 ns. ``make
GRADE=che_133 final views`` builds it into ``build/che_133`` and writes its
views into ``build/che_133/handoff``, the same files as above. What a top
sees of it:

- The same ports, pin shapes, pin order and outline as revision C: sign-off
  holds them frozen against revision C's routed database. Its LEF supply pins
  (VDD 48 and VSS 49 TopMetal1 stripes) and its feed points (912 and 882) are
  revision C's, by ``make supply-compare``. The same fifteen macros stand in
  the same places.
- clk at 7.5 ns in the functional mode, reg_clk and scan shift unchanged.
  Port budgets keep their times; the crossings and resets are bounded by
  7.5 ns. The views' SDC files carry these, from the grade's constraint
  files.
- Clock insertion delay on the grade's layout, from ``make GRADE=che_133
  clock-report`` (registers' earliest to latest, midway between early and
  late), and at the typical corner the mean from sign-off's clock check,
  both on the layout of run r24:

  =========  ======  ============  ===============
  clock      corner  mean, ns      registers, ns
  =========  ======  ============  ===============
  clk        slow    1.906         1.830 to 2.129
  clk        typ     1.222
  clk        fast    0.832         0.770 to 0.943
  reg_clk    slow    0.795         0.794 to 0.804
  reg_clk    typ     0.525
  reg_clk    fast    0.366         0.364 to 0.371
  =========  ======  ============  ===============

  The clk mean is about 0.3 ns earlier than revision C's at the slow
  corner (2.215 ns by the same report), and its registers spread over
  0.299 ns against 0.297 ns, so a top that balances its own flops against
  the block should take the grade's own figures.
- The SRAMs are clocked ahead of the registers inside the block (0.66 ns on
  average, routed; lane 2's bank 0 aimed at 0.35 ns, the others at 0.5 ns).
- The RTL is revision C's, with no file of its own, so every register
  transfer, every reset rule and every ``est_*`` output is revision C's. A
  COMMIT that finds no symbol in flight is acknowledged as a staging write
  is, within the interface description's bound at 7.5 ns as at 8.0 ns.
- The timing models are the grade's own, one per corner, each checked
  against the routed block port by port (``make GRADE=che_133
  compare-views``, within 25 ps of optimism).

What was not run
================

The chip integrator should know what the block's checks leave out.

- DRC ran without the metal and active density rules, and both DRC and LVS
  treat the SRAMs as the kit's black boxes.
- IR drop is static, with ideal supplies at the feed points given above.
  No dynamic drop and no electromigration analysis of the grid was run.
- Timing is OpenSTA's, with 5% derates and without crosstalk. The top's flat
  timing will read the block's internal hold a few picoseconds differently.
- Power comes from a zero-delay simulation of the workload, so glitch power is
  left out.
- Sign-off's RTL comparison rests 2,022 of its 40,634 compare points (the
  coefficient table's read data) on 20,000 random cycles (revision A, run
  r24). ``make equiv``
  proves the routed netlist equal to the synthesized one in full, and the
  synthesized one equal to the RTL. Both compare with ``scan_en`` at 0.
- Scan is checked by shifting every chain in simulation of the routed
  netlist. No test patterns were generated and no fault coverage was measured,
  and the SRAMs have no test access from the chip.
- The stricter antenna deck (``make antenna-strict``) ran on the GDS of
  revisions A, B and C and of the grade of run r24 (run r25, no violation),
  on the block alone. It cannot see the chip's wires on the pins, which the
  LEF's antenna figures are for.
- Revision C used 12 spares. The other 1,062 have not carried a change.
- Sign-off's RTL comparison of revision C reads the two new registers under
  their spare names, so they are listed in its configuration as registers
  that the layout holds under other names, and what they feed rests on its
  random runs; ``make eco-c-equiv`` proves that part in full. The netlists
  name the interpolators' product registers by tap and bit, and the
  comparison reads a flat index in the RTL; with its default draw of sampled
  points it leaves them unpaired in revision C and fails on the adder
  registers that they feed, while it pairs them in revisions A and B and
  the grade (runs r24 and r25), and with another draw revision C passes
  (run r22). The project's own proofs (``make eco-c-equiv``, ``make
  GRADE=che_133 equiv``) prove those registers in full.
