==========================================
r08: routability-driven placement (trial)
==========================================

The flow of commit 3bfccd6 with ``-routability_driven`` added to both global
placements, 4 threads, stopped after placement. The placer then inflates
cells where its own route estimate is crowded, which was meant to spread the
coefficient table's selection trees in the bottom channel.

====================================  ============  ============
figure after placement                r06 setting   r08
====================================  ============  ============
setup WNS, ns (functional, ideal)     +0.235        -0.064
congested gcells, horizontal          450           641
congested gcells, vertical            244           2,025
====================================  ============  ============

The r06 column is the placement of the same settings without the option
(4 threads). The inflated cells pushed logic into the column gaps' mouths and
the input strip, where the vertical overflow tripled, so the run was stopped
and the option was not kept. No clock tree or routing was run.
