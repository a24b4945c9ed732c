# kassel-che

`che` is the ATSC 3.0 MISO channel estimator of an SFN monitoring receiver: a
flat IHP SG13G2 block at 125 MHz that takes an FFT's carriers two per cycle,
estimates the channel of both transmitters of a two-site network from the
scattered pilots, and hands the equalizer their sum with a noise weight. It
holds fifteen 512x64 SRAMs in three columns and about 133,000 instances after
placement, with a frequency-interpolator length of N = 10.

![placed layout, run r03](runs/r03_placed.png)

**Status: placed and clock tree built at full size. Not signed off.** The
global route after the clock tree still overflows, so no detailed route, GDS
or whole sign-off run exists yet, and every layout target below that needs
them is open. The RTL is not frozen.

## Targets and results

Figures are from commit 583cb37 (placement, run r03), commit a8ce10e (clock
tree, run r04) and the CI test of commit bdfe091 (bench and checks).

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at slow corner | 8.0 ns, WNS >= 0 | +0.233 ns placed (ideal clocks, r03), +0.060 ns after the clock tree (r04), not routed | r03, r04 |
| hold, fast corner | >= 0 | +0.049 ns after the clock tree, placement parasitics | r04 |
| macro clock lead | about 0.5 ns before the registers | 0.512 ns at the slow corner | r04 |
| register clock skew | - | 0.125 ns spread at the slow corner | r04 |
| global-route overflow | none before detailed routing | 4,927 tracks on 3,333 gcell edges after the tree | r04 |
| throughput | >= 1.999 carriers per cycle | 1.9999 | bench, workload run |
| latency L0 | <= 16 cycles | 10 (9 for even Dx) | bench, workload run |
| literal worst estimate latency | listed where it passes 16 | 17 at SP3_2 (symbol tail) | bench, workload run |
| outline | 2:1, <= 7 mm2 | 3,695.5 x 1,863.5 um, 6.887 mm2 | r03 |
| starting utilization | 57% | 57.00% | r03 |
| cells | <= 200,000 | 117,220 synthesized, 133,236 placed | r03 |
| N (interpolator length) | 4 to 12, largest that fits | 10 (12 needs a 7.11 mm2 die) | r01 |
| mutants | 85% of 30, 70% of 20 in control | pass, 4 survivors listed | CI, doc/verification.rst |
| coverage | 90% lines and branches | 100% lines, 99% branches (not yet in CI) | signoff coverage run |
| early sign-off (sdc, constrained, exceptions) | pass | pass | CI |
| IR drop 3%, DRC, LVS, antennas, extracted timing, power | pass | not run (no routed layout) | - |
| scan shift, 16 chains | every chain shifts | pass on the placed netlist | CI, scan-sim |
| equivalence of the flow's netlist with the RTL | proved | not yet in CI | - |

## Using the repository

`build/` holds every built file and is made by the flow.

| command | what it does |
|---|---|
| `make cases` | writes the bench's stimulus and expected traces from the reference model |
| `make test` | the CI test: noise-average test, lock, design, bench and mutant checks, the flow at full size through the clock tree, the slack and floorplan checks, early sign-off, the scan shift and four-state runs |
| `make place` | synthesis, floorplan, scan swap, power grid and placement |
| `make cts` | the clock trees and their repair |
| `make scan-sim` | the scan shift simulation through all 16 chains |
| `make picture congestion` | the placed picture and the congestion map |

The project needs the installed `signoff` command, which is its sign-off,
Verilator, Python 3 with NumPy, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function and timing
- [doc/interface.rst](doc/interface.rst): ports, registers, collisions, resets
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, clocking and power grid
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator
- [doc/verification.rst](doc/verification.rst): bench runs, mutants and what is not covered
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/](runs/README.rst): the run table and records
