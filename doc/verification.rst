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
                the new row in use after the restart (R8, S5); COMMITs that wait for a
                symbol whose last pair comes after 12 gap cycles and for one that an
                odd index breaks after a gap, the tail checked on the old row, and 152
                STATUS reads placed just before a last or breaking pair, each at 8
                clock phases, all with busy = 1 (P3); then reg_clk at 20.003 ns, so
                that its phase against clk drifts through 13 ns, and 400 COMMITs with
                nothing in flight (rows 0 to 16 in turn), each acknowledged within 8
                reg_clk cycles, then every register read (P4)
regs            every reset value, all 1,024 addresses, every field, sign extension,
                read-only registers, STATUS write-1-to-clear and busy (R4); then 24
                STATUS clears, each met by a pair that breaks the symbol in progress
                0, 1 or 2 clk cycles after the clear's ``reg_ack`` rises, at eight
                clock phases, with order read as 1 afterwards
reset_clk       ``rst_n`` at its minimum length in mid-traffic and at every cycle of a
                register transfer, the first accepted carrier 0, a slow host across the
                reset (R5, S1, P2); then writes of CTRL, COMMIT and PN_SEED from a host
                that holds ``reg_req`` 0 to 5 cycles past ``reg_ack``, with ``rst_n``
                falling 1, 9 or 17 ns into each of those cycles (189 writes), each
                register then at its reset value, and the coefficients reloaded with
                no reject and five symbols (P1)
reset_reg       ``reg_rst_n`` in each cycle of a transfer, with and without traffic, a
                request raised during the reset (R4, S1)
reset_both      both resets together, in mid-traffic and in each cycle of a transfer
corners         the specification's corner readings: jump flags, the dither at b = 0,
                COMMIT above row 16, nested abandons that queue several flushes
abandon         writes across an abandon: carrier 0s and breaks by other indices in
                consecutive cycles with pilots in flight, breaks right after a symbol's
                last pair, at 16K SP3_2, 8K SP3_4 and 8K SP4_2, each followed by symbols
                up to weights
==============  ==========================================================================

The bench checks the handshake in every run by the rules of the interface
description. After ``rst_n`` falls, ``reg_ack`` may still rise at the first or
second rising reg_clk edge, for an access performed before the reset, and the
bench counts that transfer as done before the reset. An acknowledge at a later
edge while ``rst_n`` is low fails the run.

The abandon run gives its pairs index by index in consecutive cycles (the
``pairs`` command of the case files), and opens with the two streams at 16K
SP3_2, CTRL.run = 1 and ``car_symbol`` 0 that break the write buffer's
no-overflow argument when the pilot store carries out every write. The indices
0, 0, 0, 2, 4, 6, 8192, 0 bring its buffer to two entries, which no port shows.
With 8200, 0, 126, 0, 8192, 0 after pair 6 a read of word 1 meets a buffered
write of word 1, and on RTL without the rule for writes across an abandon the
run stops there with the store's assertion
``che_store: read of word 1 meets a buffered write`` (at 395,004 ns).

The eleven runs take 16 to 24 s in Verilator, depending on the machine's
load; the commit run is the longest at about 4 s. The workload prints
``FIGURE carriers_per_cycle 1.9999``, ``FIGURE latency_cycles 10`` (L0, at
Dx = 3) and ``FIGURE latency_worst_cycles 17`` (the symbol tail at SP3_2).

Other checks of our own
=======================

* ``tests/test_noise_average.py`` feeds steady and noisy noise powers through
  the model's P update and checks that the average settles within half a step
  of the mean (design review S6). With ``--no-dither`` it fails, as it must.
* The four-state run (``make fourstate``) simulates the RTL of revisions A, B
  and C and of the grade from unknown state, each at its own clk period (7.5 ns
  for the grade), and fails if any control output is unknown once the resets
  have acted. All four pass, each with 24,199 estimate pairs, 3,457 of them
  with a weight. Its fault target (``make fourstate-fault``) removes the reset
  of the combiner's ``valid8`` from revision C's RTL, so that ``est_valid`` is
  unknown in the first cycle after reset, and must fail, as it does. Both run
  in CI and in ``make signoff``. The run asserts both resets together, so a
  reset of one domain alone is left to the bench runs reset_clk and
  reset_reg.
