# kassel-che

`che` is the ATSC 3.0 MISO channel estimator of an SFN monitoring receiver: a
flat IHP SG13G2 block at 125 MHz that takes an FFT's carriers two per cycle,
estimates the channel of both transmitters of a two-site network from the
scattered pilots, and hands the equalizer their sum with a noise weight. It
holds fifteen 512x64 SRAMs in three columns and 141,611 placed cells, with a
frequency-interpolator length of N = 10. Revision B adds the front end's
per-symbol impulse flag (`car_impulse`) as a functional ECO on revision A's
routed database. Revision C adds a switch for that flag's suppression
(CTRL[1]) and an impulse status bit (STATUS[5]) as a metal-only change on
revision B's routed database, built from the spare cells alone. The 133 MHz
grade `che_133` is revision C's function laid out again with a 7.5 ns main
clock, pin for pin with revision C, for hosts whose FFT runs faster.

![routed layout of revision A, run r24](runs/r24_routed.png)

**Status.** The layouts of run r24 are the ones to hand over. They carry the
register-port repair of commit cd81fa5 in every configuration: revision A
is a new run from the repaired RTL, revision B its ECO on that database,
revision C its metal-only ECO from the same twelve spares on revision B's
new database, and the grade a new run. Every layout keeps release 1.2's
signal pins (`flow/pins.txt`). Sign-off with the release bars ran again on
these layouts in run r25 (development build, files of commits 8b62714 and
5bdd49e), after the regs run gained a STATUS clear sweep that catches the
one mutant of the repaired register port that the bench had missed:
revision A, revision B and the grade each gave SIGNOFF PASS, and revision C
failed on its pending 'tool:' row alone (the RTL comparison), with 30
checks passing.
Releases 1.0 (a0c47f9), 1.1 (58ee972) and 1.2 (2f50f77) stay as they were
and carry the four faults below. Release 1.3 is not declared: no clean
`make release` from a fresh checkout has run on the repaired design, and
revision C cannot pass the release bars while its 'tool:' row is open.

The repair, in the RTL that all four configurations share:

- The forwarded request is high in state REQ only, so the clk side is idle
  again while the host still holds `reg_req`, and a reset of the clk domain
  after `reg_ack` no longer makes it perform the finished write again (bench
  run reset_clk).
- `rst_n` reaches the reg_clk side only through a two-flop synchronizer that
  samples it as data, so its fall changes no D input there between edges. An
  acknowledge can still rise up to the second reg_clk edge after the fall,
  for an access performed before the reset (interface description, Where
  requests meet). The proof `port_reset` lets the clear land on either side
  of each reg_clk edge and fails on the old RTL.
- busy covers the clk cycle of a running symbol's last or breaking pair, so a
  waiting COMMIT copies only once the tail has left (bench run commit).
- A COMMIT with nothing in flight copies in its access cycle, so it is
  acknowledged within 8 reg_clk cycles at every phase of the clocks (bench
  run commit, with reg_clk drifting). The grade no longer has a coefficient
  table of its own.

What stands (figures from run r24 at the commits it names):

- CI rebuilds revisions A, B and C with their routed DEF and GDS equal to run
  r24's (`make check-digests`), and the grade, with every own check of
  the list under Using the repository. CI on a clean clone of 8b62714
  passed (run r25).
- The four-state check runs on the RTL of all four configurations, and the
  proofs `status_bits`, `read_order`, `buffer_bound` and `port_reset` run in
  CI, each with a copy that must fail.
- Revision C's spares take the nets of the new revision B database, which
  the edits name by function (`eco/revc_edits.tcl`); the edits of release
  1.2 stay in `eco/release-1.2` and run at 2f50f77. `make eco-c-equiv`
  proves the layout equal to revision C's RTL, and `make masks` finds only
  Metal2 to Metal5 and Via1 to Via4 changed.
- The grade's layout passes sign-off's frozen check of ports, pins, pin
  order and outline against revision C's routed database.

