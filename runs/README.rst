====
Runs
====

One row per run that decided something. Times in ns at the slow corner
(1.08 V, 125 C) in the functional mode, with 5% derates and the
specification's uncertainty. Hold before the clock tree is with ideal clocks, and after it at the fast
corner.
Overflow counts the global router's gcell edges over capacity. Area is the
standard-cell area without macros.

=====  ========  ==========  =========  ========  ========  ==========  ====  ============  =============================
run    commit    stage       WNS        TNS       hold WNS  overflow    DRC   area (mm2)    record
=====  ========  ==========  =========  ========  ========  ==========  ====  ============  =============================
r01    cc3f34d   synthesis   (-1.48)    -         -         -           -     1.486         r01_first_synthesis.rst
r02    cc3f34d   placement   -2.127     -73.8     -0.414    16,463      -     1.868         r02_first_placement.rst
r03    583cb37   placement   +0.233     0.0       +0.001    2,080       -     1.975         r03_fenced_placement.rst
r04    a8ce10e   clock tree  +0.060     0.0       +0.049    3,333       -     2.028         r04_clock_tree.rst
=====  ========  ==========  =========  ========  ========  ==========  ====  ============  =============================

The WNS of r01 is synthesis's slack by ideal clocks and fan-out wires before
any repair, in parentheses because no layout stands behind it.
