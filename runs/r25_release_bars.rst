r25: sign-off with the release bars after the bench's clear sweep
=================================================================

Run r24's layouts stand unchanged: ``make check-digests`` holds revisions A,
B and C to ``runs/r24_digests.txt`` and the grade was not laid out again.
What changed is the bench. Run r24's mutant check left mutant 4 alive in
every configuration, a register port that performs a served access again
while it still sees the forwarded request high, and it took revision B and
the grade under the bar of 85%. The regs run gained a clear sweep (commit
2549941) that breaks a symbol in progress 0, 1 or 2 clk cycles after the
rise of a STATUS clear's ``reg_ack``, at eight clock phases. ``make
bench-repeat-fault`` applies the mutation as a patch, and the regs run fails
on it at 8.0 ns and at 7.5 ns (verification document, Mutant survivors).

Sign-off
--------

Each configuration ran alone with ``--release -j 10`` and its own output
folder, on the development build that made run r24's layouts, with the
bench's traces written again by ``make cases cases-b cases-c``.

===============  ========  =================================================  ========
configuration    commit    verdict with the release bars                      time
===============  ========  =================================================  ========
grade, first     2549941   SIGNOFF FAIL on mutants alone: the check caught    48 min
                           26 of 30 and the pending row
                           ``che_133:mutants:all`` had nothing left to hold
grade            8b62714   SIGNOFF PASS, 31 checks                            38 min
revision B       8b62714   SIGNOFF FAIL on the record check alone: the        40 min
                           recorded ``eco_cells_changed`` was release 1.2's
                           125, the ECO of run r24 changes 151
revision A       8b62714   SIGNOFF PASS, 30 checks                            38 min
revision C       5bdd49e   SIGNOFF FAIL on the RTL comparison alone, 30       41 min
                           checks passing: the pending 'tool:' row
                           ``che_c:rtl:registers`` fails under the bars
revision B       5bdd49e   SIGNOFF PASS, 31 checks                            30 min
===============  ========  =================================================  ========

The rows ``che_133:mutants:all`` and ``che_b:mutants:all`` left
``signoff/pending`` at 8b62714. A run of the frozen and goals checks with
``--record`` wrote revision B's ECO count (151) at 5bdd49e; revision C has
no goal on that figure.

Lines from the reports::

  che      PASS  mutants      90 % (at least 85), 27 of 30 caught; 90 % (at least 70), 18 of 20 caught
  che      PASS  rtl          7 of 7 items passed
  che      SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  che_133  PASS  mutants      90 % (at least 85), 27 of 30 caught; 90 % (at least 70), 18 of 20 caught
  che_133  PASS  frozen       4 of 4 items passed
  che_133  SIGNOFF PASS che_133: 31 passed; not applicable: rebuilt, levels, faults
  che_b    PASS  mutants      86.667 % (at least 85), 26 of 30 caught; 90 % (at least 70), 18 of 20 caught
  che_b    FAIL  record       fail eco_cells_changed: 151, recorded as 125 (within 2.5)
  che_b    PASS  record       19 of 19 items passed   (second run, at 5bdd49e)
  che_b    SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults
  che_c    PASS  mutants      90 % (at least 85), 27 of 30 caught; 90 % (at least 70), 18 of 20 caught
  che_c    PASS  frozen       8 of 8 items passed
  che_c    FAIL  rtl          fail registers: 509 of 9868 registers' next states differ from the RTL
  che_c    SIGNOFF FAIL che_c (not signed off): 30 passed; failed: rtl

Survivors: mutants 0, 3 and 8 over all modules and 97 and 101 in control
logic in revisions A and C and the grade, and mutant 13 besides in revision B,
whose proof of the lost reset of ``pair_offset0`` ran out of time. Mutant 4
is caught in all four.

===========================  ==========  ==========  ==========  ==========
figure (sign-off)            revision A  revision B  revision C  grade
===========================  ==========  ==========  ==========  ==========
setup, slow corner (ns)      +0.183      +0.182      +0.182      +0.265
hold, fast corner (ns)       +0.082      +0.082      +0.082      +0.084
shift setup, slow (ns)       +0.949      +0.941      +0.941      +1.114
clock skew (ns)              0.288       0.288       0.288       0.300
port skew (ns)               0.188       0.188       0.188       0.187
static IR drop               0.19%       0.19%       0.19%       0.25%
power on the workload (mW)   156.22      159.39      159.41      170.38
lines covered                99.83%      99.83%      99.83%      99.83%
branches covered             99.00%      99.01%      99.02%      99.02%
===========================  ==========  ==========  ==========  ==========

The grade's times are at 7.5 ns. DRC (without the kit's extra rules and
density, as the release bars run it on over 10,000 cells) found 0
violations and LVS passed in every configuration that ran.

Revision C's RTL comparison, tried again
----------------------------------------

``signoff run signoff/che_c.toml --only rtl`` ran again at 2549941 with the
installed signoff 1.6d and failed as in run r24: 509 of 9,868 registers
differ, all behind the 2,240 product registers that it leaves unpaired, with
2,242 registers on each side without a partner. A second run named the CTRL[1]
register in ``[[retimed]]`` as the command's reading of the RTL names it
(``impulse_off``, not ``u_regs.impulse_off``), and gave the same 509. The
configuration was left as it was, and the row ``che_c:rtl:registers`` stays
'tool:'.

The stricter antenna deck
-------------------------

``make antenna-strict`` ran on the hand-off GDS of revisions A, B and C and
on the grade's routed GDS of run r24, at four threads each:

============  ==========  =============
layout        violations  time
============  ==========  =============
revision A    0           55 min
revision B    0           66 min
revision C    0           46 min
grade         0           39 min
============  ==========  =============

CI
--

CI on a clean clone of 8b62714 passed (``make test``, about 60 minutes, with
sign-off runs beside it), ``make bench-repeat-fault`` among its targets:
the regs run failed on the patched RTL at 8.0 and 7.5 ns with the clear
sweep's message, as it must. Its mutant check of revision A caught 27 of 30
and 18 of 20.

What was not run
----------------

No clean ``make release`` from a fresh checkout ran on the repaired design;
the runs above used the development build. Revision C cannot pass the
release bars while ``che_c:rtl:registers`` is open.