* The scan shift run (``make scan-sim``) loads and unloads all 16 chains of
  the routed netlist with the kit's cell models. Its fault target breaks one
  chain and must see it fail.
* The equivalence check (``make equiv``) proves the routed netlist equal to
  the RTL in two steps: the RTL against the synthesized netlist, then that
  against the routed one with registers paired by name. Its fault target
  turns one adder gate of the routed netlist into an OR and must get a
  counterexample.
* The slack check holds the flow's slack after placement, the tree and
  routing, and the global route's overflow, to the pending list, and fails on
  a negative slack or an overflow that is not listed, as its fault target
  shows. The floorplan check holds the placed design to the outline,
  utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers, and fails on a turned macro.
* The view checks read the hand-off views back against the routed netlist's
  ports (``make check-views``), with both antenna figures on every LEF pin,
  and compare each corner's timing model, port by port, with the flat routed
  block (``make compare-views``). The comparison fails on a difference of
  more than 25 ps of optimism, and its fault target shows it failing on a
  table with a port removed and on one with a difference beyond the bound.
  It passes in both revisions (run r16) and runs in CI for revision A and in
  ``make signoff`` for both. The read-back fails on a LEF pin without its
  antenna figures, the antenna script on cell views without gate areas, and
  the splice of the models' reset pins on a model without ``rst_n`` and on
  one with a broken group, each in a fault target.
* The pin-net check (``make port-nets``) writes the routed length,
  slow-corner capacitance and cells of every port's pin net and fails beyond
  the specification's bound of 100 um, 30 fF and one cell besides antenna
  diodes. It failed on release 1.0's layout (152 ports over the bound) and
  passes on both revisions of run r16. Its fault target fails it on a table
  with a net made too long, a port removed and a second cell added.
* ``make antenna-strict`` runs a stricter copy of the kit's antenna deck, in
  which only a diffusion joined below a layer protects the gates on it, on a
  hand-off GDS. It lists violations and fails only if the run itself does.
  It found none on the GDS of revisions A, B and C and the grade of run r24
  (run r25).

CI runs all of these but ``make antenna-strict``, with the sign-off command's lock,
design, bench, coverage and mutant checks, the quick proofs, revision B's
bench, the flow at full size through routing and its early run on the placed
design, the views, and revision B's ECO with its proofs, scan shift and views,
in about 25 minutes on a clean clone. The
design is one level, so flat timing across a hierarchy does not arise.

Mutants and coverage
====================

The mutant check of the sign-off command runs in CI. On the frozen RTL it
caught 27 of 30 mutants over all modules and 19 of 20 in control logic (90%
and 95%, against bars of 85% and 70%) in the whole run r06 and in CI, and 26 of
30 in one other run, because the command's own proof of mutant 13 has a time
limit and left it undecided there. The runs reach 100% of the lines (1,184)
and 99% of the branches (394 of 398), so the coverage check needs no exclusion.
The four branches not reached are the first arm of ``count_next`` in
``che_pilot_extract``, the test-mode arm of ``che_reset_sync``, and the two arms
of ``che_store`` in which a buffered write stays in place. With the rule for
writes across an abandon and the abandon run, the check caught 27 of 30 and 19
of 20 again, with the same survivors, and the coverage stayed the same.

Across these runs five mutants survived, and none of them changes an output.

The lost resets of ``u_pex.u_trigger.pair_offset0`` and
``u_pex.u_trigger.virtual_weight`` are proved harmless by ``lost_reset`` in
``tb/formal``. The sign-off command's own proof has a time limit, which leaves
the second undecided and the first in some runs. ``lost_reset`` takes the
design of ``fill_window`` and rebuilds each register beside it as a flop
without reset on the same input, which is what the mutant makes of it.
``pair_offset0`` reaches nothing but the operand selects of the two
interpolators, whose operand registers are held at zero while the reset is
asserted. A second interpolator takes lane 2's inputs with the rebuilt register
as offset 0, and PDR proves that all its operand selects equal the lane's in
every cycle outside the reset. Lane 1's selects are the same function of the
same signals. ``virtual_weight`` is read only at its last stage, together with
``virtual_bearing[5]``, and PDR proves that the rebuilt line equals the real
one in every cycle in which that bit is set. Each proof takes about 2 s. Both
tasks that must fail do so: ``offset_stuck``, with offset 0 of the second
interpolator stuck at 0, fails in step 3, and ``weight_unguarded``, which
compares the two lines in every cycle after the first, fails in step 1, right
after the reset. The proofs release the reset on a clock edge, as the
synchronizer does. A reset pulse with no clock edge in it, which only test mode
can give, is not covered.

