============
Verification
============

The block is verified at its ports against a reference model written from the
specification. The model (``model/che_model.py``) is cycle-exact for the clk
domain. From the case files in ``tests/cases/`` it writes, for each bench run,
the carrier stream with the expected output of every cycle and a script for the
register host (``make cases``, into ``build/cases/``). The testbench
(``tb/che_tb.sv``) drives both clocks, both resets, the carrier bus and the
register port, compares every ``est_`` port in every cycle, and checks the
handshake by its rules. It was written from the specification and the
interface description, not from the RTL.

Bench runs
==========

==============  ==========================================================================
run             what it covers
==============  ==========================================================================
workload        16K SP3_2, nine symbols back to back across the symbol counter's wrap:
                throughput, L0 and the literal worst latency (R1, R2, S4)
patterns        SP8_2, SP16_2, SP6_2, SP12_2, SP24_2 (16K) and SP4_4 (8K) in steady
                state, extreme blend, boost and noise-shift settings, random and unit
                taps, a channel step that drives e past the 12-bit range (R1)
gaps            random and long ``car_valid`` gaps, symbols back to back or apart, at
                SP3_2, SP4_4 and SP32_2, checked from carrier 0, a symbol jump (R2, S4)
restart         a restart in every warm-up phase for Dy = 2 and 4 by every cause,
                dropped pairs, SP32_2 to SP3_2 back to back, SP32_4 latency (R3, R7)
commit          commit while running (rejected), while draining (waits), when stopped,
                the new row in use after the restart (R8, S5)
regs            every reset value, all 1,024 addresses, every field, sign extension,
                read-only registers, STATUS write-1-to-clear and busy (R4)
reset_clk       ``rst_n`` at its minimum length in mid-traffic and at every cycle of a
                register transfer, the first accepted carrier 0, a slow host across the
                reset (R5, S1)
reset_reg       ``reg_rst_n`` in each cycle of a transfer, with and without traffic, a
                request raised during the reset (R4, S1)
reset_both      both resets together, in mid-traffic and in each cycle of a transfer
corners         the specification's corner readings: jump flags, the dither at b = 0,
                COMMIT above row 16, nested abandons that queue several flushes
==============  ==========================================================================

All ten runs take about 11 s in Verilator through the sign-off command's bench
check. The workload prints ``FIGURE carriers_per_cycle 1.9999``,
``FIGURE latency_cycles 10`` (L0, at Dx = 3) and
``FIGURE latency_worst_cycles 17`` (the symbol tail at SP3_2).

Other checks of our own
=======================

* ``tests/test_noise_average.py`` feeds steady and noisy noise powers through
  the model's P update and checks that the average settles within half a step
  of the mean (design review S6). With ``--no-dither`` it fails, as it must.
* The four-state run (``make fourstate``) simulates the RTL from unknown state
  and fails if any control output is unknown once the resets have acted.

Mutants and coverage
====================

The mutant check of the sign-off command runs in CI. On the RTL of commit
bdfe091 it caught 27 of 30 mutants over all modules and 19 of 20 in control
logic (90% and 95%), and the runs reach 100% of the lines and 99% of the
branches. Of the four survivors, three cannot be shown by any stimulus that
the specification allows, as argued here:

* A lost reset of ``u_pex.u_trigger.virtual_weight``. Its bits only reach an
  output during a symbol tail, and after ``rst_n`` a tail follows only a
  complete symbol, by which time the delay line has been refilled from a
  register that is reset.
* ``second_valid & (~drain | push)`` stuck at 0 in ``che_store``. It only acts
  while the write buffer holds two entries, which the specification's
  no-overflow argument shows never happens.
* The upper bound of the coefficient-table address range stuck at 1 in
  ``che_regs``. Addresses 0x210 to 0x3FF then take the coefficient path, which
  reads 0 and writes nothing, as the register path does. The only change is one
  clk cycle of acknowledge delay, inside the interface's bound.

The fourth came with the restructured interpolator and is still open:
``~select_fill[w]`` stuck at 1 in ``u_lane2.u_fi.pick_same``. It ORs the old
window entry into an operand in a cycle in which that window is being filled
by the first pilot of a symbol. By our reading no pair with estimates is
computed from a window in its fill cycle, since a symbol's first trigger comes
A pairs after its carrier 0 and the tail of the symbol before uses the other
window. That reading has not been confirmed by a probe, so the survivor stays
listed until a test shows it or a proof rules it out.

Not covered yet
===============

Revision B (the model ignores ``car_impulse``), scan shift and test mode, the
shift-mode reset length, a STATUS clear in the same cycle as an event and a
register write in the cycle of a carrier 0 (the clock crossing fixes no cycle
for either), and gate-level runs.
