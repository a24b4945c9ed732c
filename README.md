# kassel-che

`che` is the ATSC 3.0 MISO channel estimator of an SFN monitoring receiver: a
flat IHP SG13G2 block at 125 MHz that takes an FFT's carriers two per cycle,
estimates the channel of both transmitters of a two-site network from the
scattered pilots, and hands the equalizer their sum with a noise weight. It
holds fifteen 512x64 SRAMs in three columns and 141,945 placed cells, with a
frequency-interpolator length of N = 10. Revision B adds the front end's
per-symbol impulse flag (`car_impulse`) as a functional ECO on revision A's
routed database. Revision C adds a switch for that flag's suppression
(CTRL[1]) and an impulse status bit (STATUS[5]) as a metal-only change on
revision B's routed database, built from the spare cells alone. The 133 MHz
grade `che_133` is revision C's function laid out again with a 7.5 ns main
clock, pin for pin with revision C, for hosts whose FFT runs faster.

![routed layout of revision A, run r16](runs/r16_routed.png)

![revision C: the nets whose pins the metal-only ECO changed, run r18](runs/r18_changes.png)

![routed layout of the 133 MHz grade, run r20, attempt 7](runs/r20_grade_routed.png)

**Status.** Release 1.2 is commit 2f50f77: revisions A, B and C, which
`make release` rebuilt from a clean checkout with SIGNOFF PASS for each under
the release bars (run r19). Release 1.3, which adds the 133 MHz grade, is
not declared. Its clean `make release` of the four configurations ran at
83843e6 (run r23, 160 minutes): revisions A and B gave SIGNOFF PASS, their
layouts and revision C's are run r19's, and the grade's routed DEF is the one
that CI builds; revision C failed on sign-off's RTL comparison alone, and the
grade on that comparison and on its mutant check, which could not start one
of its bench scripts ("Text file busy") and passed when run alone on the same
build afterwards (86.7% and 95%). The RTL comparison is an open item of
each (below: revision C's with a 'tool:' reason, the grade's with a fix
found but not yet in its flow), and under the release bars an open item
fails. What stands (figures from runs r20, r21 and r23, at the commits they
name):

- The flow takes a grade's inputs (`make GRADE=che_133`: its design
  description, its constraint files with clk at 7.5 ns and the bound on
  crossings and resets as the variable `max_delay_bound`, and its settings
  file) and builds it in `build/che_133`. Without them it builds revisions A,
  B and C as in release 1.2: CI on a clean clone of ea28bb4 (38 minutes)
  rebuilt them with their routed DEF byte for byte run r19's and their GDS
  equal but for the stream dates (`make check-digests` against run r19's
  digests, in CI and in `make release`), and the grade's routed DEF byte for
  byte that of runs r21 and r23. The commits after ea28bb4 change only
  documents, run records and the reasons in `signoff/pending`.
- The locked bench failed every run at 7.5 ns on revision C's RTL: a COMMIT
  is acknowledged one reg_clk cycle too late at some phases of the two
  clocks. The grade's own `che_coef_table.sv` copies a COMMIT that finds no
  symbol in flight in its access cycle; all 12 runs pass at 7.5 ns, and the
  unchanged bench passes over 11 periods from 7.5 to 8.0 ns (`make
  bench-sweep`), where revision C's RTL fails at 8.
- The grade's layout (run r20, attempt 7) keeps release 1.2's floorplan, pin
  cells, spare plan and power grid, and revision C's signal pins shape for
  shape. The clk domain's reset is one balanced tree of buffers with
  repeaters below the test-mode mux, the coefficient rows' clock gates are
  cloned beside their registers, and lane 2's bank 0 is led by 0.35 ns. Every
  group of paths meets 7.5 ns routed (+0.088 ns at worst in the flow), the
  global route exceeds the adjusted capacity by 3,297 tracks (release 1.2:
  5,873), and the detailed route is clean. Its netlist is proved equal to its RTL, scan shifts through all 16
  chains, its LEF supply pins and feed points are revision C's, and its
  views and timing models check against the routed block.
- Revision C's RTL comparison in sign-off lists only the two registers that
  the spare flops hold. The product registers came off the list. Their names
  in the netlists (tap and bit) are not those that the check reads in the
  RTL (a flat index), and its own pairing of them depends on its draw of
  sampled points (run r22); renamed, the grade's netlist passes. Pending rows
  hold the item for revision C ('tool:', its layout cannot be renamed) and
  the grade (its flow does not rename them yet), with the project's own
  equivalence proofs standing in.
