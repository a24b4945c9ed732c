# kassel-che

`che` is the ATSC 3.0 MISO channel estimator of an SFN monitoring receiver: a
flat IHP SG13G2 block at 125 MHz that takes an FFT's carriers two per cycle,
estimates the channel of both transmitters of a two-site network from the
scattered pilots, and hands the equalizer their sum with a noise weight. It
holds fifteen 512x64 SRAMs in three columns and 141,945 placed cells, with a
frequency-interpolator length of N = 10. Revision B adds the front end's
per-symbol impulse flag (`car_impulse`) as a functional ECO on revision A's
routed database.

![routed layout of revision A, run r16](runs/r16_routed.png)

**Status.** Release 1.1 is commit 58ee972. It lays revision A out again
from the frozen netlist with a buffer (and on inputs an antenna diode) at
every pin, the clock trees built below a buffer at each clock pin, and 179
groups of spare cells, and makes revision B again by the same ECO on that
layout. From a clean checkout, `make release` built both revisions, the ECO
included, ran every own check and gave SIGNOFF PASS under the release bars
for revision A (30 checks) and revision B (31 checks, the frozen database
and the 200-instance goal included), in 88 minutes (run r17). The build was
started at b6ba0c2 and moved on to 58ee972, which changes only the recorded
figures, before the sign-off runs began. It repeats the layout of run r16
byte for byte.

`make release` runs the `make signoff` target with `--release` added to both
sign-off runs, and a separate plain `make signoff` was not run. What changed
against release 1.0 (commit a0c47f9, whose files no later commit touches; it
was not rebuilt again here):

- Every pin net is at most 29.6 um of wire and 21.2 fF at the slow corner
  (`reg_clk`), against 1,994 um and 386 fF (`reg_addr[5]`) before.
  `make port-nets` holds every port to the specification's bound of 100 um
  and 30 fF.
- `make compare-views` passes in both revisions: no port of any corner's
  timing model reads more than 1.8 ps optimistic against the routed block.
  The resets' arcs now come from an ideal-clock model, and the long `reg_`
  wires stand behind the pin buffers. It runs in CI and in `make signoff`.
- Every signal pin of the LEF carries its antenna gate and diffusion area,
  and the view read-back fails on a pin without them. The stricter antenna
  deck ran once on each revision's GDS and found no violation.
- 1,074 spare gates and scan flops with 358 tie cells (1.0% of the
  instances) stand fixed over the input strip, the channels and the east
  region, outside the scan chains and named by area and group.
- Revision B: 86 cells added and 39 removed (125 of the 200 allowed), nothing
  of revision A moved or resized, proved equal to revision B's RTL.

Two items of the project's own stay open in `signoff/pending`, each with its
figure and cause:

- `route_overflow`: after the clock tree the global route exceeds the
  router's adjusted capacity by 5,873 tracks on 4,181 gcell edges (3,874 on
  2,975 in release 1.0), all with free real tracks, mainly in the bottom
  channel under column H1 and now also in the rows of the `car_` pin
  buffers. The detailed route is clean. Six attempts are recorded (r07 to
  r11).
- `latency_literal`: no design at two carriers per cycle brings every
  estimate out within 16 cycles of its completing carrier (17 at the SP3_2
  symbol tail, 89 at Dx = 32 by count). The goal on L0 is met at 10.

Also open: the clk register spread is 0.161 ns after the tree and 0.376 ns
routed. Run r16 traces it to the coefficient rows' clock trunks on Metal5,
which the estimate after the tree prices at half their extracted
capacitance, and a tree built on the extraction rules made the routed spread
worse, so nothing was changed for it. The flow's worst setup reads about
0.05 ns below sign-off's.

The RTL of revision A was frozen at fe84d40 and changed once after that, for
writes across an abandon (b839c01, named by the failing formal task). Its
netlist is frozen at e624d4f and has not changed since.

## Targets and results

Figures are sign-off's from the release run r17 (commit 58ee972), which
repeats run r16, unless a row names another run. "s" marks sign-off's
figure, "f" the flow's last timing.