The upper bound of the coefficient-table address range stuck at 1 in
``che_regs`` cannot be told apart by any stimulus that the interface allows.
Addresses 0x210 to 0x3FF then take the coefficient path, where they hit no
staging tap, COMMIT or table entry, so a read returns 0 and a write changes
nothing, as for an unused tap of the table such as 0x10F. The interface
description says under Register map: "Unlisted addresses read 0 and ignore
writes, and are acknowledged like any other." The coefficient path acknowledges
one clk cycle later than the register path, and under Register port the
interface bounds only the time: "With both clocks running and no reset,
``reg_ack`` rises within 8 reg_clk cycles of ``reg_req``". The regs run reads and
writes all 1,024 addresses and meets that bound with and without the mutant.

The fourth, ``~select_fill[w]`` stuck at 1 in ``u_lane2.u_fi.pick_same``, is
proved to change no output by the two proofs in ``tb/formal``. The sign-off
command still lists it, because its own proof takes the interpolator's inputs
as free. The mutant ORs the old window entry into an operand only in a cycle in
which the first pilot of a symbol fills the chosen window. ``fill_window``
wires the pilot extractor, lane 2 and the combiner as in ``che``. The carrier
bus, every register value and the reset are free in every cycle after a reset
in the first, which allows more than the register port can do. PDR proves in
about 25 s that no pair with estimates meets a fill of its own window, that the
operand selects with the stuck term equal the real ones in every cycle of such
a pair (for both carriers and both windows), and that the combiner keeps a lane
estimate only four cycles after such a pair, one cycle after its last stage.
``tap_pipeline`` models the clock gate as a latch and replaces the tap sums by
their three register stages. PDR proves in about 6 minutes that in the cycle
the combiner keeps, the last stage holds exactly the operands registered for the
pair and the taps of the cycle after. ``che_tap_sum`` has the same three stages,
loaded on every edge of the gated clock, so the estimates the combiner keeps
are the same with and without the mutant. Each proof has a task that must fail,
and both do: ``fill_window`` without the first-cycle reset fails at once, and
``tap_pipeline`` held against the wrong stage fails in frame 11. In the ten
bench runs, 103 window fills were counted, 72 of them in a cycle with a pair
with estimates of the other window and none with a pair of its own. The proofs
run from ``tb/formal`` with SymbiYosys, for example
``sby -f fill_window.sby -d ../../build/formal/fill_window prove``.

The fifth, ``~drain | push`` stuck at 0 in ``second_valid`` of ``che_store``,
acts only while a write buffer holds two entries. The task ``buffer_bound`` of
``fill_window`` proves that neither the pilot store nor lane 2's store ever
holds two, for every pattern, register setting and carrier stream, abandons
included (specification, Write schedule and bank arbiter). Lane 1's store gets
the same requests as lane 2's, so this mutant changes no output either. PDR
proves the bound in about 2 s. The task ``keep_writes`` runs the same check on
the pilot extractor without the rule (a patch in ``tb/formal/faults``) and must
fail, and it does in step 10 with two entries in the pilot store's buffer.
Both tasks run in CI (``make formal-quick``).

That no read meets a buffered write of the same word (the assertion in
``che_store``) is proved by ``read_order`` for the pilot store and lane 2's
store, over the same free environment, by k-induction at depth 12 in a few
seconds. PDR alone had not finished after an hour. The induction needs four
invariants of the pilot extractor's expected-carrier counters, proved in the
same task: the phase stays below Dx, the pair count never passes the
symbol's final pair, the last-pair flag equals that comparison, and the pilot
count equals the number of pilot-bearing carriers below the expected pair.
Without the last one the solver finds an unreachable state near the end of a
16K SP3_2 symbol in which the last pairs write word 1 as the next carrier 0
reads it. The buffer bound is proved again inside the task and shortens the
induction from depth 14 to 10. The task ``abandon_read`` lets the carrier 0
that abandons a symbol issue its read (a patch in ``tb/formal/faults``) and
must fail, and it does in step 12, at 16K SP3_4 with a raw-pilot write of
word 1 held in the buffer. Both run in CI. The same proof was run once on a
copy of revision B's RTL and passed, but that run is not scripted.

