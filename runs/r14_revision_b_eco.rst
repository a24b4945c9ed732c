r14: revision B by ECO on the netlist freeze
============================================

``make eco`` on r13's routed database (commit e624d4f's flow, ECO scripts
of e26ea42 and later), then ``signoff run signoff/che_b.toml --record -j 12``
(97 minutes). The ECO synthesizes revision B's RTL, lists the changed
registers by equivalence in rounds (25 points in two rounds: 13 registers
whose next state changed and the data and reset pins of the 6 new flops),
copies their cones from revision B's netlist while reusing 39 nets of
revision A that a SAT proof shows equal, and removes the 37 cells of A left
without a load. The new flops are scan flops in chain 2 on ungated clk leaves
below the fanout limit, and ``car_impulse`` gets a port buffer and a
repeater. Incremental global and detailed routing, fill and the GDS follow.

::

  cells added 101 moved 0 resized 0 removed 37
  slack              rev A     rev B
  slow setup         0.094     0.094
  fast hold          0.056     0.056
  u_pex loop         1.163     1.142
  u_lane1 loop       0.842     0.840
  u_lane2 loop       0.817     0.812
  SIGNOFF FAIL che_b (not signed off): 28 passed; failed: power, ir

============================================  =============  =============
figure                                        r13 (A)        r14 (B)
============================================  =============  =============
setup WNS, slow, sign-off (ns)                +0.196         +0.195
hold WNS, fast, sign-off (ns)                 +0.056         +0.056
shift setup WNS, slow, sign-off (ns)          +2.212         +2.189
clock skew / port skew, sign-off (ns)         0.379 / 0.140  0.380 / 0.140
DRC, LVS                                      0, pass        0, pass
frozen (ports, pins, outline, clock tree,     -              pass
placement), goal of at most 200 instances                    138
placed cells                                  140,319        140,383
coverage, lines / branches                    100% / 99.0%   100% / 99.3%
mutants, all / control                        90% / 95%      86.7% / 95%
============================================  =============  =============

The power and ir checks failed on our configuration, not on the design:
revision B's configuration included revision A's feed-point file, whose
workload names revision A's bench run (``test=workload``), and revision B's
bench calls it ``test=workload,cases=cases_b``. The file for revision B is
now written with that run (``signoff/che_b.power.toml``), and power and ir
were run again alone (``--only power,ir``, 15 minutes): both pass, with
157.6 mW on revision B's workload and a static drop of 0.19% (2.30 mV).
Revision B therefore has no SIGNOFF PASS from one whole run yet.

The equivalence checker proves the ECO's netlist equal to revision B's RTL (``make
eco-equiv``), and the scan shift passes on all 16 chains. No register stage
was added and the arbiter loops lost at most 21 ps.
