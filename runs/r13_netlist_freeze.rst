r13: netlist freeze of revision A, whole sign-off run
=====================================================

Commit e624d4f, ``make final`` at 6 threads, then ``signoff run
signoff/che.toml --record -j 10`` (89 minutes). This layout is revision A's
netlist freeze and the start database of revision B's ECO. Against r06 it
holds the pilot store's rule for writes across an abandon (RTL), the core
fixed to the frozen outline, and the routed timing read as sign-off reads it
with a repair margin of 0.05 ns instead of 0.6 ns (r12).

::

  SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  func extracted slow setup wns 0.094 tns 0.000      (the flow's last timing)
  func extracted fast hold wns 0.056 tns 0.000

==============================================  =============  =============
figure                                          r06 (69d99f7)  r13 (e624d4f)
==============================================  =============  =============
setup WNS, slow, sign-off (ns)                  +0.241         +0.196
setup WNS, slow, the flow's last timing (ns)    +0.608         +0.094
hold WNS, fast, sign-off (ns)                   +0.003         +0.056
hold WNS, fast, the flow's last timing (ns)     +0.066         +0.056
shift setup WNS, slow, sign-off (ns)            +1.389         +2.212
clock skew, sign-off (ns)                       0.294          0.379
port skew, sign-off (ns)                        -              0.140
clk register spread, slow, routed (ns)          0.302          0.376
SRAM clock lead, slow (ns)                      0.643          0.719
global route over adjusted capacity             1,871 / 1,545  3,874 / 2,975
(tracks / edges), after the tree
router and sign-off DRC                         0 / 0          0 / 0
IR drop                                         0.16%          0.18% (2.20 mV)
power on the workload (mW)                      152.4          154.5
synthesized cells                               117,220        117,973
placed cells, sign-off                          138,864        140,319
cell area (mm2)                                 2.047          2.064
mutants, all / control                          90% / 95%      90% / 95%
coverage, lines / branches                      100% / 98.99%  100% / 98.99%
==============================================  =============  =============

The flow's last timing now never reads a setup end more than 19 ps above
sign-off (r12), and hold at the fast corner agrees to the picosecond. Its
worst setup end reads 0.10 ns below sign-off's, on logic-deep paths whose
short nets this extraction gives 5 to 15% more capacitance, so the two worst
setup figures do not yet agree within 50 ps. The worst hold is inside the
block (``u_coef.coef_read_data[6]``), and no port path is among the worst
hold ends at any corner.

The overflow is higher than r06's although the detailed route is clean. The
RTL change moved synthesis by 753 cells, and placement on one seed puts more
of the coefficient table's read-back and selections in the bottom channel
(``route_overflow`` in the pending list, r09 to r11). The clk register
spread at the slow corner grew from 0.130 ns after the tree to 0.376 ns routed, in the gated
trees of coefficient-table rows whose trunks run along the same channel
(r12). That is open.

The routed layout is ``r13_routed.png``. Not run here: the strict antenna
deck of the closing notes, and DRC with the density rules.
