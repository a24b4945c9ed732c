r19: release 1.2, revisions A, B and C from a clean checkout with the release bars
==================================================================================

A fresh clone of 2d7c766, with an empty build folder and an empty home, ran
``make release``: the flow at 8 threads, every own check, revision B's ECO,
revision C's metal-only ECO with its equivalence, scan, chain and mask checks
(the mask fault included), the model comparison of the three revisions and
the three sign-off runs with ``--release -j 12``. Before the sign-off runs
began, the clone was moved on to 2f50f77, which adds only revision C's
figures to ``runs/signoff.csv`` (run r18) and no input of the build. Release
1.2 is 2f50f77. The commits after it change only documents, run records and
the table of tools.

The clean build repeats the development build exactly: revision A's
synthesized netlist, routed DEF and netlist, revision B's routed DEF and list
of ECO changes, and revision C's synthesis, routed DEF and netlist, list of
changes and chain record are byte for byte those behind r16 and r18, so
revisions A and B are those of release 1.1. The whole run took 138 minutes,
with a CI run of the same commit beside it for its first 40 minutes.

::

  SCAN PASS: 16 chains, 874 shifts of 40 ns                              (revision C)
  PASS scan: ... 12110 flops in all, 177 spare flops idle, stitched: spare_channel1_04_flop in 2 spare_channel1_05_flop in 2
  MASKS PASS: metal and via masks only                                   (B against C)
  MASKS FAIL: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing change   (A against B, the fault)
  port_nets: 376 ports, longest pin net 29.6 um (reg_clk), largest capacitance 21.21 fF (reg_clk)   (each revision)
  PASS compare-views: 376 ports, every difference within +25 ps         (each revision; +1.8 ps at most)
  PASS  drc          3 of 3 items passed, 1624 s                         (revision A)
  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed, 783 s                          (revision B)
  PASS  drc          3 of 3 items passed, 1708 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       8 of 8 items passed, 738 s                          (revision C)
          note: clock_tree: frozen.except allows 2 changes
  PASS  drc          3 of 3 items passed, 1686 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          10 of 10 items passed, 1718 s
  PASS  rtl          7 of 7 items passed, 2049 s
          note: not a full proof: 2019 of 40658 compare points rest on 20000 random cycles
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS che_c: 31 passed; not applicable: rebuilt, levels, faults

===========================================  ================= ================= =================
figure                                        A                 B                 C
===========================================  ================= ================= =================
verdict, make release (--release)             PASS (30)         PASS (31)         PASS (31)
setup WNS, slow (ns)                          +0.153            +0.153            +0.153
hold WNS, fast (ns)                           +0.067            +0.067            +0.067
shift setup and recovery WNS, slow (ns)       +0.179            +0.179            +0.179
clock skew / port skew (ns)                   0.378 / 0.270     0.379 / 0.270     0.379 / 0.271
DRC violations, LVS                           0, pass           0, pass           0, pass
IR drop                                       0.21%             0.22%             0.22%
power on the workload (mW)                    154.96            158.11            158.12
placed cells                                  141,945           141,992           141,992
cells added, removed, resized, moved          -                 86, 39, 0, 0      0, 0, 0, 0
frozen database                               -                 pass (7 items)    pass (8 items,
                                                                                  base layers too)
spares used                                   -                 -                 12 of 1,074
nets routed again                             -                 -                 42 (sign-off's count)
masks changed against the start              -                 base layers       Metal2-5, Via1-4
mutants, all / control                        90% / 95%         86.7% / 95%       90% / 95%
===========================================  ================= ================= =================

Revision A's mutant score is 90% here and 86.7% in r17, and revision B's
86.7%, for the reason given in the verification document (Mutant
survivors): the sign-off command's own proof of mutant 13 finishes within its
time limit in some runs only.