STATUS[4:0] keep the rule that revision C's STATUS[5] follows (interface,
register map; specification, Revision C): a flag is set by its event whatever
a clear in the same cycle, a 1 written to it clears it, ``rst_n`` clears every
flag, and a STATUS read returns the flags of the access cycle. The proof
``status_bits`` takes these rules on revision A's register file, whose
STATUS[4:0] lines revisions B and C keep unchanged, with the flags' clock gate
in the model. PDR proves it from any state in under a second; the cover task
reaches an event and a clear of the same flag in one cycle; and the task
``clear_wins``, on a copy whose clear wins (a patch in
``tests/formal/faults``), fails in step 1, as it must. The proof and its
patch stand in ``tests/formal``, apart from the bench's folder. All three run in CI
(``make formal-quick``).

Revision B
==========

Revision B's RTL is the frozen tree with the patch in ``eco/``, built by ``make revb-rtl``
into ``build/che_b/rtl``. The reference model takes the revision as a switch
(``make_cases.py --revision B``). In revision B it reads ``car_impulse`` with every accepted
carrier 0, keeps the flags of the last four, and holds back the H and P writes of a symbol
when it or the symbol Dy carrier 0s before it was flagged. The symbol's own outputs still use
the values it computed, and the dither steps on every computed P update. A flagged symbol
before 3 Dy makes the next carrier 0 a warm restart. The model then starts the phase count
and its memory epoch again, but the symbol-level sequence and the dither run on, so the
generation of a case stops if any output would read an H or P left unwritten since a restart
or a warm restart. Revision A's eleven cases give the same traces as before, and the
revision B model with the flag low gives revision A's outputs on all of them.

``make cases-b`` writes revision B's traces into ``build/cases_b``. These come from the cases
in ``tests/cases/revb/`` and from revision A's cases with the flag low, where a case of the
same name replaces revision A's. A case raises the flag on chosen symbols (``flag_at=``), and
``expect`` checks a figure of the model's output while the traces are written. The testbench
is the same and reads the folder given by ``+cases=build/cases_b``. The sign-off
configuration is ``signoff/che_b.toml``, and CI runs its design and bench checks.

========  =================================================================================
run       what it covers
========  =================================================================================
workload  revision A's workload with symbol 6 flagged, the first symbol of the blend
          phase, so that symbols 6 and 8 write no H or P and nothing restarts
impulse   16K SP3_2 back to back in steady state, one flagged symbol and two in a row, so
          that both kinds of boundary have the last pilots of one symbol and the first of
          the next in flight in both lanes and the pilot store (R6, S2); SP4_4 in steady
          state with the flag four carrier 0s back; the one-carrier example of the
          specification with its figures (B1); a flag in each start-up phase, at the last
          noise-set symbol and at the first blend symbols, at Dy = 2 and 4 (S3, B2, B3);
          flagged symbols abandoned, flagged carrier 0s in consecutive cycles with three
          symbols in flight, and a flagged carrier 0 that abandons (W8, B5); a jump, a
          pattern change, CTRL.run low and ``rst_n`` after a flag (B6)
others    the other ten runs of revision A, with the flag low
========  =================================================================================

The one-carrier example runs at 8K SP8_2 with BOOST = 2048, a = 2, unit taps and every
pilot at 400, so H1 = 400 and H2 = 0. Symbol 108 is flagged and its pilots are 1200.
Carrier 800 gives est_tx1 = 500 in symbols 108 and 110 and 400 in symbol 112, and est_tx2 =
100, 100 and 0. Generated for revision A, the case stops at
``carrier 800 of symbol 110 gives tx1_re 575, expected 500``. The revision B bench fails on
revision A's RTL in the workload and impulse runs (``mismatch at clk cycle 49331: est_re0
expected ff6b got ff74``), and a model that takes the warm restart as a full restart fails
the impulse run with flipped signs, which is review row B2's fault.

The workload prints ``FIGURE carriers_per_cycle 1.9999``, ``FIGURE latency_cycles 10`` and
``FIGURE latency_worst_cycles 17``, as in revision A. The twelve runs take 22 to 28 s in
Verilator, depending on the machine's load, and the impulse run takes about 8 s of it.

