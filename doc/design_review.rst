=============
Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it, each working concrete cases through it. A second pass read the plan
again for resets, revision B, the read schedule, coefficient commits and the
noise average. Every finding below was checked against the plan and fixed in
the specification, or is marked otherwise. The last column names the bench
run, assertion or layout run that covers the case.

First round
===========

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A band's Dx carriers share one completing carrier and leave two per cycle, so the last one leaves L0 + Dx/2 - 1 cycles after it, and the symbol's last carrier completes N/2 bands at once. No two-per-cycle design meets 16 for every estimate.
     - high
     - L0 (completing carrier to the band's first estimate) at most 16, planned 9. The rest of a band follows at two per cycle, so every carrier leaves a fixed A + L0 after its own. The literal figure is listed where it passes 16.
     - bench runs workload, patterns and restart: FIGURE latency_cycles (L0) and latency_worst_cycles, bands at SP3_2, SP8_2, SP16_2, SP24_2, SP32_4 and the symbol tail
   * - R2
     - Word 0 of the next symbol was never read, and one flop stage per bank cannot hold word w once w + 1 lands at Dx = 32 or with gaps in ``car_valid``.
     - high
     - Word 0 read ahead of the last word into a word-0 register, and a current-word register per store.
     - bench run gaps: back-to-back symbols at SP3_2, SP4_4 and SP32_2 with random gaps, from carrier 0
   * - R3
     - The first P update blended an e from an unwritten H with an unwritten P, and weights came a symbol early at Dy = 4.
     - high
     - e of the second Dy discarded, P set in the third Dy and blended after, weights zero until 3 Dy, estimates until 2 Dy.
     - bench run restart (restart at each symbol phase, Dy = 2 and 4); gate-level runs from random memories and flops
   * - R4
     - The 10 ns register-port budgets on pins that fed clk flops directly could not meet the 8 ns crossing bound, and a request raised during ``reg_rst_n`` reached the clk side.
     - high
     - Every port pin registered on reg_clk at the south edge, inputs cleared by ``reg_rst_n``, crossings flop to flop.
     - sign-off timing (sdc, slack, constrained) in func; bench run reset_reg (request during ``reg_rst_n``)
   * - R5
     - A read acknowledged just before ``rst_n`` completed on the reg_clk side with reset data.
     - high
     - ``rst_n`` is sampled as data by a two-flop synchronizer on reg_clk. While that copy shows the clk domain in reset the returned acknowledge is ignored, so a transfer not yet acknowledged waits and is served after the reset. Read data not reset.
     - bench run reset_clk: ``rst_n`` alone in each cycle of a read and of a write transfer, at its minimum length, after random traffic
   * - R6
     - In revision B one flag aligned to either write stage suppresses the wrong symbol's writes at a flagged to clean boundary, and new flops could land on a clock leaf already at IHP's fanout limit of 8.
     - high
     - Two flags for the symbols in flight, picked by the symbol tag that every write carries; clock leaves beside the write gates at six sinks or fewer.
     - revision B bench with flagged and clean symbols back to back in both orders; revision B sign-off (electrical, frozen)
   * - R7
     - The tail of the old symbol took Dx, coefficients and spacing from the new pattern after a pattern change.
     - medium
     - Pattern and FFT size latched into each window at its carrier 0.
     - bench run restart: SP32_2 to SP3_2 with symbols back to back
   * - R8
     - A coefficient row written tap by tap while running mixed old and new taps for a few hundred carriers.
     - medium
     - Staging row and commit register. The second pass tightened this to a copy only while stopped (case 5).
     - bench run commit
   * - R9
     - 1.8 mm2 of cells at 57% needs a 7.11 mm2 core, more than the 7 mm2 outline.
     - high
     - N set from the synthesized area (registers kept, before scan) to give 57% within 7 mm2; utilization counted as sign-off counts it.
     - first synthesis and floorplan run, recorded in runs/ (r01, r03)
   * - R10
     - No wire crosses a macro column vertically, so a 60 um gap took about 280 bank wires against about 250 tracks.
     - high
     - Gaps of at least 150 um and narrow store buses (32-bit write bus, shared row addresses, one 64-bit read bus), with Metal2 in the gaps held back only as much as Metal4.
     - global route per gap, recorded in runs/ (r05, r06); the gaps are nearly clear after the tree, and the overflow left lies in the bottom channel (pending)


Second pass
===========

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``reg_rst_n`` falling just before the clk side loads a register cleared the address and data registers one by one under a synchronized request, and ``rst_n`` cleared ``reg_ack`` and the read data asynchronously under a running host.
     - high
     - Only the handshake flops are reset. Address, write and data registers load without reset when a request starts, ``reg_ack`` changes only on reg_clk edges, and the read data registers are not reset.
     - bench runs reset_reg and reset_clk, each reset in each cycle of a transfer
   * - S2
     - Revision B let a flagged symbol's impulse into the histories one pilot later through the pair with the next clean symbol.
     - high
     - The raw pilot is still written, and H and P writes are suppressed when either pilot of the pair was flagged.
     - revision B bench run impulse: a flagged symbol followed Dy symbols later by a clean one on the same carriers
   * - S3
     - In revision B a flag during start-up left H or P unwritten since the restart while estimates and weights were released.
     - high
     - A flagged symbol before 3 Dy restarts the estimator at the following carrier 0.
     - revision B bench run impulse: a flag in each start-up phase at Dy = 2 and 4
   * - S4
     - With symbols back to back, word 0 read at the last word's first carrier reached the A_DOUT flops after carrier 0 of the next symbol needed it.
     - high
     - Word 0 is read in the cycle of the last word's own read slot and the last word one cycle later, with a word-0 register per store.
     - bench run gaps (back-to-back symbols); bench run workload (no gap between symbols)
   * - S5
     - A single staging row lost rows committed within one symbol, and a copy at carrier 0 changed the coefficients of the old symbol's tail.
     - medium
     - A commit copies only while CTRL.run is 0 and the running symbol has drained, and is acknowledged after the copy. A commit while running is rejected (STATUS.reject).
     - bench run commit
   * - S6
     - The 8-bit noise average lost the fraction of each update, so P stopped up to 2^b - 1 short of the true noise power and settled below the mean of a noisy input.
     - medium
     - A b-bit dither from a 16-bit register that the model also implements, added before the shift.
     - model test of the P update (steady and noisy input, with and without dither); bench run workload (weights against the model)



Writes across an abandon
========================

A formal model of the pilot store showed that back-to-back abandons bring its
write buffer to two entries. The rule that followed (the pilot store drops the
writes of the last pairs before a break) was reviewed against the requirements
and the specification by a reviewer who had no part in it. The reviewer
traced the cases cycle by cycle and searched every stream near both ends of a
symbol for all 32 patterns and all pattern changes, and found no stream that
breaks the bound or lets a read meet a buffered write. The findings were in
the text.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - "Symbol in progress" was not defined between a last pair and the next carrier 0, so a nonzero index right after a last pair could be read as an abandon (zeroed tail, dropped writes, restart) or as a dropped pair.
     - medium
     - A symbol is in progress from its accepted carrier 0 to its accepted last pair. A pair with another index outside that is dropped and abandons nothing.
     - bench run abandon (breaks right after a last pair); bench run corners
   * - W2
     - The rule relied on a proof that did not exist yet, and the verification plan still called the two-entry case open.
     - medium
     - Formal task ``buffer_bound`` (bound of one entry, pilot store and lane 2) with the task ``keep_writes`` that must fail on the pilot extractor without the rule; both streams in a bench run.
     - ``make formal-quick`` in CI; bench run abandon
   * - W3
     - The no-overflow argument covered one symbol. At Dx = 3 writes come two cycles apart across a plain symbol boundary, and across a break three reads can come in a row.
     - low
     - The bound across boundaries rests on the proof, and the text says so.
     - ``buffer_bound``
   * - W4
     - "The last four pairs" disagreed with the cycle rule when ``car_valid`` has gaps, and STATUS.overflow was not defined for a dropped write.
     - low
     - The rule is given in pins cycles only (pairs of t_ab - 4 to t_ab - 1), and a dropped write sets no status.
     - bench run abandon (gaps before breaks)
   * - W5
     - Across an abandon a history store can read a word in the cycle in which the abandoned symbol's write to it arrives, which a loose reading of "meets a buffered write" forbids.
     - low
     - A buffered write is an entry held at the start of the cycle, which is what the assertion in ``che_store`` checks. The same-cycle case is stated as harmless.
     - assertion in ``che_store`` in every bench run
   * - W6
     - A reset in mid-stream left writes in flight and buffered writes unspecified.
     - low
     - ``rst_n`` discards them. The first symbol after it restarts, so no output reads the words concerned.
     - bench runs reset_clk and reset_both
   * - W7
     - Whether the last-word read after a word-0 read is still issued after a break was not stated, and the reason for the abandoning carrier 0's missing read left out the collision with it.
     - low
     - The last-word read is always issued. Both reasons for the missing read are given.
     - bench run abandon (break after a word-0 read)
   * - W8
     - In revision B the one-bit symbol tag aliases when more than two symbols are in flight, which happens only with abandons.
     - low
     - A write of an abandoned symbol may be gated by either flag, since the symbol after the break restarts and never reads it.
     - revision B bench (abandons with flags)
   * - W9
     - The cycle at which a restart sets the dither was not given against the last P updates of the symbol before, dropped ones included.
     - low
     - The dither is set when the restarting carrier 0 reaches cycle 5, so earlier updates step the old value.
     - bench run restart (a restart by a pattern change at the carrier 0 right after a symbol in the blend phase)


Revision B
==========

Before its patch was written, the revision B design (flags, write gates, restart) was reviewed against the
requirements and the specification by a reviewer who had no part in it, working the cases cycle by cycle on
paper: flags in steady state and in each start-up phase at Dy = 2 and 4, consecutive flags, flags at a symbol
boundary in both orders, abandons, run = 0 symbols, jumps, ``rst_n`` and the one-carrier case.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The rules disagreed on what a symbol outputs when one pilot of its pair was flagged. In the one-carrier case (H1 = 400, a flagged pilot of 1200, then a clean one) symbol l + Dy read as 500 by one rule and 400 by the other.
     - high
     - Every output is computed as in revision A and only the writes are suppressed, so symbol l + Dy outputs 500 once and H1 stays 400. The example is in the specification.
     - revision B bench: the one-carrier case with its figures
   * - B2
     - A restart after a flag in the start-up phases also took the symbol-level sign sequence back to its start while the transmitters' runs on. With PN_SEED = 0x0001 and a flag at n = 2 (Dy = 2) the next symbol's pilots were all negated and transmitter 1's channel ended up in lane 2.
     - high
     - A flag makes the next carrier 0 a warm restart: only the phase count starts again. The sign sequence and the dither run on.
     - revision B bench: a flag in each start-up phase at Dy = 2 and 4
   * - B3
     - Whether the dither steps on a P update that is computed but suppressed was not stated, and it changes every later P and weight.
     - medium
     - It steps. No gate is needed.
     - revision B bench: flagged symbols in the blend phase
   * - B4
     - The case generator set ``car_impulse`` at random on half the symbols, so revision B would almost never leave the start-up phases and the bench would check little.
     - medium
     - The revision A cases run with the flag low, and revision B gets directed cases and a workload with rare flags.
     - revision B bench runs
   * - B5
     - The one-bit symbol tag can pick the wrong flag for a write of a symbol abandoned within a few cycles.
     - low
     - Stated as allowed, since the symbol after a break restarts and never reads such a write (as W8).
     - revision B bench: abandons with flags
   * - B6
     - The interface did not say what a flag does at the ports.
     - low
     - The interface description gives it: estimates only, and zero estimates and weights after a flag in the start-up phases, with no STATUS bit.
     - revision B bench
   * - B7
     - Holding f(l), f(l + 1) and the flags of up to four symbols back at Dy = 4 needs six independent bits, not two flops.
     - low
     - Six flops, loaded at carrier 0, and the suppression folded into the loads of the existing per-tag enables, so no gate is added at the arbiters.
     - revision B sign-off (frozen, electrical); ECO instance count

Revision C
==========

The plan of revision C (specification, section Revision C) was given, with the requirements, the
specification and the project's documents and scripts as built, to one reviewer who had no part in
it, hunting failures in operation, at limits and mode changes, and against the budgets. Each finding
was checked against the revision B patch, the scan scripts and the constraints, and the plan was
fixed as stated.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Revision B reads ``car_impulse`` twice at carrier 0, into ``impulse_history`` and into ``impulse_suppress``. Gating only the history still suppresses a flagged symbol's own writes: the one-carrier example with CTRL[1] = 1 gives 500, 500, 475, matching neither revision.
     - high
     - The gate stands on the trunk of the ``car_impulse`` net behind its pin buffer and repeaters, before the net divides, so every load sees the gated flag. STATUS[5] takes the flag ahead of the gate.
     - revision C bench run impulse: the one-carrier example with CTRL[1] = 1 gives 500, 575, 531, and revision A's full workload with CTRL[1] = 1 in every CTRL write is compared against revision A's own trace; ``make eco-c-equiv`` and sign-off's equiv and rtl checks on the layout
   * - C2
     - CTRL[1] shares CTRL with run, and every start and stop writes CTRL whole, so the bit falls back to 0 at the first start and the suppression returns.
     - high
     - An ordinary read/write bit, written by read-modify-write. The equality with revision A holds with CTRL[1] = 1 in every CTRL write since ``rst_n``; the interface says so.
     - revision C bench run impulse: start and stop with 0x0003 and 0x0002, and a plain ``run 1`` write (0x0001) after which the suppression returns from the next carrier 0
   * - C3
     - STATUS[5] is set whatever CTRL[1] and CTRL[1] reads back, so register reads differ from revision B's and A's traces, and a clear of 0x1F leaves bit 5 set.
     - medium
     - The equalities are promised for ``est_*`` and for reads with STATUS[5] (and for A CTRL[1]) masked. The model has revision C with a clear of 0x3F, and the interface is corrected for C.
     - revision C bench: every run compared with revision A's or B's trace with those bits masked; run impulse sets, clears and reads back STATUS[5] and applies each reset alone; proof ``impulse_bits`` (set over a clear in the same cycle, which the ports cannot time) with the clear-wins copy that must fail
   * - C4
     - The scan checks left out every ``spare_*`` cell by name, so a stitched spare flop broke the chain count, and a stitch into chain 15 would cross clocks unseen.
     - medium
     - Scan checks skip only spares whose scan enable is still tied; stitches go into chains 0 to 14 only; the chain checks run on revision C's database.
     - ``make eco-c-scan-sim`` through every chain of revision C, with the count fault; ``make check-floorplan-c`` on revision C's database, and its fault with a spare flop stitched into chain 15
   * - C5
     - About ten existing nets gain pins under a fanout limit of 8, with spare drivers only; shift-mode hold on new scan links and antennas on new long nets cannot be fixed with new cells.
     - medium
     - A pin budget for every net that gains a pin (at most 7 before the change); clock, reset and scan-enable pins join branches with room beside the spare; long wires repeated by spare inverter pairs, hold by routing or spare inverters, antennas by layer changes.
     - ``make eco-c``: the table of every net that gained a pin with its loads before and after (none above 8, no repeater needed); revision C sign-off: electrical, slack in both modes at every corner, antenna, frozen with base layers; ``make antenna-strict`` on revision C's GDS

The 133 MHz grade
=================

The plan of the 133 MHz grade (specification, section The 133 MHz grade
(che_133)) was reviewed by one reviewer who had no part in it, with the
requirements, the grade's limits and the project as built at release 1.2. The
reviewer looked for failures in operation, at limits and mode changes, and
against the budgets. Each finding was checked against the specification, the
constraints and the run records that it cites, and the plan was fixed as
stated.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - In shift mode ``test_mode`` takes each reset from its pin through the test-mode mux to every register, and the common constraints bound that path by set_max_delay in both modes. The path that had +0.179 ns against 8.0 ns in run r16 (``rst_n`` to the RESET_B pin of ``u_lane2.u_fi.u_sum_re0.product[6][6]``) comes to about -0.32 ns against 7.5 ns. The plan had budgeted only the release in the functional mode.
     - high
     - One balanced buffered reset tree below the test-mode mux, with the wire from the pin buffer to the mux counted, and the flow's second setup repair with ``test_mode`` at 1 kept. The specification states the bound for both modes.
     - the grade's sign-off (``signoff/che_133.toml``): recovery in func and in shift at the slow corner, both at 0 or above; the flow's setup repair with ``test_mode`` at 1
   * - G2
     - Section Resets makes the pair sampled at the third clk edge after ``rst_n`` rises the first one accepted, and the reset runs send carrier 0 at exactly that edge. A register stage per region in the reset distribution loses that carrier 0, so the bench fails, and a second stage in some regions only lets the regions leave reset on different edges.
     - medium
     - No register stage in the reset distribution. Its timing is met by the reset tree of G1.
     - the bench's runs reset_clk and reset_both and every run of revision C at ``+period_ns=7.5``, which sign-off takes from the grade's design description, on the RTL (bench) and on the synthesized and final netlists (gatesim), in the grade's sign-off
   * - G3
     - Run r12 found that twice the spacing on the clock trunks made the register spread worse (0.304 and 0.331 ns against 0.279 ns) and the global route's overflow too (2,782 to 3,686 tracks more). The spread comes from the gated trunks of the coefficient rows along the bottom channel, so the plan's wider, double-spaced trunk rule would break its own bar of 5,873 tracks.
     - medium
     - Each coefficient row's clock gate cloned beside its registers, so that the enable travels and not the gated clock. The tree is built with the slow corner's parasitics, and a wider rule is used only outside the bottom channel. Where the spread and routing conflict, routing holds and the spread is recorded.
     - the grade's run, judged at global route and again routed: register spread by ``make GRADE=che_133 clock-report`` at 0.20 ns or less, and global-route overflow at 5,873 tracks or less; where they conflict, routing holds and the spread is recorded
   * - G4
     - The grade's changes are layout settings (the reset tree, the clock gate clones, the trunk rules, the macro lead per bank and the placement of the grant logic), and the common constraints wrote the 8.0 ns bound in three places. Applied to every build, they would change revision A's layout, and revision B's ECO and revision C's edits, which name revision B's spare cells, would no longer rebuild release 1.2.
     - medium
     - The flow takes the period, the RTL and a settings file of the grade as inputs, and without them builds revisions A, B and C as in release 1.2. The bound is the variable ``max_delay_bound`` in ``che_common.sdc``, 8.0 ns in the mode files of A, B and C and 7.5 ns in the grade's.
     - ``make release``: the DEF and GDS of revisions A, B and C compared with those of release 1.2 (the release's digest check); the bound as a variable in ``che_common.sdc``
   * - G5
     - The drop-in covers the TopMetal1 supply pins and their feed points, but sign-off's frozen check is not known to compare supply pins, and the feed-point list is written from whatever grid is built. A changed grid could pass unseen, and IR drop would then be judged at the grade's own feed points.
     - low
     - A comparison of the grade's LEF supply pins and feed-point list with revision C's.
     - ``make supply-compare``: the grade's LEF supply pins and feed-point list against revision C's, with no difference; its fault target ``make supply-compare-fault``

The reviewer recomputed these and found them to hold: 7.26 ns after the
uncertainty on clk, 4.06 ns inside the block for the carriers and 3.66 ns for
the estimates, and an outline of 6,886,749 um2 within the limit. The grade's
limits differ from the 125 MHz ones only in the clk period and the bound. At
7.5 ns the bench still meets its handshake limits, and the SRAM read path
(about 7.04 ns with derating) fits with a macro clock lead of 0.4 ns or more.
Every slack at 7.5 ns was scaled from release 1.2's figures, and fast-corner
hold after the macro lead is set again, the equivalence of a recoded arbiter
and a wider non-default rule were not checked, for want of a run.

Register port and busy
======================

Four faults of the register port and of STATUS.busy were found in the RTL
that revisions A, B and C and the grade share, each with a failing case at the
ports or in the port's reset paths. The RTL, the interface description and
the specification were fixed as stated, in every configuration, with no cycle
added to the ``est_*`` outputs or to the arbiter loop.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The forwarded request stayed high through ACK, while the host held ``reg_req``. With CTRL written to 0x0003 and ``rst_n`` falling while the host still held ``reg_req`` three or more cycles after ``reg_ack``, the clk side saw the old request after its reset and performed the write again, so CTRL read 0x0003 instead of 0x0000 and the COMMITs of a reload were rejected.
     - high
     - The forwarded request is high in REQ only. The reg_clk side lowers it when the acknowledge returns, so the clk side is back in idle while the host still holds ``reg_req``.
     - bench run reset_clk, its last part: writes of CTRL, COMMIT and PN_SEED, the host holding ``reg_req`` 0 to 5 cycles past ``reg_ack`` and ``rst_n`` falling 1, 9 or 17 ns into each of those cycles
   * - P2
     - The reset synchronizer that took ``rst_n`` into reg_clk cleared the acknowledge synchronizer as soon as ``rst_n`` fell, so the port's next state and the read-data load changed between reg_clk edges. A fall inside the setup window of an edge in DROP could take the port to REQ, where the finished transfer was performed again after the reset and its acknowledge was taken by the host's next request.
     - high
     - No reg_clk flop is cleared by ``rst_n``. It is sampled as data by a two-flop synchronizer on reg_clk, which ``reg_rst_n`` clears, and the returned acknowledge counts only while that copy shows the clk domain out of reset. ``reg_ack`` can then still rise up to the second reg_clk edge after ``rst_n`` falls, for an access performed before the reset.
     - the proof port_reset (tests/formal); bench run reset_clk (an acknowledge up to the second reg_clk edge after the fall, none later)
   * - P3
     - STATUS.busy was low in the clk cycle in which a running symbol's last pair, or the pair that breaks it, stood in the input register after a gap, before its tail or flush was loaded. A waiting COMMIT copied there, so the last output pair and the 40 tail pairs of an SP16_2 symbol at N = 10 used the new row, and a STATUS read in that cycle gave busy 0.
     - medium
     - busy includes the pair in the input register and an abandonment in its cycle, so it is high from carrier 0 until the tail or flush has passed the interpolator.
     - bench run commit, its second part: COMMITs waiting for a last pair after a gap and for a break by an odd index, and STATUS reads around last and breaking pairs at 8 clock phases
   * - P4
     - A COMMIT that found no symbol in flight copied one clk cycle after its access and was acknowledged two clk cycles after any other access. At some phases of reg_clk against clk, ``reg_ack`` rose after 9 reg_clk cycles, over the interface's bound of 8.
     - medium
     - Such a COMMIT copies in its access cycle in every configuration and is acknowledged as a staging write is.
     - bench run commit, its last part: 400 COMMITs with nothing in flight while the phase of reg_clk drifts through 13 ns; ``make bench-sweep`` on the grade's RTL from 7.5 to 8.0 ns, with its fault target