| target | specification | revision A | revision B | source |
|---|---|---|---|---|
| main clock, setup at slow corner | 8.0 ns, slack >= 0 | +0.153 ns s, +0.099 ns f | +0.153 ns s, +0.099 ns f | r16 |
| hold, every corner | slack >= 0 | +0.067 ns s (fast corner) | +0.067 ns s | r16 |
| shift mode, setup and recovery at slow corner | slack >= 0 | +0.179 ns s (reset from its pin) | +0.179 ns s | r16 |
| arbiter loops, slow corner | closed, no cycle added | 0.479 to 0.887 ns f | 0.472 to 0.886 ns f, no register added | r16 |
| clock skew and port skew | sign-off's limits (port skew 0.5 ns) | 0.378 ns and 0.270 ns s | 0.379 ns and 0.270 ns s | r17 |
| macro clock lead | 0.4 to 0.8 ns before the registers | 0.63 ns at the slow corner, routed | clock tree frozen | r16 |
| register clock spread, slow corner | - | 0.376 ns routed (0.161 ns after the tree), open | clock tree frozen | r16 |
| pin nets | <= 100 um and 30 fF, one cell besides diodes | 29.6 um and 21.21 fF at most (`reg_clk`) | the same | r16, `make port-nets` |
| timing models against the routed block | within 25 ps of optimism | +1.8 ps at most, every port and corner | +1.8 ps at most | r16, `make compare-views` |
| antenna figures in the LEF | on every signal pin | 376 of 376 pins | 376 of 376 pins | r16, `make check-views` |
| stricter antenna deck | listed | 0 violations | 0 violations | r16, `make antenna-strict` |
| spare cells | about 1% of the instances | 1,074 spares and 358 tie cells in 179 groups (1.0%) | the same, unused | r16 |
| global-route overflow | none before detailed routing | 5,873 tracks on 4,181 gcell edges (pending) | incremental route only | r16 |
| router DRC, antennas, opens, unrouted nets | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | r16 |
| sign-off DRC and LVS | clean | 0 violations (density rules not run), LVS pass | 0 violations, LVS pass | r17 |
| static IR drop | <= 3% per rail | 0.21% (2.56 mV) | 0.22% (2.64 mV) | r17 |
| power on the workload | - | 154.96 mW | 158.11 mW | r16 |
| ECO instances added, moved, resized, removed | <= 200 | - | 86, 0, 0, 39 (125), frozen check passed | r16 |
| throughput | >= 1.999 carriers per cycle | 1.9999 | 1.9999 | bench, workload run |
| latency L0 | <= 16 cycles | 10 (9 for even Dx) | 10 | bench, workload run |
| literal worst estimate latency | listed where it passes 16 | 17 at SP3_2 (pending `latency_literal`) | 17 | bench, workload run |
| outline | 2:1, <= 6,887,000 um2 | 3,695.52 x 1,863.54 um, 6,886,749 um2 | frozen | r16 |
| cells | <= 200,000 | 117,973 synthesized, 141,945 placed | 117,043 synthesized, 141,992 placed | r16 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 95% (90% in r15 on the same RTL; survivors of r17 not analysed) | 86.7% and 95% | r17 |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 99.3% branches | r17 |
| equivalence with the RTL | proved | proved (`make equiv`) | proved (`make eco-equiv`) | CI |
| scan shift, 16 chains | every chain shifts | pass on the routed netlist | pass (chain 2 now 808 flops) | CI |
| write buffer never holds two entries | specification's rule for writes across an abandon | proved for every pattern and stream (`buffer_bound`); fails without the rule (`keep_writes`) | same RTL in the stores | CI, `make formal-quick` |
| no read meets a buffered write | specification, Write schedule | proved by k-induction (`read_order`); fails with an abandoning read (`abandon_read`) | same RTL in the stores | CI, `make formal-quick` |
| flow timing against sign-off | within about 50 ps | worst setup 0.054 ns pessimistic | - | r16 |
| hand-off views read back | every pin and arc | 13 of 13 checks | 13 of 13 checks | `make views check-views`, `make views-b` |

## Using the repository

`build/` holds every built file and is made by the flow.

| command | what it does |
|---|---|
| `make cases`, `make cases-b` | writes the bench's stimulus and expected traces from the reference model, for revision A or B |
| `make test` | the CI test: noise-average test, lock, design, bench, coverage and mutant checks, the quick proofs, revision B's bench, the flow at full size through routing with its slack and overflow checks, equivalence, early sign-off, floorplan, feed-point, scan shift and four-state checks, the views of revision A with their antenna figures, pin nets and model comparison, and the ECO with its proofs, scan shift, views and pin nets (about 23 minutes) |
| `make final` | synthesis to revision A's routed database, DEF, netlist, parasitics and GDS |
| `make eco` | revision B: the RTL patch in `eco/`, its synthesis and the ECO on revision A's routed database |
| `make signoff` | both revisions to GDS with every own check, then the model comparison of each and the whole sign-off run of each, each whatever the others give (`make release` took 88 minutes in r17; DRC took 90 minutes in r16 on a loaded machine) |
| `make release` | the same with the release bars, under which an open item fails |
| `make views`, `make views-b` | the hand-off views of each revision, read back |
| `make compare-views` | each corner's timing model against the routed block, port by port (`VIEW_SOURCE=build/che_b` for revision B) |
| `make port-nets` | the table of every port's pin net, held to the specification's bound (`PORT_NETS_SOURCE=build/che_b` for revision B) |
| `make antenna-strict` | the stricter antenna deck on a hand-off GDS, violations listed (`VIEW_SOURCE=build/che_b` for revision B, about 45 minutes) |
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