==================================  =====================  ==========
figure, revision B                  measured               bar
==================================  =====================  ==========
lines                               100% (1,192 of 1,192)  90%
branches                            99.3% (400 of 403)     90%
mutants over all modules            26 of 30 (86.7%)       85%
mutants in control logic            19 of 20 (95%)         70%
==================================  =====================  ==========

The three branches not reached are the test-mode arm of ``che_reset_sync`` and the two arms
of ``che_store`` in which a buffered write stays in place. The saturation arm of the phase
count, which revision A's runs miss, is reached by the impulse run. The draw of mutants is
revision A's, and the same five survive for the reasons given above. The proofs behind those
reasons (``fill_window`` with the task ``buffer_bound``, and ``lost_reset``) passed on
revision B's RTL with ``car_impulse`` free in every cycle, in a copy of ``tb/formal`` that no
make target builds yet. Mutant 8 falls in lane 1's store in this draw.

No drawn mutant lies in the revision B logic, so its lines were mutated by hand. The impulse
run catches 15 of 17, and the workload 9 of those 15. The ones caught include a single flag
for both symbols in flight, writes left ungated, a warm restart that is always, never, or
fully taken, and a dither that steps only on written updates. The two lost resets, of
``impulse_history`` and ``impulse_suppress``, change no output. A stale flag gates only
symbols with n < Dy, which have no pairs, and every read of ``impulse_suppress`` is for a tag
that was loaded at that symbol's own carrier 0.

Revision C
==========

Revision C's RTL is revision B's with the patch ``eco/revc_rtl.patch``, built by ``make
revc-rtl`` into ``build/che_c/rtl``. The model takes revision C as a switch (``make_cases.py
--revision C``): CTRL has the writable mask 0x0003, a host's clear writes 0x3F, STATUS[5] is
set by every accepted carrier 0 with the flag whatever CTRL[1], and everything else sees the
flag AND NOT CTRL[1] (the impulse history, the suppression and the warm restart). Revision A's
and B's traces are byte for byte those of the model before the change.

``make cases-c`` writes revision C's traces into ``build/cases_c`` from
``tests/cases/revc/`` and revision B's cases, and needs ``build/cases`` and
``build/cases_b``. A case may name another revision's trace that it must equal (``equal A
workload``, ``equal B``, by default revision B's of the same name). The generator then
compares its own trace with that file, the stimulus and ``est_*`` cycle for cycle and the host
transfers with CTRL[1] and STATUS[5] masked, and writes a line into both trace files that makes
the bench open the other revision's file itself and check the RTL's ``est_*`` and reads against
it, with the same masks. A reference that cannot be read, ends early or has cycles left over
fails the run. ``make cases-c-fault`` runs revision A's workload with CTRL[1] left at 0 in its
CTRL writes, and the comparison must fail (it does, at trace cycle 27,678); the bench on those
traces fails against revision A's file with 454,389 mismatches from clk cycle 28,592.

The bench keeps twelve runs, the sign-off command's maximum:

========  =================================================================================
run       what it covers
========  =================================================================================
workload  revision B's flagged workload with CTRL[1] at 0, checked against revision B's
          own trace, STATUS[5] masked (C3)
impulse   revision A's full workload with every CTRL write 0x0003 and random flags,
          checked against revision A's own trace with CTRL[1] and STATUS[5] masked (C1);
          then revision B's impulse case with CTRL[1] at 0; the one-carrier example with
          CTRL[1] = 1, which gives 500, 575 and 531 (C1); stop with 0x0002 and start with
          0x0003, and a plain ``run 1`` (0x0001) in symbol 114 after which the suppression
          returns from symbol 116 (C2); CTRL[1] set between flagged symbols, so that symbol
          118 is still suppressed by the flag in the history and 120 writes again; CTRL[1]
          set and cleared while every cycle is a flagged carrier 0; STATUS[5] cleared alone,
          set, kept by a write of 0xFFFF to PN_SEED, cleared in mid-symbol and during a
          flagged burst, and each reset alone: ``reg_rst_n`` keeps both bits, ``rst_n`` clears
          them (C3)
others    the other ten runs of revision A, each checked against revision B's trace of
          the same case (in regs, which writes CTRL 0xFFFF, CTRL[1] is masked too)
