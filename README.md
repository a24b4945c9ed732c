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
revision B's routed database, built from the spare cells alone.

![routed layout of revision A, run r16](runs/r16_routed.png)

![revision C: the nets whose pins the metal-only ECO changed, run r18](runs/r18_changes.png)

**Status.** Release 1.2 is commit 2f50f77: revisions A, B and C. From a
clean checkout with an empty build folder and home, `make release` built the
three revisions (revision C by the metal-only ECO on revision B's routed
database), ran every own check and gave SIGNOFF PASS under the release bars
for revision A (30 checks), revision B (31) and revision C (31, the frozen
database with its base layers and the goals of no cell added, removed,
resized or moved included), in 138 minutes (run r19). The build was started
at 2d7c766 and moved on to 2f50f77, which adds only revision C's recorded
figures, before the sign-off runs began. It repeats runs r16 and r18 byte for
byte, so revisions A and B are release 1.1's. CI on a clean clone of 2f50f77
passed in 40 minutes. The commits after 2f50f77 change only documents, run
records and the table of tools.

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

Two items of the project's own stay open in `signoff/pending`, each with its
figure and cause:

- `route_overflow`: after the clock tree the global route exceeds the
  router's adjusted capacity by 5,873 tracks on 4,181 gcell edges, all with
  free real tracks, mainly in the bottom channel under column H1 and in the
  rows of the `car_` pin buffers. The detailed route is clean. Six attempts
  are recorded (r07 to r11). Revisions B and C route incrementally on it.
- `latency_literal`: no design at two carriers per cycle brings every
  estimate out within 16 cycles of its completing carrier (17 at the SP3_2
  symbol tail, 89 at Dx = 32 by count). The goal on L0 is met at 10.

Also open: the clk register spread is 0.161 ns after the tree and 0.376 ns
routed (run r16 traces it to the coefficient rows' clock trunks; NDR or
trunk routing rules were not tried). Sign-off's RTL comparison of revision C
reads the two new registers under their spare names and no longer pairs the
interpolators' product registers by itself, so both are listed in
`signoff/che_c.toml` as registers held under other names, and what they feed
rests on its random runs there; `make eco-c-equiv` proves them in full. The
ports cannot show STATUS[4:0]'s set over a clear in the same cycle, which no
proof covers yet. The mutant scores move between runs by one mutant, whose
proof inside the sign-off command is cut by its time limit in some runs
(verification document, Mutant survivors); every survivor of A, B and C is
answered there, and none can be caught by a test.

The RTL of revision A was frozen at fe84d40 and changed once after that, for
writes across an abandon (b839c01). Its netlist is frozen at e624d4f and has
not changed since. Releases 1.0 (a0c47f9) and 1.1 (58ee972) are not touched
by later commits; the flow files that build revisions A and B have not
changed since 1.1, and the clean build of release 1.2 gives their layouts
byte for byte.

## Targets and results

Figures are sign-off's from run r16 (revisions A and B) and run r18
(revision C), which the release run r19 repeats figure for figure, unless a
row names another run. "s" marks sign-off's figure, "f" the flow's last timing.

