=========================================
r01: first synthesis and the choice of N
=========================================

Commit cc3f34d, synthesis at the slow corner with registers kept, before
scan, for the frequency-interpolator length N (parameter TAPS) at 10 and 12.
The outline follows from the specification's rule: cells and macros at 57%
of a 2:1 core, and the die within 7 mm2.

==========  ========  =========  ===============  ==========  =====================
N           cells     registers  cell area (um2)  core (um2)  die at 57% (um x um)
==========  ========  =========  ===============  ==========  =====================
10          112,895   10,531     1,486,376        6,557,740   3,641 x 1,833 = 6.68
12          132,395   11,731     1,730,222        6,985,540   3,757 x 1,892 = 7.11
==========  ========  =========  ===============  ==========  =====================

The cell counts include the fifteen macros, whose 2,251,536 um2 are counted
in the core. The die adds the core margins of the floorplan (9.6 um at the
sides, 11.34 um at top and bottom).

N = 12 needs a 7.11 mm2 die, over the limit, so N = 10 is the largest even
length that fits. It leaves 0.18 mm2 of headroom below 7 mm2, about 12% of
the cell area, which the die does not take: the outline stays at 57% of the
measured area. The instance count at synthesis (112,895) is 13% over the
planned 100,000. Scan, the clock tree and repair will add to it, and the
sign-off limit of 200,000 cells leaves room for that.

By synthesis's own estimate, which counts wires by fan-out, the worst path is
the frequency interpolator's product stage (window select, then the 16 x 12
multiply), with 0.17 ns to spare at N = 10. That estimate knows nothing of the
floorplan, and the first placement (r02) shows the cost of the real wires.
