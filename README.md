# kassel-che

`che` is the ATSC 3.0 MISO channel estimator of an SFN monitoring receiver: a
flat IHP SG13G2 block at 125 MHz that takes an FFT's carriers two per cycle,
estimates the channel of both transmitters of a two-site network from the
scattered pilots, and hands the equalizer their sum with a noise weight. It
holds fifteen 512x64 SRAMs in three columns and 140,319 placed cells, with a
frequency-interpolator length of N = 10. Revision B adds the front end's
per-symbol impulse flag (`car_impulse`) as a functional ECO on revision A's
routed database.

![routed layout of revision A, run r13](runs/r13_routed.png)

**Status.** Release 1.0 is commit a0c47f9. From a clean checkout of it,
`make signoff` built both revisions, the ECO included, and gave SIGNOFF PASS
for revision A (30 checks) and for revision B (31 checks, the frozen
database and the 200-instance goal included). The release bars were applied
by `make release` from a clean checkout of efae0b1, and gave SIGNOFF PASS on
both configurations (run r15). What sign-off reads differs between the two
commits only by one row of the project's own in `signoff/pending`. The
layout is that of the netlist freeze (commit e624d4f, run r13), rebuilt bit
for bit. `signoff run --release` was not repeated on a0c47f9 itself. Three
of the project's own items stay open in `signoff/pending`, each with its figure and
cause:

- `route_overflow`: after the clock tree the global route exceeds the
  router's adjusted capacity by 3,874 tracks on 2,975 gcell edges, all with
  free real tracks, mainly in the bottom channel under column H1, where the
  coefficient table's register read-back and selections run. The detailed
  route is clean. Six attempts are recorded (r07 to r11).
- `latency_literal`: no design at two carriers per cycle brings every
  estimate out within 16 cycles of its completing carrier (17 at the SP3_2
  symbol tail, 89 at Dx = 32 by count). The goal on L0 is met at 10.
- `view_model_optimism`: `make compare-views` fails. The timing models read
  38 ports more than 25 ps optimistic against the routed block in each
  revision: the resets by up to 0.79 ns under `-ignore_clock_latency`, hold
  on six long `reg_` inputs by up to 92 ps, and setup on the other `reg_`
  inputs by about 26 ps. The integration notes say what the top must allow.

Also open, and frozen with the netlist: the flow's worst setup reads 0.10 ns
below sign-off's, and the clk register spread grows from 0.130 ns after the
tree to 0.376 ns routed.

Revision B is built by `make eco` from the netlist freeze: 101 cells added and
37 removed (138 of the 200 allowed), nothing of revision A moved or resized,
proved equal to revision B's RTL.

The RTL of revision A was frozen at fe84d40 and changed once after that, for
writes across an abandon (b839c01, named by the failing formal task).

## Targets and results

Figures are sign-off's from the release run r15 (commit a0c47f9) unless a
row names another run; r15 repeats r13 (revision A) and r14 (revision B)
figure for figure. "s" marks sign-off's figure, "f" the flow's last timing.