| target | specification | revision A | revision B | revision C | source |
|---|---|---|---|---|---|
| main clock, setup at slow corner | 8.0 ns, slack >= 0 | +0.153 ns s, +0.099 ns f | +0.153 ns s, +0.099 ns f | +0.153 ns s, +0.099 ns f | r16, r18 |
| hold, every corner | slack >= 0 | +0.067 ns s (fast corner) | +0.067 ns s | +0.067 ns s | r16, r18 |
| shift mode, setup and recovery at slow corner | slack >= 0 | +0.179 ns s (reset from its pin) | +0.179 ns s | +0.179 ns s | r16, r18 |
| paths through the new logic | slack >= 0 | - | - | setup +1.240 ns f (slow), hold +0.174 ns f (fast, a new scan link) | r18 |
| arbiter loops, slow corner | closed, no cycle added | 0.479 to 0.887 ns f | 0.472 to 0.886 ns f, no register added | not touched | r16 |
| clock skew and port skew | sign-off's limits (port skew 0.5 ns) | 0.378 ns and 0.270 ns s | 0.379 ns and 0.270 ns s | 0.379 ns and 0.271 ns s | r17, r18 |
| macro clock lead | 0.4 to 0.8 ns before the registers | 0.63 ns at the slow corner, routed | clock tree frozen | clock tree frozen, two sinks added | r16 |
| register clock spread, slow corner | - | 0.376 ns routed (0.161 ns after the tree), open | clock tree frozen | clock tree frozen | r16 |
| pin nets | <= 100 um and 30 fF, one cell besides diodes | 29.6 um and 21.21 fF at most (`reg_clk`) | the same | the same | r16, r18, `make port-nets` |
| timing models against the routed block | within 25 ps of optimism | +1.8 ps at most, every port and corner | +1.8 ps at most | +1.8 ps at most | r16, r18, `make compare-views` |
| antenna figures in the LEF | on every signal pin | 376 of 376 pins | 376 of 376 pins | 376 of 376 pins | `make check-views` |
| stricter antenna deck | listed | 0 violations | 0 violations | 0 violations (44 minutes) | r16, r18, `make antenna-strict` |
| spare cells | about 1% of the instances | 1,074 spares and 358 tie cells in 179 groups (1.0%) | the same, unused | 12 used, 1,062 left | r16, r18 |
| cells added, removed, resized, moved | metal-only: 0 | - | 86, 39, 0, 0 (125 of 200) | 0, 0, 0, 0; 12 spares, 40 nets routed again (42 as sign-off counts) | r16, r18 |
| masks that change | Metal1 to Metal5, Via1 to Via4 only | - | base layers (cells added) | Metal2 to Metal5, Via1 to Via4 | r18, `make masks` |
| nets that gained a pin | fanout <= 8 | - | - | 16 existing nets, largest 8 loads (a clk leaf of 7) | r18, `make eco-c` |
| global-route overflow | none before detailed routing | 5,873 tracks on 4,181 gcell edges (pending) | incremental route only | incremental route only | r16 |
| router DRC, antennas, opens, unrouted nets | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | r16, r18 |
| sign-off DRC and LVS | clean | 0 violations (density rules not run), LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | r19 |
| static IR drop | <= 3% per rail | 0.21% (2.56 mV) | 0.22% (2.64 mV) | 0.22% (2.64 mV) | r17, r18 |
| power on the workload | - | 154.96 mW | 158.11 mW | 158.12 mW | r16, r18 |
| throughput | >= 1.999 carriers per cycle | 1.9999 | 1.9999 | 1.9999 | bench, workload run |
| latency L0 | <= 16 cycles | 10 (9 for even Dx) | 10 | 10 | bench, workload run |
| literal worst estimate latency | listed where it passes 16 | 17 at SP3_2 (pending `latency_literal`) | 17 | 17 | bench, workload run |
| outline | 2:1, <= 6,887,000 um2 | 3,695.52 x 1,863.54 um, 6,886,749 um2 | frozen | frozen | r16 |
| cells | <= 200,000 | 117,973 synthesized, 141,945 placed | 117,043 synthesized, 141,992 placed | 117,456 synthesized (RTL), 141,992 placed | r16, r18 |
| mutants | 85% of 30, 70% of 20 in control | 90% (86.7% in r17) and 95%, survivors answered | 86.7% and 95% | 90% and 95% | r19 |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 99.3% branches | 100% lines, 99.26% branches | r17, r18 |
| equivalence with the RTL | proved | proved (`make equiv`) | proved (`make eco-equiv`) | proved (`make eco-c-equiv`) | CI |
| scan shift, 16 chains | every chain shifts | pass on the routed netlist | pass (chain 2 now 808 flops) | pass (chain 2 now 810 flops); chain 15 held to reg_clk flops | CI |
| the two new register bits | specification, Revision C | - | - | proved on the register file (`impulse_bits`), clear-wins copy fails | CI, `make formal-revc` |
| write buffer never holds two entries | specification's rule for writes across an abandon | proved for every pattern and stream (`buffer_bound`); fails without the rule (`keep_writes`) | same RTL in the stores | same RTL in the stores | CI, `make formal-quick` |
| no read meets a buffered write | specification, Write schedule | proved by k-induction (`read_order`); fails with an abandoning read (`abandon_read`) | same RTL in the stores | same RTL in the stores | CI, `make formal-quick` |
| flow timing against sign-off | within about 50 ps | worst setup 0.054 ns pessimistic | - | - | r16 |
| hand-off views read back | every pin and arc | 13 of 13 checks | 13 of 13 checks | 13 of 13 checks | `make views`, `make views-b`, `make views-c` |

## Using the repository

`build/` holds every built file and is made by the flow.

| command | what it does |
|---|---|
| `make cases`, `make cases-b`, `make cases-c` | writes the bench's stimulus and expected traces from the reference model, for revision A, B or C (C's traces are compared with A's and B's as they are written) |
| `make test` | the CI test: noise-average test, lock, design, bench, coverage and mutant checks, the quick proofs, revision B's and C's benches, the cases comparison fault and the proof of C's register bits, the flow at full size through routing with its slack and overflow checks, equivalence, early sign-off, floorplan, feed-point, scan shift and four-state checks, the views of revision A with their antenna figures, pin nets and model comparison, revision B's ECO with its proofs, scan shift, views and pin nets, and revision C's ECO with its equivalence, scan, chain and mask checks, views and pin nets |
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
