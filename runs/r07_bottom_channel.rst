=====================================
r07: a higher bottom channel (trial)
=====================================

The flow of commit 3bfccd6 from synthesis to the final views, with the bottom
channel raised from 230 to 260 um, 4 threads. The other four channels shrink
from 163.5 to 156.0 um, since the outline is fixed. The aim was to give the
coefficient table's selection wires more horizontal tracks (r06).

===========================================  ============  ============
figure                                       r06 setting   r07
===========================================  ============  ============
global route over adjusted capacity, tracks  2,059 (*)     2,119
gcell edges                                  1,670 (*)     1,678
extracted slow setup WNS, ns                 +0.283 (*)    +0.347
extracted fast hold WNS, ns                  +0.055 (*)    +0.085
router violations                            0             0
===========================================  ============  ============

(*) the settings of commit 3bfccd6 at 4 threads, before its CI run (r06 gives that run).

The bottom channel came clear, but channels 1 and 3 under both history
columns now overflow horizontally by about as much (300 to 340 tracks each
under H1 and H2 in channel 1, 290 under H2 in channel 3). The demand only
moved, so the setting was not kept.