What revision C is (run r24, on revision B's database of the same run):

- `make eco-c` takes revision B's routed database and connects 12 of the
  1,074 spares (4 mux2, 2 a21oi, 2 inverters, 2 nand2 and 2 scan flops, in
  groups 04 to 07 of channel 1). No cell is added, removed, resized or
  moved, fill stays, and only the 39 nets whose pins changed are routed
  again.
- Only Metal2 to Metal5 and Via1 to Via4 change (`make masks`); Metal1 and
  every base layer are revision B's. The mask list is in the integration
  notes.
- The layout's netlist is proved equal to revision C's RTL (`make
  eco-c-equiv`), and the bench runs revision C against the model and against
  revision A's and B's own traces with the new bits masked. The proof
  `impulse_bits` covers STATUS[5]'s set over a clear in the same cycle, which
  the ports cannot time.
- Every net that gained a pin stays within the fanout limit of 8; no spare
  inverter pair was needed as a repeater, and hold on the new scan links is
  met by routing (0.192 ns). The stricter antenna deck finds no violation
  in this GDS (run r25), nor in those of revisions A and B and the grade.

Open items in `signoff/pending`, each with its figure and cause:

- `route_overflow` (revisions A, B and C): after the clock tree the global
  route exceeds the router's adjusted capacity by 2,930 tracks on 2,098
  gcell edges (release 1.2: 5,873), all with free real tracks, mainly in the
  bottom channel under column H1 and in the rows of the `car_` pin buffers.
  The detailed route is clean. Six attempts are recorded (r07 to r11).
  Revisions B and C route incrementally on it. The grade's is 2,992 tracks.
- `latency_literal`: no design at two carriers per cycle brings every
  estimate out within 16 cycles of its completing carrier (17 at the SP3_2
  symbol tail, 89 at Dx = 32 by count). The goal on L0 is met at 10.
- `che_c:rtl:registers` ('tool:'): the netlists name the 2,240
  interpolator product registers by tap and bit, and sign-off's reading of
  the RTL by a flat index, so the RTL comparison pairs them itself, and it
  does so only with some draws of its sampled points (run r22). On the
  layouts of run r24 its default draw pairs them in revisions A and B and
  the grade and leaves them unpaired in revision C, which then fails on 509
  registers; tried again in run r25 with the installed signoff 1.6d, it
  gave the same 509. The flow does not rename them to the names that the
  check reads (that made the grade's netlist pass in run r22). `make
  eco-c-equiv` proves revision C's layout equal to its RTL, the product
  registers included, and stands in. Under the release bars an open item
  fails, so revision C gets no SIGNOFF PASS until this row closes.
- `grade_register_spread`: the grade's clk registers spread over 0.299 ns
  routed by the project's own measure (0.155 ns on the tree's estimate), over
  the plan's 0.20 ns (revision A: 0.297 ns). Four attempts in run r20 did
  not bring it down.

Also open: the ports cannot show a STATUS flag's set over a clear in the
same cycle; the proofs `status_bits` (STATUS[4:0], in CI, with a copy whose
clear wins failing) and `impulse_bits` (STATUS[5]) take that rule on the
register file. The mutant scores move between runs by one mutant, whose
proof inside the sign-off command is cut by its time limit in some runs
(verification document, Mutant survivors). The regs run's clear sweep
catches a port that performs a served access again with one clk cycle of
margin: a repeat that ended one cycle sooner would pass it.

The RTL of revision A was frozen at fe84d40 and changed twice after that,
for writes across an abandon (b839c01) and for the register-port repair
(cd81fa5). Its netlist changed with the repair; the netlist of release 1.2
is frozen at e624d4f.

## Targets and results

Figures come from sign-off's runs with the release bars on the layouts of
run r24 in run r25 ("s", commits 8b62714 and 5bdd49e), and from the flow's
last timing in run r24 ("f"), unless a row names another source.

| target | specification | revision A | revision B | revision C | grade che_133 | source |
|---|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) | SIGNOFF FAIL on the RTL comparison alone (pending, 'tool:'), 30 checks passing | SIGNOFF PASS (31 checks) | r25 |
| main clock, setup at slow corner | 8.0 ns, slack >= 0 | +0.183 ns s, +0.165 ns f | +0.182 ns s, +0.165 ns f | +0.182 ns s, +0.164 ns f | 7.5 ns: +0.265 ns s, +0.237 ns f | r25, r24 |
| hold, every corner | slack >= 0 | +0.082 ns s (fast corner) | +0.082 ns s | +0.082 ns s | +0.084 ns s (fast corner) | r25 |
| shift mode, setup and recovery at slow corner | slack >= 0 | +0.949 ns s | +0.941 ns s | +0.941 ns s | +1.114 ns s | r25 |
| paths through the new logic | slack >= 0 | - | - | setup +0.854 ns f (slow), hold +0.192 ns f (fast, a new scan link) | - | r24, `make eco-c` |
| arbiter loops, slow corner | closed, no cycle added | 0.601 to 0.661 ns f | 0.595 to 0.661 ns f, no register added | not touched | +0.095 ns at worst at the global route | r24 |
| clock skew and port skew | sign-off's limits (port skew 0.5 ns) | 0.288 ns and 0.188 ns s | 0.288 ns and 0.188 ns s | 0.288 ns and 0.188 ns s | 0.300 ns and 0.187 ns s | r25 |
| macro clock lead | 0.4 to 0.8 ns before the registers | 0.64 ns at the slow corner, routed | clock tree frozen | clock tree frozen, two sinks added | 0.66 ns, routed (lane 2 bank 0 aimed at 0.35 ns) | r24, `make clock-report` |
| register clock spread, slow corner | - | 0.297 ns routed (0.141 ns after the tree) | clock tree frozen | clock tree frozen | 0.299 ns routed (0.155 ns after the tree), open | r24, `make clock-report` |
| pins | release 1.2's, kept | taken from `flow/pins.txt` | frozen against A | frozen against B | frozen against C | r24, `make check-grade-pins` |
| pin nets | <= 100 um and 30 fF, one cell besides diodes | 29.6 um and 21.24 fF at most (`reg_clk`) | `make port-nets` in CI | `make port-nets` in CI | `make port-nets` in CI | CI |
| timing models against the routed block | within 25 ps of optimism | +1.8 ps at most, every port and corner | - | - | - | CI, `make compare-views` |
| antenna figures in the LEF | on every signal pin | 376 of 376 pins | 376 of 376 pins | 376 of 376 pins | 376 of 376 pins | CI, `make check-views` |
| stricter antenna deck | listed | 0 violations | 0 violations | 0 violations | 0 violations | r25, `make antenna-strict` |
| spare cells | about 1% of the instances | 1,074 spares and 358 tie cells in 179 groups (1.0%) | the same, unused | 12 used, 1,062 left | 1,074 in 179 groups | r24 |
| cells added, removed, resized, moved | metal-only: 0 | - | 111, 40, 0, 0 (151 of 200) | 0, 0, 0, 0; 12 spares, 39 nets routed again | - (laid out again) | r24 |
| masks that change | Metal1 to Metal5, Via1 to Via4 only | - | base layers (cells added) | Metal2 to Metal5, Via1 to Via4 | - (laid out again) | r24, `make masks` |
| nets that gained a pin | fanout <= 8 | - | - | 18 existing nets, largest 8 loads | - | r24, `make eco-c` |
| global-route overflow | none before detailed routing | 2,930 tracks on 2,098 gcell edges (pending) | incremental route only | incremental route only | 2,992 tracks (pending) | r24 |
| router DRC, antennas, opens, unrouted nets | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | r24 |
| sign-off DRC and LVS | clean | 0 violations (density and extra rules not run), LVS pass | 0 violations (the same rules), LVS pass | 0 violations (the same rules), LVS pass | 0 violations (density and extra rules not run), LVS pass | r25 |
| static IR drop | <= 3% per rail | 0.19% (2.32 mV) | 0.19% (2.34 mV) | 0.19% (2.34 mV) | 0.25% (2.95 mV) | r25 |
| power on the workload | - | 156.22 mW | 159.39 mW | 159.41 mW | 170.38 mW at 7.5 ns | r25 |
| throughput | >= 1.999 carriers per cycle | 1.9999 | 1.9999 | 1.9999 | 1.9999 | bench, workload run |
| latency L0 | <= 16 cycles | 10 (9 for even Dx) | 10 | 10 | 10 | bench, workload run |
| literal worst estimate latency | listed where it passes 16 | 17 at SP3_2 (pending `latency_literal`) | 17 | 17 | 17 | bench, workload run |
| outline | 2:1, <= 6,887,000 um2 | 3,695.52 x 1,863.54 um, 6,886,749 um2 | frozen | frozen | the same, pins and outline frozen against revision C | r24 |
| cells | <= 200,000 | 117,581 synthesized, 141,611 placed | 117,549 synthesized, 141,682 placed | 117,140 synthesized (RTL), 141,682 placed | 117,996 synthesized, 139,734 placed | r25 |
| mutants | 85% of 30, 70% of 20 in control | 90% and 90% | 86.7% and 90% | 90% and 90% | 90% and 90% | r25 |
| coverage | 90% lines and branches | 99.83% lines, 99.00% branches | 99.83% lines, 99.01% branches | 99.83% lines, 99.02% branches | 99.83% lines, 99.02% branches | r25 |
| equivalence with the RTL | proved | proved (`make equiv`) | proved (`make eco-equiv`) | proved (`make eco-c-equiv`) | proved (`make GRADE=che_133 equiv`) | CI |
| register port under rst_n at any point of a reg_clk cycle | interface, Where requests meet and Resets | proved on the register file (`port_reset`); a copy with the asynchronous clear fails | same RTL | same RTL | same RTL | CI, `make formal-quick` |
| scan shift, 16 chains | every chain shifts | pass on the routed netlist | pass (chain 2 now 808 flops) | pass (chain 2 now 810 flops); chain 15 held to reg_clk flops | pass | CI |
| four-state reset check | no control output unknown after reset | pass | pass | pass | pass | CI, `make fourstate` |
| the two new register bits | specification, Revision C | - | - | proved on the register file (`impulse_bits`), clear-wins copy fails | revision C's RTL | CI, `make formal-revc` |
| STATUS[4:0]: a set wins over a clear in the same cycle | interface, STATUS; specification, Revision C | proved on the register file (`status_bits`); clear-wins copy fails | same RTL in the register file | same lines in the register file | same lines in the register file | CI, `make formal-quick` |
| write buffer never holds two entries | specification's rule for writes across an abandon | proved for every pattern and stream (`buffer_bound`); fails without the rule (`keep_writes`) | same RTL in the stores | same RTL in the stores | same RTL in the stores | CI, `make formal-quick` |
| no read meets a buffered write | specification, Write schedule | proved by k-induction (`read_order`); fails with an abandoning read (`abandon_read`) | same RTL in the stores | same RTL in the stores | same RTL in the stores | CI, `make formal-quick` |
| hand-off views read back | every pin and arc | 13 of 13 checks | 13 of 13 checks | 13 of 13 checks | 13 of 13 checks | CI, `make views`, `make views-b`, `make views-c` |

## Using the repository

`build/` holds every built file and is made by the flow.

| command | what it does |
|---|---|
| `make cases`, `make cases-b`, `make cases-c` | writes the bench's stimulus and expected traces from the reference model, for revision A, B or C (C's traces are compared with A's and B's as they are written) |
| `make test` | the CI test: noise-average test, lock, design, bench, coverage and mutant checks, the quick proofs (the register port's reset paths among them), revision B's and C's benches, the cases comparison fault and the proof of C's register bits, the flow at full size through routing with its slack and overflow checks, equivalence, early sign-off, floorplan, feed-point and scan shift checks, the four-state check on the RTL of all four configurations, the views of revision A with their antenna figures, pin nets and model comparison, revision B's ECO with its proofs, scan shift, views and pin nets, and revision C's ECO with its equivalence, scan, chain and mask checks, views and pin nets, the digests of A, B and C against run r24's, the register port fault on the bench (`make bench-repeat-fault`), and the grade's pin table, bench sweep, bench, layout, clock report, worst paths, equivalence, views, pin nets, supply pins and feed points |
| `make final` | synthesis to revision A's routed database, DEF, netlist, parasitics and GDS |
| `make eco` | revision B: the RTL patch in `eco/`, its synthesis and the ECO on revision A's routed database |
| `make eco-c` | revision C: its RTL patch on revision B's, its synthesis, and the metal-only ECO from the spares on revision B's routed database, with the tables of spares used and nets that gained a pin |
| `make eco-c-equiv`, `make eco-c-scan-sim`, `make check-floorplan-c`, `make masks`, `make formal-revc`, `make picture-c` | revision C's proofs and checks: equivalence with its RTL, scan shift, the chains on its database, the masks that change against revision B, the proof of the two register bits, and the pictures of the changed nets; each has a fault target that must fail |
| `make signoff` | the three revisions to GDS with every own check (revision C's mask fault included), then the model comparison of each and the whole sign-off run of each, each whatever the others give (`make release` took 138 minutes in r19, with DRC about 28 minutes for each revision) |
| `make release` | the same with the release bars, under which an open item fails |
| `make views`, `make views-b`, `make views-c` | the hand-off views of each revision, read back (revision C's with its ECO edits, script and tables) |
| `make compare-views` | each corner's timing model against the routed block, port by port (`VIEW_SOURCE=build/che_b` or `build/che_c` for revisions B and C) |
| `make port-nets` | the table of every port's pin net, held to the specification's bound (`PORT_NETS_SOURCE=build/che_b` or `build/che_c`) |
| `make antenna-strict` | the stricter antenna deck on a hand-off GDS, violations listed (`VIEW_SOURCE=build/che_b` or `build/che_c`, about 45 minutes) |
| `make formal` | the proofs in `tb/formal`, each with a task that must fail |
| `make place`, `make cts` | the flow up to placement or the clock trees |
| `make equiv`, `make scan-sim`, `make clock-report` | single checks of the routed design |
| `make GRADE=che_133 final`, `make grade-133` | the 133 MHz grade: the same flow with its design description, constraints and settings file, into `build/che_133`; `grade-133` adds its pictures, congestion maps, clock report and worst paths by group |
| `make signoff-133` | the grade's layout, own checks (scan shift, floorplan, feed points, equivalence, views, pin nets, bench sweep, supply pins against revision C, model comparison) and sign-off run; `make signoff` and `make release` end with it |
| `make check-digests`, `make check-grade-pins`, `make supply-compare`, `make bench-sweep`, `make path-groups`, `make docs-check` | the layouts of A, B and C against run r24's digests, the grade's pin table against revision C's DEF, its supply pins and feed points against revision C's, the bench over 11 periods, the worst path of each group, and every document read by docutils; each has a fault target that must fail |
| `make bench-repeat-fault` | the regs run on revision A's RTL (8.0 ns) and the grade's (7.5 ns) with a register port that performs a served access again; both must fail on the STATUS clear sweep |
| `make picture congestion` | the placed and routed pictures, and the congestion maps of the global route after placement and after the clock trees |

The project needs the installed `signoff` command, which is its sign-off,
Verilator, SymbiYosys and Yosys, Python 3 with NumPy, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function and timing, RTL freeze, netlist freeze, revisions B and C
- [doc/interface.rst](doc/interface.rst): ports, registers, collisions, resets
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, clocking, routing and power grid
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, views, how revisions B and C are applied, the spares used and the masks that change
- [doc/verification.rst](doc/verification.rst): bench runs of the three revisions, own checks, proofs, mutants and their survivors, and what is not covered
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/](runs/README.rst): the run table and records
