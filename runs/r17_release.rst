r17: release 1.1, both revisions from a clean checkout with the release bars
============================================================================

A fresh clone of b6ba0c2, with an empty build folder and an empty home, ran
``make release``: the flow at 8 threads, every own check, the ECO, the model
comparison of both revisions and both sign-off runs with ``--release -j 12``.
Before the sign-off runs began, the clone was moved on to 58ee972, which
changes only ``runs/signoff.csv`` (the figures of run r16) and no input of
the build. Release 1.1 is 58ee972. The commits after it change only
documents and run records.

The clean build repeats r16 exactly. Its synthesized netlist, routed DEF and
netlist, and revision B's routed DEF and list of ECO changes are byte for
byte those of the build behind r16, and the record check of both
configurations passed against ``runs/signoff.csv``. The whole run took 88
minutes, each sign-off run about 28 minutes of DRC on a machine with nothing
else running, against 90 minutes for the same deck in r16 on a loaded one.

::

  port_nets: 376 ports, longest pin net 29.6 um (reg_clk), largest capacitance 21.21 fF (reg_clk)
  PASS compare-views: 376 ports, every difference within +25 ps       (revision A)
  PASS compare-views: 376 ports, every difference within +25 ps       (revision B)
  PASS  drc          3 of 3 items passed, 1596 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed, 751 s
  PASS  drc          3 of 3 items passed, 1697 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults

============================================  ================  ================
figure                                        A                 B
============================================  ================  ================
verdict, make release (--release)             PASS (30)         PASS (31)
setup WNS, slow (ns)                          +0.153            +0.153
hold WNS, fast (ns)                           +0.067            +0.067
shift setup and recovery WNS, slow (ns)       +0.179            +0.179
clock skew / port skew (ns)                   0.378 / 0.270     0.379 / 0.270
DRC violations, LVS                           0, pass           0, pass
IR drop                                       0.21%             0.22%
power on the workload (mW)                    155.0             158.1
placed cells                                  141,945           141,992
frozen database, goal of at most 200          -                 pass, 125
coverage, lines / branches                    100% / 99.0%      100% / 99.3%
mutants, all / control                        86.7% / 95%       86.7% / 95%
============================================  ================  ================

Revision A's mutant score is 86.7% here (26 of 30 caught) against 90% in
r15, on the same RTL and bench, and passes the 85% bar. Why the two runs
differ was not looked into, and the survivors, listed in the run's
``mutants.csv``, were not analysed in this run.