========  =================================================================================

The clock crossing fixes no cycle for a register write, so the ports cannot show that a
set of STATUS[5] wins over a clear in the same cycle. The proof ``impulse_bits`` (``make
formal-revc``, in CI) takes that rule, with the rest of the two bits' rules, on the register
file: CTRL[1] takes bit 1 of every CTRL write and holds otherwise, STATUS[5] is set at every
flagged carrier 0 whatever a clear in the same cycle, a 1 written to it clears it, ``rst_n``
clears both, and a CTRL or STATUS read returns the bits of the access cycle. PDR proves it
from any state; the cover task reaches a set and a clear in one cycle; and the task
``clear_wins`` on a copy whose clear wins fails in step 1, as it must.

==================================  =====================  ==========
figure, revision C (run r18)        measured               bar
==================================  =====================  ==========
lines                               100%                   90%
branches                            99.26%                 90%
mutants over all modules            27 of 30 (90%)         85%
mutants in control logic            19 of 20 (95%)         70%
==================================  =====================  ==========

The three branches not reached are revision B's (the test-mode arm of ``che_reset_sync`` and
two arms of ``che_store``). The lines of the patch were also mutated by hand: the impulse run
catches 15 of 16. The survivor, a clear that wins over a set in the same cycle, is the case
that the ports cannot time, and ``impulse_bits`` fails on it.

Mutant survivors of revisions A, B and C
========================================

Why two runs on the same RTL give different scores
--------------------------------------------------

The draw itself does not change. The sign-off command takes its 30 mutants
over all modules and its 20 in control logic from the text of each expression,
with a fixed seed, so every run on this RTL draws the same mutants with the
same numbers. What changes is the verdict on mutant 13, the lost reset of
``u_pex.u_trigger.pair_offset0``. A mutant that a proof shows to change no
output is replaced by the next one drawn. A mutant that is still undecided when
the proof's time limit runs out counts as a survivor.

The proof of mutant 13 is a PDR run under a limit of 27 s of CPU time, and it
needs nearly all of it. The search is the same in every run of revision A,
frame for frame, and only its speed differs:

====================  ==========================  ==================================
run of revision A     PDR at the same step        verdict on mutant 13
====================  ==========================  ==================================
full run after r17    16.6 s, proved at 22.3 s    equivalent, replaced by mutant 30
                                                  (caught), 27 of 30
r17                   21.2 s, then stopped        survivor, 26 of 30
r18, analysis run     15.3 s, proved at 21.5 s    equivalent, 27 of 30
====================  ==========================  ==================================

So revision A gives 90% when the proof runs fast enough and 86.7% when it does
not. In r17 the same search took about 27% more CPU time, which depends on what
else the machine runs, and the limit stopped it. Revision B's proof of mutant
13 takes a longer search that no run has finished (it was stopped at 19.4 to
23.4 s, in frames 11 to 16), so revision B gives 26 of 30 (86.7%) in every
clean run. Control logic gives 19 of 20 (95%) in every run of both revisions.

A second cause showed up in the analysis of run r18. The mutant check reads
``build/cases_b`` while it runs. When another job rewrote that folder, one run
met a trace cut short (``trace ends without its end line``), and the command
counted that as a catch of mutant 8. That run gave 27 of 30 for revision B,
and a rerun with the folder left alone gave 26 of 30. No mutant check should
run while ``make cases`` or ``make cases-b`` writes the traces.

Survivors
---------

The same survivors appear in every run of both revisions: mutants 0, 3 and 8
of the draw over all modules, mutant 101 of the control draw, and mutant 13
when its proof runs out of time. The repaired register port changes the text
that the draw reads, and on its RTL (run r24) revision A's survivors were
mutants 0, 3, 4 and 8 over all modules and 97 and 101 in control logic
(86.7% and 90%). The grade's run of the same draw lost mutant 14 (the lost
reset of ``pair_offset0``, whose proof ran out of time) as well, and gave
25 of 30 (83.3%), under the bar of 85%.