| target | specification | revision A | revision B | source |
|---|---|---|---|---|
| main clock, setup at slow corner | 8.0 ns, slack >= 0 | +0.196 ns s, +0.094 ns f | +0.195 ns s, +0.094 ns f | r15 |
| hold, every corner | slack >= 0 | +0.056 ns s (fast corner) | +0.056 ns s | r15 |
| shift mode, setup at slow corner | slack >= 0 | +2.212 ns s | +2.189 ns s | r15 |
| arbiter loops, slow corner | closed, no cycle added | 0.817 to 1.163 ns f | 0.812 to 1.142 ns f, no register added | r13, r14 |
| clock skew and port skew | sign-off's limits | 0.379 ns and 0.140 ns s | 0.380 ns and 0.140 ns s | r15 |
| macro clock lead | 0.4 to 0.8 ns before the registers | 0.719 ns at the slow corner, routed | clock tree frozen | r13 |
| register clock spread, slow corner | - | 0.376 ns routed (0.130 ns after the tree), open | clock tree frozen | r13 |
| global-route overflow | none before detailed routing | 3,874 tracks on 2,975 gcell edges (pending) | incremental route only | r13 |
| router DRC, antennas, opens, unrouted nets | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | r15 |
| sign-off DRC and LVS | clean | 0 violations (density rules not run), LVS pass | 0 violations, LVS pass | r15 |
| static IR drop | <= 3% per rail | 0.18% (2.20 mV) | 0.19% (2.30 mV) | r15 |
| power on the workload | - | 154.5 mW | 157.6 mW | r15 |
| ECO instances added, moved, resized, removed | <= 200 | - | 101, 0, 0, 37 (138), frozen check passed | r15 |
| throughput | >= 1.999 carriers per cycle | 1.9999 | 1.9999 | bench, workload run |
| latency L0 | <= 16 cycles | 10 (9 for even Dx) | 10 | bench, workload run |
| literal worst estimate latency | listed where it passes 16 | 17 at SP3_2 (pending `latency_literal`) | 17 | bench, workload run |
| outline | 2:1, <= 6,887,000 um2 | 3,695.52 x 1,863.54 um, 6,886,749 um2 | frozen | r13 |
| cells | <= 200,000 | 117,973 synthesized, 140,319 placed | 117,043 synthesized, 140,383 placed | r15 |
| mutants | 85% of 30, 70% of 20 in control | 90% and 95%, every survivor proved harmless or argued | 86.7% and 95% | r15 |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 99.3% branches | r15 |
| equivalence with the RTL | proved | proved (`make equiv`) | proved (`make eco-equiv`) | CI |
| scan shift, 16 chains | every chain shifts | pass on the routed netlist | pass (chain 2 now 808 flops) | CI |
| write buffer never holds two entries | specification's rule for writes across an abandon | proved for every pattern and stream (`buffer_bound`); fails without the rule (`keep_writes`) | same RTL in the stores | CI, `make formal-quick` |
| no read meets a buffered write | specification, Write schedule | proved by k-induction (`read_order`); fails with an abandoning read (`abandon_read`) | same RTL in the stores | CI, `make formal-quick` |
| flow timing against sign-off | within about 50 ps | no end more than 19 ps optimistic; worst setup 0.10 ns pessimistic (open) | - | r12, r13 |
| hand-off views read back | every pin and arc | 13 of 13 checks | 13 of 13 checks | `make views check-views`, `make views-b` |
| timing models against the routed block | within 25 ps of optimism | 38 ports beyond (pending `view_model_optimism`) | 38 ports beyond | `make compare-views`, e624d4f layout |

## Using the repository

`build/` holds every built file and is made by the flow.

| command | what it does |
|---|---|
| `make cases`, `make cases-b` | writes the bench's stimulus and expected traces from the reference model, for revision A or B |
| `make test` | the CI test: noise-average test, lock, design, bench, coverage and mutant checks, the quick proofs, revision B's bench, the flow at full size through routing with its slack and overflow checks, equivalence, early sign-off, floorplan, feed-point, scan shift and four-state checks, the views of revision A, and the ECO with its proofs, scan shift and views (about 21 minutes) |
| `make final` | synthesis to revision A's routed database, DEF, netlist, parasitics and GDS |
| `make eco` | revision B: the RTL patch in `eco/`, its synthesis and the ECO on revision A's routed database |
| `make signoff` | both revisions to GDS with every own check, then the whole sign-off run of each, the second whatever the first gives (3 hours in r15, most of it DRC; `make release` took 71 minutes in another run) |
| `make release` | the same with the release bars, under which an open item fails |
| `make views`, `make views-b` | the hand-off views of each revision, read back |
| `make compare-views` | each corner's timing model against the routed block, port by port (`VIEW_SOURCE=build/che_b` for revision B) |
| `make formal` | the proofs in `tb/formal`, each with a task that must fail |
| `make place`, `make cts` | the flow up to placement or the clock trees |
| `make equiv`, `make scan-sim`, `make clock-report` | single checks of the routed design |
| `make picture congestion` | the placed and routed pictures, and the congestion maps of the global route after placement and after the clock trees |

The project needs the installed `signoff` command, which is its sign-off,
Verilator, SymbiYosys and Yosys, Python 3 with NumPy, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function and timing, RTL freeze, netlist freeze and revision B
- [doc/interface.rst](doc/interface.rst): ports, registers, collisions, resets
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, clocking, routing and power grid
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, views, and how revision B is applied
- [doc/verification.rst](doc/verification.rst): bench runs of both revisions, own checks, proofs, mutants and what is not covered
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/](runs/README.rst): the run table and records