- Sign-off of the grade without the decks (run r21): every group passes but
  that RTL comparison; setup +0.096 ns, hold +0.084 ns, shift +1.179 ns, IR
  drop 0.23%, 169.3 mW on the workload at 7.5 ns, ports, pins, pin order and
  outline frozen against revision C. In a run of the decks alone outside the
  release bars, the grade's DRC passes (3 of 3 items, the kit's extra rules
  included, density not checked, 82 minutes) and so does its LVS (10 of 10).
  Under the release bars (run r23) DRC (without the extra rules, as for
  every release of over 10,000 cells) and LVS pass, and every figure equals
  run r21's.

What revision C is (run r18, on the layout of release 1.1):

- `make eco-c` takes revision B's routed database and connects 12 of the
  1,074 spares (4 mux2, 2 a21oi, 2 inverters, 2 nand2 and 2 scan flops, in
  groups 04 to 07 of channel 1). No cell is added, removed, resized or
  moved, fill stays, and only the 40 nets whose pins changed are routed
  again. Sign-off's frozen check against revision B's database (ports, pins,
  pin order, outline, placement, base layers, clock tree with the two new
  sinks excepted) passes, and so do its goals of 0 cells added, removed,
  resized and moved.
- Only Metal2 to Metal5 and Via1 to Via4 change (`make masks`); Metal1 and
  every base layer are revision B's. The mask list is in the integration
  notes.
- The layout's netlist is proved equal to revision C's RTL (`make
  eco-c-equiv`), and the bench runs revision C against the model and against
  revision A's and B's own traces with the new bits masked. The proof
  `impulse_bits` covers STATUS[5]'s set over a clear in the same cycle, which
  the ports cannot time.
- Every net that gained a pin stays within the fanout limit of 8; no spare
  inverter pair was needed as a repeater, hold on the new scan links is met by
  routing, and the stricter antenna deck finds no violation on revision C's
  GDS.

Open items in `signoff/pending`, each with its figure and cause:

- `route_overflow` (revisions A, B and C): after the clock tree the global
  route exceeds the router's adjusted capacity by 5,873 tracks on 4,181 gcell
  edges, all with free real tracks, mainly in the bottom channel under column
  H1 and in the rows of the `car_` pin buffers. The detailed route is clean.
  Six attempts are recorded (r07 to r11). Revisions B and C route
  incrementally on it. The grade's is 3,297 tracks.
- `latency_literal`: no design at two carriers per cycle brings every
  estimate out within 16 cycles of its completing carrier (17 at the SP3_2
  symbol tail, 89 at Dx = 32 by count). The goal on L0 is met at 10.
- `che_c:rtl:registers` ('tool:') and `che_133:rtl:registers`: the
  layouts' netlists name the 2,240 interpolator product registers by tap and
  bit, and sign-off's reading of the RTL by a flat index, so the RTL
  comparison pairs them itself, and it does so only with some draws of its
  sampled points (run r22). On revision C it leaves them unpaired with its
  default draw and with `--seed 1`, and fails on the 504 adder registers that
  they feed; with `--seed 7` every item passes. Revision B, whose default
  draw passes, fails in the same way with `--seed 1`. With the product
  registers renamed as the check reads them (tap 0 at the top), the grade's
  synthesized netlist passes with the default draw, and a wrong mapping
  fails. Revision C's DEF and GDS stay release 1.2's and cannot be renamed,
  so its row keeps a 'tool:' reason. The grade's flow does not rename them
  yet; a trial layout from the renamed netlist (another layout, +0.057 ns in
  the flow, not signed off) passed the comparison and equivalence checks. `make eco-c-equiv` and `make GRADE=che_133 equiv` stand in: they
  prove each layout equal to its RTL, the product registers included. Under
  the release bars an open item fails, so `make release` gives neither
  SIGNOFF PASS until these rows close.
- `grade_register_spread`: the grade's clk registers spread over 0.362 ns
  routed by the project's own measure (0.154 ns on the tree's estimate), over
  the plan's 0.20 ns (release 1.2: 0.376 ns). Routing makes the interpolator
  gates' registers early and the coefficient rows' clone groups late; the
  same settings with the pin placer's own pins routed to 0.209 ns, and three
  other attempts (run r20) did not bring it down.

