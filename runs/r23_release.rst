r23: the release run of revisions A, B and C and the 133 MHz grade
===================================================================

A fresh clone of 83843e6, with an empty build folder and an empty home, ran
``make release``: the flow at 8 threads, every own check, revision B's ECO,
revision C's metal-only ECO with its checks, the model comparison of the
three revisions, their sign-off runs with ``--release -j 12``, the digests of
their layouts against run r19's, and then the grade's layout, own checks and
sign-off run under the same bars. The whole run took 160 minutes and ended
with exit status 2, since two sign-off runs failed. Release 1.3 is therefore
not declared.

Revisions A, B and C
--------------------

Their layouts are run r19's (``DIGESTS PASS: 0 of 6 differ``: routed DEF byte
for byte, GDS equal but for the stream dates), and every figure below equals
run r19's.

::

  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults
  FAIL  rtl          5 of 6 items passed, 1874 s                           (revision C)
          fail registers: 509 of 9868 registers' next states differ from the RTL: u_lane1.u_fi.u_sum_im0.carry_row[10] ...
          note: 2242 registers of the RTL have no partner: impulse_off, u_lane2.u_fi.u_sum_im1.product[195] ...
  SIGNOFF FAIL che_c (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults
  DIGESTS PASS: 0 of 6 differ

Revision C fails only on the RTL comparison, which its pending row
``che_c:rtl:registers`` holds; under the release bars an open item fails.
Run r22 found that the comparison pairs the product registers with some of
its draws only; ``make eco-c-equiv`` passed in this run, as before.

The grade
---------

The grade's routed DEF is byte for byte the one that CI built from a clean
clone of 35b5e00 (the same inputs of the build), and its figures equal run
r21's. Its own checks passed:

::

  SCAN PASS: 16 chains, 866 shifts of 40 ns
  PASS scan: 16 chains of 802 ... 801 81 flops (chain 15 on reg_clk), 12110 flops in all, 179 spare flops idle
  make GRADE=che_133 equiv: the RTL job and the layout job exit 0
  PASS lef: 376 signal pins with antenna figures, TopMetal2 free, ...
  port_nets: 376 ports, longest pin net 30.1 um (car_re1[4]), largest capacitance 21.50 fF (reg_clk)
  bench sweep: 33 of 33 runs pass, 7.5 to 8.0 ns
  SUPPLY PASS: 5 items compared, none differs
  PASS compare-views: 376 ports, every difference within +25 ps

Its sign-off run failed on two checks:

::

  ERROR mutants      0 of 1 items passed, 48 s
          error run: the bench did not start: prlimit: failed to execute
          .../signoff/che_133/mutants/bench0/test=patterns,cases=cases_c.sh: Text file busy
  PASS  frozen       4 of 4 items passed, 546 s
  PASS  drc          3 of 3 items passed, 1295 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          10 of 10 items passed, 1299 s
  FAIL  rtl          5 of 6 items passed, 1793 s
          fail registers: 504 of 9870 registers' next states differ from the RTL ...
  SIGNOFF FAIL che_133 (not signed off): 29 passed; failed: mutants, rtl; not applicable: rebuilt, levels, faults

The RTL comparison is the pending item ``che_133:rtl:registers``. The mutant
check did not run: the sign-off command could not start one of its own bench
scripts ("Text file busy", the script still open for writing when it was
started). ``signoff run signoff/che_133.toml --only mutants`` with its own
output folder, on the same build right after, passed in 206 s: 26 of 30
(86.7%) and 19 of 20 in control logic (95%), the survivors of run r21. That
rerun is no part of the release run, which stays failed on this check.

The stricter antenna deck (``make antenna-strict``, with ``VIEW_SOURCE`` at
a folder holding a copy of the grade's GDS from this run) found no
violation in 36 minutes at 4 threads:

::

  0 violations of 0 rules, 0 distinct gates
  0 violations have a ratio beyond 1.10 times their rule's limit (220 for a limit of 200)

==========================================  ============  ============  ============  ============
figure                                      A             B             C             grade
==========================================  ============  ============  ============  ============
verdict, ``make release`` (--release)       PASS (30)     PASS (31)     FAIL: rtl     FAIL: rtl,
                                                                                      mutants
setup WNS, slow, func (ns)                  +0.153        +0.153        +0.153        +0.096 (7.5)
hold WNS, fast (ns)                         +0.067        +0.067        +0.067        +0.084
shift setup and recovery WNS, slow (ns)     +0.179        +0.179        +0.179        +1.179
clock skew / port skew (ns)                 0.378/0.270   0.379/0.270   0.379/0.271   0.361/0.249
clk register spread, slow, routed (ns)      0.376         frozen        frozen        0.362
global-route overflow (tracks)              4,181 edges   incremental   incremental   3,297
DRC violations, LVS                         0, pass       0, pass       0, pass       0, pass
IR drop                                     0.21%         0.22%         0.22%         0.23%
power on the workload (mW)                  154.96        158.11        158.12        169.32
placed / synthesized cells                  141,945 /     141,992 /     141,992 /     141,695 /
                                            117,973       117,043       117,456       118,467
coverage, lines / branches                  100 / 98.99   100 / 99.26   100 / 99.26   100 / 99.27
mutants, all / control                      90 / 95       86.7 / 95     90 / 95       error (86.7 /
                                                                                      95 alone)
==========================================  ============  ============  ============  ============

Revision A's overflow row gives the gcell edges (4,181 edges over by 5,873
tracks); the grade's is the tracks over the adjusted capacity on 2,717
edges. The register spread is the project's own measure (``make
clock-report``).
