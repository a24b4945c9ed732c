=================
Integration notes
=================

``che`` is a flat hard block for the chip's top. It is handed over as GDS,
LEF, Liberty for the slow, typical and fast corners, the routed netlist, SPEF
and the SDC of each mode, for revision A and for revision B, together with
the ECO script that turns A into B. ``make views`` builds the views from the
routed database.

Outline and pins
================

The die is 3,695.52 x 1,863.54 um (6.887 mm2), fixed at RTL freeze, with the
core at (9.60, 11.34) to (3,685.92, 1,852.20) um. The 376 signal pins are on
Metal2 on the south edge and on Metal3 on the west and east edges, the north
edge has none, and the block uses no TopMetal2. The LEF abstract of ``make views`` has the exact shapes.

=====  ====================================================  ======  ====
edge   pins                                                  layer   bits
=====  ====================================================  ======  ====
west   ``car_*`` beside column P's middle channel            Metal3  72
east   ``est_*``: transmitter 1 to the north, the sum and    Metal3  221
       sideband in the middle, transmitter 2 to the south
south  ``clk``, ``rst_n``, ``reg_*`` (``reg_clk`` and         Metal2  83
       ``reg_rst_n`` among them), ``test_mode``, ``scan_*``
=====  ====================================================  ======  ====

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
mean arrival from sign-off's clock check of run r13 and the earliest and
latest register from ``make clock-report`` on the same layout (commit
e624d4f). Revision B hangs its six new flops on existing leaves and moves no
clock buffer, so its mean arrivals agree with revision A's to within 1 ps.

=========  ======  ============  ===============
clock      corner  mean, ns      registers, ns
=========  ======  ============  ===============
clk        slow    1.971         1.836 to 2.212
clk        typ     1.259
clk        fast    0.853         0.805 to 0.934
reg_clk    slow    0.882         0.881 to 0.892
reg_clk    typ     0.574
reg_clk    fast    0.394         0.390 to 0.400
=========  ======  ============  ===============

The SRAMs are clocked ahead of the registers (0.72 ns at the slow corner, on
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
``reg_`` input is registered by a reg_clk flop, but the flops are not at the
pins. Some pins have about 1.6 mm of wire to their flop (``reg_addr[5]``
drives 0.39 pF), which the 10 ns budget covers with margin.

Resets
======

Both resets are active low, asserted asynchronously and released inside the
block through two-flop synchronizers. Each must last at least three cycles of
the slower of clk and reg_clk (60 ns in the functional mode, 120 ns in shift
mode). ``rst_n`` clears the clk domain and drops a register transfer in
flight, which the port serves once the domain is out of reset. ``reg_rst_n``
clears only the register port's handshake, and the clk side finishes the
transfer on its own. A reset of one domain alone leaves the other running.
In test mode both resets are taken straight from their pins.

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
``che.lef``            abstract: signal pins on Metal2 and Metal3, VDD and VSS
                       on the TopMetal1 stripes, Metal1 to TopMetal1 blocked
                       over the whole outline, TopMetal2 free for the chip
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
pins on TopMetal1 and nothing on TopMetal2. ``make check-views-fault`` shows
that it fails on a model with a pin removed and on one with an arc from the
wrong clock.

``make compare-views`` times each corner's model in a wrapper with the
block's own port constraints and 5% derates, and compares every port's worst
slack with that of the flat routed block on the same SPEF
(``make compare-views VIEW_SOURCE=build/che_b`` for revision B). The flat
side is the flow's timing of the routed block, which read no endpoint more
than 19 ps optimistic against sign-off and the worst setup path 0.10 ns
pessimistic (run r12). The table gives the differences, model minus flat, on
the netlist-freeze layout (commit e624d4f), so a negative figure means that
the model is pessimistic.

=======  =================  =================  ================  =================
corner   input setup        input hold         output late       output early
=======  =================  =================  ================  =================
slow     -122 to +27 ps     -30 to +92 ps      -121 to -47 ps    -63 to -9 ps
typ      -77 to +20 ps      -22 to +51 ps      -83 to -31 ps     -37 to -1 ps
fast     -47 to +14 ps      -16 to +32 ps      -55 to -22 ps     -25 to +1 ps
=======  =================  =================  ================  =================

The reset inputs are left out of the input setup column. Revision B's figures
are the same except at the fast corner's outputs (-68 to -22 ps late, -45 to
+1 ps early), where its flat timing picks other reference registers.

The check fails (38 differences beyond its bound of 25 ps of optimism, in
both revisions) for three reasons, which the top must allow for:

- ``rst_n`` and ``reg_rst_n`` read 0.36 to 0.79 ns optimistic. Their setup
  arcs in the model already subtract the clock insertion delay, and the
  constraint ``set_max_delay -ignore_clock_latency`` then credits it again.
  At the top, time the resets on the model without ``-ignore_clock_latency``.
  The flat block has at least 5.4 ns of slack on them at the slow corner.
- Hold on the long ``reg_`` inputs (``reg_addr[3:5]``, ``reg_addr[7]``,
  ``reg_wdata[11]``, ``reg_wdata[13]``) reads up to 92 ps optimistic at the
  slow corner and 32 ps at the fast one. The model puts each net's
  capacitance at the pin, which slows the outside driver. Their flat hold
  slack is at least 0.46 ns at the fast corner.
- The other ``reg_`` inputs and ``scan_in[15]`` read 25.4 to 26.7 ps
  optimistic on setup at the slow corner, because the model's clock pin
  capacitance delays reg_clk into the model by 24 ps.

The narrowest port checks are output hold on ``est_*`` at the fast corner,
0.115 ns flat and 0.103 ns in the model (``est_tx1_re1[4]``).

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
netlist-freeze database 101 cells are added and 37 removed, and no cell of A
is moved or resized.

The new flops are scan flops in chain 2, which grows from 802 to 808 flops,
and they hang on existing clk leaves, which stay within the fanout limit of
8. ``car_impulse`` gets a port buffer and a repeater. The design is then
routed incrementally, filled, and written to ``build/che_b`` (``final.def``,
``final.v``, ``final.gds``, the SPEF of each corner and ``scan_chains.txt``).
``make views-b`` writes revision B's views into ``build/che_b/handoff`` and
reads them back, as ``make views`` does for revision A. ``car_impulse`` has
timing arcs there.

Revision B freezes the ports, pin shapes and order, the outline, the macros,
the clock tree and the place of every cell of A. Sign-off checks this against
``build/che/final.def``, so revision A must be rebuilt exactly (same commit,
same thread count) before the ECO is run. The arbiter loops keep their slack
within 21 ps and no register stage is added.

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
- Sign-off's RTL comparison rests 2,027 of its 40,816 compare points (the
  coefficient table's read data) on 20,000 random cycles. ``make equiv``
  proves the routed netlist equal to the synthesized one in full, and the
  synthesized one equal to the RTL. Both compare with ``scan_en`` at 0.
- Scan is checked by shifting every chain in simulation of the routed
  netlist. No test patterns were generated and no fault coverage was measured,
  and the SRAMs have no test access from the chip.
