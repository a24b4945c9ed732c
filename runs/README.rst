====
Runs
====

One row per run that decided something. Times in ns at the slow corner
(1.08 V, 125 C) in the functional mode, with 5% derates and the
specification's uncertainty. Hold before the clock tree is with ideal clocks, and after it at the fast
corner.
Overflow counts the global router's gcell edges over capacity: congested
gcells at placement, and after the tree edges over the adjusted capacity.
From r05 on, WNS and hold are sign-off's where a whole run stands behind
them (marked s), else the flow's on extracted wires. DRC counts the sign-off
deck's violations, or the router's where no deck ran (marked r). Area is the
standard-cell area without macros.

=====  ========  ==========  =========  ========  ========  ==========  ====  ============  =============================
run    commit    stage       WNS        TNS       hold WNS  overflow    DRC   area (mm2)    record
=====  ========  ==========  =========  ========  ========  ==========  ====  ============  =============================
r01    cc3f34d   synthesis   (-1.48)    -         -         -           -     1.486         r01_first_synthesis.rst
r02    cc3f34d   placement   -2.127     -73.8     -0.414    16,463      -     1.868         r02_first_placement.rst
r03    583cb37   placement   +0.233     0.0       +0.001    2,080       -     1.975         r03_fenced_placement.rst
r04    a8ce10e   clock tree  +0.060     0.0       +0.049    3,333       -     2.028         r04_clock_tree.rst
r05    cf912c6   sign-off    +0.020 s   0.0       +0.064 s  4,228       0     2.057         r05_first_route.rst
r06    69d99f7   sign-off    +0.241 s   0.0       +0.003 s  1,545       0     2.047         r06_gap_routing.rst
r07    3bfccd6   route       +0.347     0.0       +0.085    1,678       0 r   2.066         r07_bottom_channel.rst
r08    3bfccd6   placement   -0.064     -0.187    +0.007    2,666       -     1.977         r08_routability_placement.rst
r09    bbefa87   glob route  -1.238     -1.238    +0.051    2,595       -     2.053         r09_coefficient_fence.rst
r10    bbefa87   placement   -2.956     -143.7    -         11,256      -     1.970         r09_coefficient_fence.rst
r11    aaba680   route       -0.178     -0.827    +0.055    1,453       0 r   -             r11_readback.rst
r12    bbefa87   route       +0.393     0.0       +0.075    2,160       0 r   2.038         r12_timing_correlation.rst
r13    e624d4f   sign-off    +0.196 s   0.0       +0.056 s  2,975       0     2.064         r13_netlist_freeze.rst
r14    e624d4f   ECO, B      +0.195 s   0.0       +0.056 s  -           0     2.065         r14_revision_b_eco.rst
r15    a0c47f9   release     +0.196 s   0.0       +0.056 s  2,975       0     2.064         r15_release.rst
r16    b6ba0c2   sign-off    +0.153 s   0.0       +0.067 s  4,181       0     2.094         r16_boundary_cells.rst
r17    58ee972   release     +0.153 s   0.0       +0.067 s  4,181       0     2.094         r17_release.rst
r18    2d7c766   ECO, C      +0.153 s   0.0       +0.067 s  -           0 r   2.095         r18_revision_c_eco.rst
r19    2f50f77   release     +0.153 s   0.0       +0.067 s  4,181       0     2.095         r19_release.rst
r20    81fb0bc   route, 133  +0.088     0.0       +0.061    3,297       0 r   2.107         r20_grade_trial.rst
r21    81fb0bc   sign-off    +0.096 s   0.0       +0.084 s  3,297       0     2.107         r21_grade_signoff.rst
r22    83843e6   RTL check   -          -         -         -           -     -             r22_rtl_pairing.rst
r23    83843e6   release     +0.096 s   0.0       +0.084 s  3,297       0     2.107         r23_release.rst
r24    25c2a42   release     +0.183 s   0.0       +0.082 s  2,098       0     2.093         r24_port_repair.rst
r25    8b62714   release     +0.183 s   0.0       +0.082 s  2,098       0     2.093         r25_release_bars.rst
=====  ========  ==========  =========  ========  ========  ==========  ====  ============  =============================

r07 and r08 were trials on the settings of 3bfccd6 with one change each
(a 260 um bottom channel, routability-driven placement) and were not kept.
r09 and r10 were trials on the settings of bbefa87 (the coefficient table in
a fence at the east end of the bottom channel, then with its registers in a
grid) and were not kept. r09 stopped at the global route after the tree,
whose routes its timing is read on.
r11 read the coefficient table back in two steps (an RTL trial on aaba680
with the outline fixed) and was not kept.

r15 rebuilt both revisions from a clean checkout and repeats r13 (revision
A, shown) and r14 (revision B) figure for figure.
r16 laid revision A out again from the frozen netlist with cells at the pins
and spare cells, and made revision B again by the ECO. Its sign-off runs
left out the checks of the unchanged RTL in revision A and all but the
recorded figures and the frozen check in revision B.
r17 rebuilt both revisions from a clean checkout with the release bars and
repeats r16 figure for figure.
r18 made revision C from r16's revision B by the metal-only ECO. Its
sign-off runs left out the decks (DRC and LVS passed in the release run).
r19 rebuilt the three revisions from a clean checkout with the release bars
and repeats r16 and r18 figure for figure (revision C shown in its row).

The WNS of r01 is synthesis's slack by ideal clocks and fan-out wires before
any repair, in parentheses because no layout stands behind it.
r20 laid out the 133 MHz grade at 7.5 ns: a trial with revision C's RTL and
release 1.2's flow, then six attempts, each judged at the global route and
routed; the row is attempt 7, the grade's layout. Its times are at 7.5 ns.
r21 ran the grade's own checks and sign-off without the decks on r20's
layout; its RTL comparison failed (pending, 'tool:').
r22 ran sign-off's RTL comparison alone on revisions B and C, variants of
their RTL and the grade's floorplan netlist, with the default and two other
draws, to find why revision C's product registers go unpaired.
r23 rebuilt the three revisions and the grade from a clean checkout with
the release bars; the row is the grade's, and revisions A, B and C repeat
r19 figure for figure. Revision C and the grade failed the release (run
record).
r24 laid the register-port repair out in every configuration: revision A
from the repaired RTL on release 1.2's pins, revisions B and C by their
ECOs on it, and the grade again; the row is revision A's, signed off with
the release bars on the development build (run record).
r25 signed off run r24's layouts again with the release bars, after the
bench's clear sweep caught the mutant that had left revision B and the
grade under the bar; the row is revision A's (run record).
