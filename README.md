# kassel-che

`che` is the ATSC 3.0 MISO channel estimator of an SFN monitoring receiver: a
flat IHP SG13G2 block at 125 MHz that takes an FFT's carriers two per cycle,
estimates the channel of both transmitters of a two-site network from the
scattered pilots, and hands the equalizer their sum with a noise weight. It
holds fifteen 512x64 SRAMs in three columns and 138,864 cells in the routed
layout as sign-off counts them, with a frequency-interpolator length of N = 10.

![routed layout, run r06](runs/r06_routed.png)

**Status: routed to GDS at full size, RTL frozen at fe84d40. Not signed off.**
The whole sign-off run of commit 69d99f7 (r06) gives SIGNOFF PASS, but two
of the project's own items stay open in signoff/pending. One is the global
route's overflow over the router's adjusted capacity (`route_overflow`): 1,871 tracks on 1,545 gcell edges, all
with free real tracks, mainly in the bottom channel under column H1. The
detailed route on it is clean. The other (`store_write_buffer`) is a case
that a formal model found: carrier 0s in consecutive cycles, each abandoning
the symbol before, bring the pilot store's write buffer to two entries, and a
longer stream makes a read meet a buffered write. Its fix is the next RTL
change. Revision B is not built yet.

## Targets and results

Figures are from run r06 (commit 69d99f7, the whole sign-off run and the flow
at 6 threads), unless a row names another run.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at slow corner | 8.0 ns, slack >= 0 | +0.241 ns by sign-off (extracted, 12% more capacitance); +0.608 ns by the flow | r06 |
| hold, every corner | slack >= 0 | +0.003 ns by sign-off (fast corner, a scan_in port path) | r06 |
| shift mode, setup at slow corner | slack >= 0 | +1.389 ns | r06 |
| macro clock lead | 0.4 to 0.8 ns before the registers | 0.643 ns at the slow corner, routed | r06 |
| register clock spread, slow corner | - | 0.302 ns routed (0.144 ns after the tree) | r06 |
| global-route overflow | none before detailed routing | 1,871 tracks on 1,545 gcell edges over the adjusted capacity (pending) | r06 |
| router DRC, antennas, opens, unrouted nets | 0 | 0, 0, 0, 0 | r06, CI |
| sign-off DRC and LVS | clean | 0 DRC violations (density rules not run), LVS pass | r06 |
| static IR drop | <= 3% per rail | 0.16% (1.92 mV), feed points at a 100 um pitch | r06 |
| power on the workload | - | 152.4 mW | r06 |
| throughput | >= 1.999 carriers per cycle | 1.9999 | bench, workload run |
| latency L0 | <= 16 cycles | 10 (9 for even Dx) | bench, workload run |
| literal worst estimate latency | listed where it passes 16 | 17 at SP3_2 (symbol tail) | bench, workload run |
| outline | 2:1, <= 7 mm2 | 3,695.5 x 1,863.5 um, 6.887 mm2 | RTL freeze |
| starting utilization | 57% | 57.00% | RTL freeze |
| cells | <= 200,000 | 117,220 synthesized | RTL freeze |
| N (interpolator length) | 4 to 12, largest that fits | 10 (12 needs a 7.11 mm2 die) | r01 |
| mutants | 85% of 30, 70% of 20 in control | 90% and 95%, 4 survivors listed | CI, Verification |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | CI, r06 |
| equivalence of the routed netlist with the RTL | proved | proved, in CI | CI, `make equiv` |
| scan shift, 16 chains | every chain shifts | pass on the routed netlist | CI, `make scan-sim` |
| early sign-off (sdc, constrained, exceptions) | pass | pass | CI |
| write buffer never holds two entries | specification's no-overflow rule | fails: two entries after back-to-back abandons (pending `store_write_buffer`) | `make formal`, task two_entries |
| mutant survivor 3 harmless | proof or test | proved by two proofs | `make formal` |

## Using the repository

`build/` holds every built file and is made by the flow.

| command | what it does |
|---|---|
| `make cases` | writes the bench's stimulus and expected traces from the reference model |
| `make test` | the CI test: noise-average test, lock, design, bench, coverage and mutant checks, the flow at full size through routing with its slack and overflow checks, equivalence, early sign-off, floorplan, feed-point, scan shift and four-state checks (about 14 minutes) |
| `make final` | synthesis to the routed database, DEF, netlist, parasitics and GDS |
| `make signoff` | the flow to GDS, the scan shift, four-state, clock, floorplan, feed-point and equivalence checks, then the whole sign-off run (about 90 minutes, 31 GB) |
| `make place`, `make cts` | the flow up to placement or the clock trees |
| `make equiv`, `make scan-sim`, `make clock-report` | single checks of the routed design |
| `make picture congestion` | the placed and routed pictures, and the congestion maps of the global route after placement and after the clock trees |

The project needs the installed `signoff` command, which is its sign-off,
Verilator, Python 3 with NumPy, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function and timing, and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, collisions, resets
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, clocking, routing and power grid
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator
- [doc/verification.rst](doc/verification.rst): bench runs, own checks, mutants and what is not covered
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/](runs/README.rst): the run table and records