Mutant 4 was a miss of the bench, and the regs run catches it since run r25.
It turns SERVE_DONE into SERVE_ACCESS while the forwarded request is still
high, so the clk side performs a finished access again every second clk
cycle until it sees the request fall, about two clk cycles after ``reg_ack``
rises. A repeated write of the same value leaves every register as it was,
but a repeated STATUS clear removes an event that came after the real one.
The regs run's clear sweep breaks a symbol in progress with a skipped index
0, 1 or 2 clk cycles after the clear's ``reg_ack`` rises, at eight phases of
the clocks. The order flag must then read 1, since the clear was performed
at least two reg_clk edges before the rise. On the mutant each break in the
cycle of the rise is lost, so the run fails at 8.0 ns and at 7.5 ns (``make
bench-repeat-fault``, in CI, with the mutation as a patch). Breaks one or two
cycles later pass on the mutant, so the case catches it with one clk cycle
of margin. With it, the release-bar runs of run r25 caught 27 of 30 and 18
of 20 in revisions A and C and the grade, and 26 of 30 and 18 of 20 in
revision B, whose proof of mutant 13 ran out of time. None of the other survivors can be caught by a test, and none
changes a port that the interface description fixes, for the reasons in the
table and below.

======  ===================  ==========================================  ================================
number  module               mutation                                    why no test catches it
======  ===================  ==========================================  ================================
0       ``che_trigger``      ``virtual_weight`` never reset              equivalent, flushed before use
3       ``che_freq_interp``  ``~select_fill[w]`` stuck at 1 in           equivalent, never meets a pair
                             ``u_lane2.u_fi.pick_same``                  with estimates
4       ``che_regs``         ``serve_state[1]`` stuck at 0 where         caught by the regs run's clear
                             ``SERVE_DONE`` holds                        sweep since run r25
8       ``che_store``        ``~drain | push`` stuck at 0 in             equivalent, the buffer never
                             ``u_lane1.u_store.second_valid``            holds two writes
13      ``che_trigger``      ``pair_offset0`` never reset                equivalent, read only through
                                                                         a closed clock gate
97      ``che_regs``         the load of ``port_data`` on IDLE to REQ    equivalent for a host that holds
                             stuck at 1 (it loads on every edge)         its pins until ``reg_ack``; from
                                                                         ACK on the clk side no longer
                                                                         reads the held access
101     ``che_regs``         ``access_address <= 10'h20f`` stuck at 1    only the acknowledge time can
                             in ``coef_hit``                             change, and the interface
                                                                         bounds it without fixing it
======  ===================  ==========================================  ================================

Mutant 0. ``virtual_weight`` is a four-stage shift register with no enable,
read only as ``virtual_weight[5]`` together with ``virtual_bearing[5]``, which
is reset. That bit can be 1 only four clock edges after ``tail_bearing``, and
none of those edges can fall in a reset, or the bearing would be cleared. The
same four edges load every stage of ``virtual_weight``, so its stale contents
are gone before any read, with or without a clock edge during the reset. The
``weight`` task of ``lost_reset`` proves this again in a few seconds, and its
task ``weight_unguarded`` fails in step 1, as it must.

Mutant 13. ``pair_offset0`` is loaded on every edge from ``output3_offset0``,
which is reset, and is read only by the operand selects of both interpolators.
Their operands load on the gated clock, whose enable comes only from reset
flops, so the one cycle after a reset in which the register can still hold an
old value never reaches an operand. The ``offset`` task of ``lost_reset``
proves this, and ``offset_stuck`` fails in step 3. The argument needs
``scan_en`` low, which holds in functional mode.

Mutant 3. The stuck term adds the old window entry to an operand only in a
cycle in which the first pilot of a symbol fills the chosen window. The
``prove`` task of ``fill_window`` shows that no pair with estimates meets a
fill of its own window, and ``tap_pipeline`` shows that the combiner keeps
only the operands registered for its own pair. In the eleven runs of revision
A the term differs in 8 cycles of 250 window fills, and in the twelve runs of
revision B in 18 cycles of 436, none of them with a pair with estimates. No
kept estimate comes from those cycles' operands.

Mutant 8. The term acts only while the write buffer holds two entries. The
``buffer_bound`` task proves for the pilot store and lane 2's store that the
buffer never holds two, for every carrier stream and register setting. Lane
1's store gets the same read and write requests as lane 2's. The task passes
on revision B's RTL too, with ``car_impulse`` free in every cycle, and
``keep_writes`` fails with two entries in the pilot store's buffer, as it
must. In the bench runs the three stores take 534,051 writes in revision A and
793,321 in revision B, about 37% of them through the buffer, and the buffer
never holds a write for a second cycle.

