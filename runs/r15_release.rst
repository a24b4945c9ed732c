r15: release 1.0, both revisions from a clean checkout
======================================================

Release 1.0 is commit a0c47f9. A fresh clone of it, with an empty build
folder and an empty home, ran ``make signoff``: the flow at 6 threads, every
own check, the ECO, and both sign-off runs at ``-j 12``. The release bars
were applied by ``make release`` from a fresh clone of efae0b1, which runs
the same build and both sign-off runs with ``--release``. What sign-off reads
is the same at both commits but for one row of the project's own in
``signoff/pending``. The commits between them add the view comparison
script, the read-order proof and documents.

The clean build repeats the netlist freeze exactly. Its synthesized netlist,
routed DEF and netlist, and revision B's routed DEF and list of ECO changes are
byte for byte those of the build behind r13 and r14, so the figures below
equal theirs, and the record check of both configurations passed against
``runs/signoff.csv``.

::

  make release, efae0b1
  PASS  slack        39 of 39 items passed, 392 s
  PASS  drc          3 of 3 items passed, 1418 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed, 662 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults

  make signoff, a0c47f9
  PASS  drc          3 of 3 items passed, 5093 s
  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed, 606 s
  PASS  drc          3 of 3 items passed, 4637 s
  SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults

============================================  =============  =============
figure                                        A              B
============================================  =============  =============
verdict, make signoff (a0c47f9)               PASS (30)      PASS (31)
verdict, make release (efae0b1)               PASS (30)      PASS (31)
setup WNS, slow (ns)                          +0.196         +0.195
hold WNS, fast (ns)                           +0.056         +0.056
shift setup WNS, slow (ns)                    +2.212         +2.189
clock skew / port skew (ns)                   0.379 / 0.140  0.380 / 0.140
DRC violations, LVS                           0, pass        0, pass
IR drop                                       0.18%          0.19%
power on the workload (mW)                    154.5          157.6
placed cells                                  140,319        140,383
frozen database, goal of at most 200          -              pass, 138
coverage, lines / branches                    100% / 99.0%   100% / 99.3%
mutants, all / control                        90% / 95%      86.7% / 95%
============================================  =============  =============

``make release`` took 71 minutes in all (the two sign-off runs 24 and 31
minutes). ``make signoff`` took 3 hours 3 minutes, the sign-off runs 85 and 78
minutes, most of them in DRC (85 and 77 minutes against 24 and 27 in the
release run, on the same GDS). ``signoff run --release`` was not repeated on
a0c47f9 itself, because at these DRC times it could take up to three more
hours.

The project's own open items in ``signoff/pending`` (``route_overflow`` and
``latency_literal`` at efae0b1, and ``view_model_optimism`` added after it)
are not sign-off checks, so the release bars did not fail on them. They stay open with their figures.
``make compare-views`` is not part of ``make signoff`` and fails, as listed.