Also open: revision A's, B's and C's COMMIT is acknowledged one reg_clk
cycle later than the interface document's bound at some phases of the two
clocks (`make bench-sweep` on revision C's RTL); their benches pass at 8.0 ns
by the phase, and those revisions stay as released. The ports cannot show
a STATUS flag's set over a clear in the same cycle; the proofs
`status_bits` (STATUS[4:0], in CI, with a copy whose clear wins failing) and
`impulse_bits` (STATUS[5]) take that rule on the register file.
The mutant scores move between runs by one mutant, whose proof inside the
sign-off command is cut by its time limit in some runs (verification
document, Mutant survivors); every survivor of A, B and C is answered there,
and none can be caught by a test.

The RTL of revision A was frozen at fe84d40 and changed once after that, for
writes across an abandon (b839c01). Its netlist is frozen at e624d4f and has
not changed since. Releases 1.0 (a0c47f9), 1.1 (58ee972) and 1.2 (2f50f77)
are not touched by later commits. The flow files that build revisions A, B
and C changed for the grade (its inputs, hooks that only a grade's settings
turn on), and the development build gives their layouts byte for byte.

## Targets and results

Figures are sign-off's from run r16 (revisions A and B) and run r18
(revision C), which the release run r19 repeats figure for figure, unless a
row names another run. The grade's are from run r21 (sign-off without the
decks, at commit 81fb0bc) and run r20, attempt 7 (the flow's); the release
run r23 (83843e6) repeats the figures of all four. "s" marks sign-off's figure, "f" the flow's last timing.

| target | specification | revision A | revision B | revision C | grade che_133 | source |
|---|---|---|---|---|---|---|
| main clock, setup at slow corner | 8.0 ns, slack >= 0 | +0.153 ns s, +0.099 ns f | +0.153 ns s, +0.099 ns f | +0.153 ns s, +0.099 ns f | 7.5 ns: +0.096 ns s, +0.088 ns f | r16, r18 |
| hold, every corner | slack >= 0 | +0.067 ns s (fast corner) | +0.067 ns s | +0.067 ns s | +0.084 ns s (fast corner) | r16, r18 |
| shift mode, setup and recovery at slow corner | slack >= 0 | +0.179 ns s (reset from its pin) | +0.179 ns s | +0.179 ns s | +1.179 ns s (reset tree from the pin) | r16, r18 |
| paths through the new logic | slack >= 0 | - | - | setup +1.240 ns f (slow), hold +0.174 ns f (fast, a new scan link) | - | r18 |
| arbiter loops, slow corner | closed, no cycle added | 0.479 to 0.887 ns f | 0.472 to 0.886 ns f, no register added | not touched | +0.426 ns f at worst | r16 |
| clock skew and port skew | sign-off's limits (port skew 0.5 ns) | 0.378 ns and 0.270 ns s | 0.379 ns and 0.270 ns s | 0.379 ns and 0.271 ns s | 0.361 ns and 0.249 ns s | r17, r18 |
| macro clock lead | 0.4 to 0.8 ns before the registers | 0.63 ns at the slow corner, routed | clock tree frozen | clock tree frozen, two sinks added | 0.66 ns on average, routed (lane 2 bank 0 aimed at 0.35 ns) | r16 |
| register clock spread, slow corner | - | 0.376 ns routed (0.161 ns after the tree), open | clock tree frozen | clock tree frozen | 0.362 ns routed (0.154 ns after the tree), open | r16 |
| pin nets | <= 100 um and 30 fF, one cell besides diodes | 29.6 um and 21.21 fF at most (`reg_clk`) | the same | the same | 30.1 um and 21.50 fF at most | r16, r18, `make port-nets` |
| timing models against the routed block | within 25 ps of optimism | +1.8 ps at most, every port and corner | +1.8 ps at most | +1.8 ps at most | pass, within 25 ps | r16, r18, `make compare-views` |
| antenna figures in the LEF | on every signal pin | 376 of 376 pins | 376 of 376 pins | 376 of 376 pins | 376 of 376 pins | `make check-views` |
| stricter antenna deck | listed | 0 violations | 0 violations | 0 violations (44 minutes) | 0 violations (36 minutes, run r23's GDS) | r16, r18, r23, `make antenna-strict` |
| spare cells | about 1% of the instances | 1,074 spares and 358 tie cells in 179 groups (1.0%) | the same, unused | 12 used, 1,062 left | 1,074 in 179 groups, as release 1.2's plan | r16, r18 |
| cells added, removed, resized, moved | metal-only: 0 | - | 86, 39, 0, 0 (125 of 200) | 0, 0, 0, 0; 12 spares, 40 nets routed again (42 as sign-off counts) | - (laid out again) | r16, r18 |
| masks that change | Metal1 to Metal5, Via1 to Via4 only | - | base layers (cells added) | Metal2 to Metal5, Via1 to Via4 | - (laid out again) | r18, `make masks` |
| nets that gained a pin | fanout <= 8 | - | - | 16 existing nets, largest 8 loads (a clk leaf of 7) | - | r18, `make eco-c` |
| global-route overflow | none before detailed routing | 5,873 tracks on 4,181 gcell edges (pending) | incremental route only | incremental route only | 3,297 tracks (pending row of A, B and C; below their 5,873) | r16 |
| router DRC, antennas, opens, unrouted nets | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | r16, r18 |
| sign-off DRC and LVS | clean | 0 violations (density rules not run), LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations (extra rules run, density not), LVS pass; decks alone | r19, r21 |
| static IR drop | <= 3% per rail | 0.21% (2.56 mV) | 0.22% (2.64 mV) | 0.22% (2.64 mV) | 0.23% (2.77 mV) | r17, r18 |
| power on the workload | - | 154.96 mW | 158.11 mW | 158.12 mW | 169.32 mW at 7.5 ns | r16, r18 |
| throughput | >= 1.999 carriers per cycle | 1.9999 | 1.9999 | 1.9999 | 1.9999 | bench, workload run |
| latency L0 | <= 16 cycles | 10 (9 for even Dx) | 10 | 10 | 10 | bench, workload run |
| literal worst estimate latency | listed where it passes 16 | 17 at SP3_2 (pending `latency_literal`) | 17 | 17 | 17 | bench, workload run |
| outline | 2:1, <= 6,887,000 um2 | 3,695.52 x 1,863.54 um, 6,886,749 um2 | frozen | frozen | 3,695.52 x 1,863.54 um, pins and outline frozen against revision C | r16 |
| cells | <= 200,000 | 117,973 synthesized, 141,945 placed | 117,043 synthesized, 141,992 placed | 117,456 synthesized (RTL), 141,992 placed | 118,467 synthesized, 141,695 placed | r16, r18 |
| mutants | 85% of 30, 70% of 20 in control | 90% (86.7% in r17) and 95%, survivors answered | 86.7% and 95% | 90% and 95% | 86.7% and 95% | r19 |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 99.3% branches | 100% lines, 99.26% branches | 100% lines, 99.27% branches | r17, r18 |
| equivalence with the RTL | proved | proved (`make equiv`) | proved (`make eco-equiv`) | proved (`make eco-c-equiv`) | proved (`make GRADE=che_133 equiv`) | CI |
| scan shift, 16 chains | every chain shifts | pass on the routed netlist | pass (chain 2 now 808 flops) | pass (chain 2 now 810 flops); chain 15 held to reg_clk flops | pass (chains of 801 to 802 flops, chain 15 81 on reg_clk) | CI |
| the two new register bits | specification, Revision C | - | - | proved on the register file (`impulse_bits`), clear-wins copy fails | revision C's RTL | CI, `make formal-revc` |
| STATUS[4:0]: a set wins over a clear in the same cycle | interface, STATUS; specification, Revision C | proved on the register file (`status_bits`); clear-wins copy fails | same RTL in the register file | same lines in the register file | same lines in the register file | CI, `make formal-quick` |
| write buffer never holds two entries | specification's rule for writes across an abandon | proved for every pattern and stream (`buffer_bound`); fails without the rule (`keep_writes`) | same RTL in the stores | same RTL in the stores | same RTL in the stores | CI, `make formal-quick` |
| no read meets a buffered write | specification, Write schedule | proved by k-induction (`read_order`); fails with an abandoning read (`abandon_read`) | same RTL in the stores | same RTL in the stores | same RTL in the stores | CI, `make formal-quick` |
| flow timing against sign-off | within about 50 ps | worst setup 0.054 ns pessimistic | - | - | setup 8 ps pessimistic | r16 |
| hand-off views read back | every pin and arc | 13 of 13 checks | 13 of 13 checks | 13 of 13 checks | 13 of 13 checks (`make GRADE=che_133 views check-views`) | `make views`, `make views-b`, `make views-c` |

## Using the repository

`build/` holds every built file and is made by the flow.

| command | what it does |
|---|---|
| `make cases`, `make cases-b`, `make cases-c` | writes the bench's stimulus and expected traces from the reference model, for revision A, B or C (C's traces are compared with A's and B's as they are written) |
| `make test` | the CI test: noise-average test, lock, design, bench, coverage and mutant checks, the quick proofs, revision B's and C's benches, the cases comparison fault and the proof of C's register bits, the flow at full size through routing with its slack and overflow checks, equivalence, early sign-off, floorplan, feed-point, scan shift and four-state checks, the views of revision A with their antenna figures, pin nets and model comparison, revision B's ECO with its proofs, scan shift, views and pin nets, and revision C's ECO with its equivalence, scan, chain and mask checks, views and pin nets, the digests of A, B and C against release 1.2's, and the grade's pin table, bench sweep, bench, layout, clock report, worst paths, equivalence, views, pin nets, supply pins and feed points |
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
| `make check-digests`, `make check-grade-pins`, `make supply-compare`, `make bench-sweep`, `make path-groups`, `make docs-check` | the layouts of A, B and C against run r19's digests, the grade's pin table against revision C's DEF, its supply pins and feed points against revision C's, the locked bench over 11 periods, the worst path of each group, and every document read by docutils; each has a fault target that must fail |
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