Mutant 101. The mutant sends addresses 0x210 to 0x3FF down the coefficient
path, where they hit no staging tap, COMMIT or table entry, so reads still
return 0 and writes change nothing. The only change is one more clk cycle
between the access and the acknowledge on the clk side (1 cycle without the
mutant and 2 with it, for each of the 1,488 such accesses of the regs run). At
the specified periods this cycle never moves ``reg_ack``. Five clk periods
equal two reg_clk periods, so the acknowledge of either path is sampled by the
same reg_clk edge whatever the phase. At the bench's phase of reg_clk against
clk and at ten others, every one of these transfers raised ``reg_ack`` at the
same reg_clk edge with and without the mutant. With a slower clk the mutant
would delay ``reg_ack`` by one reg_clk cycle, which is still inside the bound
of 8 cycles that the interface description gives under Register port. A test
could only catch it by fixing that time, and the interface leaves it free.

Revision C draws the same mutants from revision B's RTL with its patch. Its
run in r18 caught 27 of 30 (90%) and 19 of 20 (95%): the proof of mutant 13
finished in time there, and the survivors are mutants 0, 3, 8 and 101 with
the reasons above. No drawn mutant lies in the new logic but ``car_impulse``
stuck at 1, which the impulse run catches.

What was run for this analysis (run r18)
----------------------------------------

* The mutant check of both revisions on the frozen RTL, twice for revision B.
* The proofs ``lost_reset`` (``offset`` and ``weight``), ``fill_window``
  (``prove`` and ``buffer_bound``) and ``tap_pipeline``, with their tasks that
  must fail, on revision A. ``fill_window`` (``prove`` and ``buffer_bound``)
  also ran on a copy of ``tb/formal`` with revision B's RTL.
* The bench runs of both revisions with counters bound into the stores, the
  interpolators and the register port. The counters were not added to the
  project.
* The regs run with mutant 101 applied by hand, at the bench's phase of
  reg_clk and at ten others, and the three reset runs with it. All of them
  pass.

The other mutants were not applied by hand. The counts above come from the
traces that the committed model writes.

The 133 MHz grade
=================

The grade runs revision C's RTL, cases and bench. Sign-off gives the bench
+period_ns=7.5 from the grade's design description
(``grade/che_133/design.json``), and runs it on the RTL and, in its gatesim
check, on the synthesized and the final netlist (review finding G2, with the
runs reset_clk and reset_both among them). ``make GRADE=che_133 equiv``
proves the grade's final netlist equal to the grade's RTL.

The bench holds every transfer to the bound of 8 reg_clk cycles that the
interface description gives under Register port. Most runs keep one phase of
reg_clk against clk, and the commit run ends by taking COMMITs with nothing
in flight through every phase. ``make bench-sweep`` runs the bench's workload,
commit and regs runs on the grade's RTL at 11 periods from 7.5 to 8.0 ns, and
fails if any run fails or ends without a verdict. Its fault target, ``make
bench-sweep-fault``, runs revision C's RTL with
``grade/faults/late_commit.patch``, which copies a COMMIT with nothing in
flight one clk cycle after its access and holds the forwarded request high
through ACK. It must fail at 7.5 ns with ``no reg_ack 9 reg_clk cycles after
a write of 0x020``, and it does. Both run in CI. ``make bench-repeat-fault``
runs the regs run on revision A's RTL at 8.0 ns and on the grade's at 7.5 ns,
each with ``tests/faults/serve_repeat.patch``, which makes the clk side
perform a served access again while it still sees the forwarded request
high. Both must fail with the clear sweep's message, and they do (CI).

The formal proofs in ``tb/formal`` run on revision A's units and revision C's
register file, which the grade shares.

Not covered yet
===============

Revision B's and C's gate-level runs, capture in test mode, the
shift-mode reset length, a clear of a STATUS flag in the same cycle as its
event and a register write in the cycle of a carrier 0 at the ports (the
clock crossing fixes no cycle for either; the STATUS flags' rule is proved on
the register file by ``status_bits`` and ``impulse_bits``). The sign-off
command's gate-level runs of the bench pass on the synthesized and the routed
netlist (r06), and scan shift is covered by the scan shift run above, with the
reset held off.
