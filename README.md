# Saponite-LX

Saponite-LX is the chip-to-chip link exchange of a radio network emulator chip,
implemented in ASAP7 at a 1.125 GHz core clock. It packs the convolver's
per-peer partial sums into CRC-protected packets on eight 64-bit PHYs, adds the
sums that arrive from the eight peer chips into eight accumulator banks indexed
by epoch, and plays each epoch out through per-node delay lines at a programmed
latency. It is hardened as two port partition variants (`port_west`,
`port_south`), each placed four times, and the top `saponite` with 12 SRAMs,
on an L-shaped outline whose notch holds the chip's timebase.

![placed top level](runs/saponite_place.png)

The design is **not signed off**. Every level is placed at full size at
1.125 GHz, `port_west` is routed, and the top has its clock trees with three
latency groups and a global route. No whole `signoff` run has been made yet.

## Targets and results

The targets are listed against the measured results below. Timing is at SS,
0.63 V, 100 C with 5% derates and the setup uncertainty of the constraints.
Figures that rest on the typical-only SRAM views are estimates. The run names
are those of `runs/runs.rst`.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, ports | 1.125 GHz (888.9 ps) | setup WNS +22.8 ps routed and extracted (`port_west`); +11.9 ps after the clock tree (`port_south`) | 2bd720c, route-1 |
| core clock, top | 1.125 GHz | functional setup WNS +9.8 ps after the clock tree and repair, -19.4 ps at global route (estimate: typical-only SRAM views, placement parasitics) | 0523560, cts-1 |
| port receive and transmit clocks | 781.25 MHz (1.28 ns) | met at every level; top placement +337 ps or better | 3304785, place-2 |
| ring clock | 100 MHz | met at every level | 3304785, place-2 |
| hold at FF | met | `port_west` routed -0.7 ps on 5 endpoints; `port_south` +0.3 ps after the clock tree; top functional -0.2 ps after the clock tree, -12.5 ps at global route; the top's scan paths to the partitions still miss (open) | 2bd720c route-1, 0523560 cts-1 |
| core insertion delay | at most 600 ps | top flops 394 to 421 ps (estimate); ports 227 ps mean (`port_west` routed), 245 ps (`port_south`) | 0523560 cts-1, 2bd720c route-1 |
| core skew | three latency groups, each within 100 ps of skew and 25 ps of its offset | G0 27.1 ps skew; GW -48.0 ps against -47 ps re-derived at placement, 15.6 ps skew; GR -196.6 ps against -189 ps, 23.9 ps skew (estimate, placement parasitics) | 0523560, cts-1 |
| hold buffers | under 8% of standard-cell area per level | 3.52% (`port_west` routed), 5.69% (top after the clock tree) | 2bd720c route-1, 0523560 cts-1 |
| SLVT share | at most 32% of cells | 5.4% (`port_west`), 6.7% (top) | 2bd720c, place-2 |
| port utilisation | 58% | 56.7% and 55.5% at placement (before the clock tree) | b7e5b09, place-1 |
| top channels | plain, at most 12 um | 3.98 to 4.03 um | 3304785, place-2 |
| routing layers | ports to M6, top to M7, M8 and M9 for power | ports routed on M2 to M6; top not yet routed | 2bd720c, route-1 |
| IR drop | 3% per rail (1.0% port, 2.0% top) | not yet measured on a workload; top grid estimate 1.70% (estimate, assumed 17 mW per partition) | 3304785, place-2 |
| accumulations per epoch | at least 36 | 36.00 (`workload` run of the bench, RTL) | a2ad6d1, CI function step |
| cells | about 202,000 planned | about 147,000: ports 14,096 and 13,917 placed, top 45,620 placed; the plan's estimate was corrected after the first synthesis | 3304785, place-2 |

The open items and their figures are listed in `signoff/pending` and in
`doc/design_review.rst`. The mutant check catches 24 of 30 mutants over all
modules against a bar of 85% (commit 3304785, CI function step), and stands
pending. Control-logic mutants pass their bar.

## Building and testing

Tools that the project needs: OpenROAD-flow-scripts and OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, `rumur` (Debian package, for
`make model`), and the machine's sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: `signoff` on the sources (lock, design, bench, coverage, mutants), the port flow through global placement, `signoff --early` on every level, and the floorplan check on a good and a damaged database |
| `make place-ports`, `make place-saponite` | synthesis and placement of every level |
| `make final-ports`, `make final-saponite` | every level from placement to GDS; the ports also write their hand-off views |
| `make signoff-port_west`, `signoff-port_south`, `signoff-saponite` | `signoff run` on one level |
| `make checks`, `make checks-cases` | flat timing across the levels, hold-buffer and SLVT shares, utilisation and channels, IR split and latency groups; the cases show each check failing on a damaged input |
| `make dft`, `make dft-cases` | scan shift through every chain and the four-state reset simulation, and their damaged inputs |
| `make signoff` | all of the above from a clean checkout, with a summary in `build/signoff_all` |
| `make model` | the Murphi models of the link commit rules and the bank pipeline (outside CI) |

`build/` holds every generated file and is not committed.

## Documents

- `doc/interface.rst`: ports, packet format, registers and behaviour at the boundary
- `doc/specification.rst`: the plan with its sizes, budgets, floorplan and clocking
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of runs and a record of each run that decided something
