=================
Integration notes
=================

``che`` is a flat hard block for the chip's top. It is handed over as GDS,
LEF, Liberty for the slow, typical and fast corners, the routed netlist, SPEF
and the SDC of each mode, for revision A and for revision B, together with
the ECO script that turns A into B. ``make handoff`` builds the views from a
clean checkout.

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
``reg_`` pin is registered by a reg_clk flop beside the south edge.

Resets
======

Both resets are active low, asserted asynchronously and released inside the
block through synchronizers. Their minimum length and the behaviour of a reset
of one domain alone are in the interface description. In test mode both
resets are taken straight from their pins.

Power
=====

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
