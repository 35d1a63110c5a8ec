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

The design is **not signed off**. Both partitions give `SIGNOFF PASS` from
one `make signoff` run in a fresh clone (run signoff-6, commit 768bb55):
`port_west` and `port_south`, 25 checks each, with their own checks passing
except `port_west`'s utilisation. The same run routed the top to GDS with no
router violation in 8,580 s (route-5, without its timing ECO, `TOP_ECO=0`).
Its flow report on extracted parasitics reads setup -92.1 ps at SS on 107
endpoints, hold -12.6 ps at FF on 135 and -20.3 ps at SS on 2, and 69 slew
violations, with hold buffers at 2.06% of the cell area. The top's own
sign-off run of that layout had begun when this revision was written, and
its verdict is not recorded. The last complete one (signoff-5, on the older
layout of route-4) failed electrical, slack and macros. The misses stand in
`signoff/pending` with their figures. The RTL is frozen at commit 22c1b60
(see below). Review item I4 (the ring crossing under short domain resets)
is closed by longer minimum reset lengths in the interface specification,
with the RTL unchanged; the ring model passes at those lengths.

## Targets and results

The targets are listed against the measured results below. Timing is at SS,
0.63 V, 100 C, and hold at FF, with 5% derates and the setup uncertainty of
the constraints. Figures that rest on the typical-only SRAM views are
estimates. The run names are those of `runs/runs.rst`.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, ports | 1.125 GHz (888.9 ps) | setup WNS +34.4 ps (`port_west`), +25.5 ps (`port_south`), both signed off | 768bb55, signoff-6 |
| core clock, top | 1.125 GHz | route-5 final database, extracted, flow report: setup WNS -92.1 ps on 107 endpoints (u_bank0.stage3_data), no ECO; route-4: -44.5 ps on 44, flat across the levels -44.5 ps on 41 (estimates: typical-only SRAM views) | 768bb55 route-5; 80d54af route-4 and flat-1 |
| port receive and transmit clocks | 781.25 MHz (1.28 ns) | met at every level; `port_south` +345 ps or better, top routed with no failing PHY path | 48493da, signoff-2 and route-4 |
| ring clock | 100 MHz | met at every level | 48493da, signoff-2 and route-4 |
| hold at FF | met | `port_west` +0.3 ps, `port_south` +3.3 ps (signed off); top route-5, extracted, flow report: -12.6 ps at FF on 135 endpoints and -20.3 ps at SS on 2, no ECO; route-4 flat across the levels -13.4 ps on 383 | 768bb55 signoff-6 and route-5; route-4 and flat-1 |
| core insertion delay | at most 600 ps | top flops 419 to 483 ps, partition flops 394 to 441 ps through their pins (flat, SS); no sink over 600 ps | 80d54af, route-4 and flat-1 |
| core skew | three latency groups, each within 100 ps of skew and 25 ps of its offset | routed and extracted: G0 96.2 ps skew (partition sinks included); GW -49.3 ps against -47 ps planned, 17.9 ps skew; GR -190.6 ps against -189 ps, 23.7 ps skew | 80d54af, route-4 |
| hold buffers | under 8% of standard-cell area per level | 4.81% (`port_west`), 5.29% (`port_south`); top 2.06% on the routed route-5, with the scan chains re-ordered along the clock leaves (route-4: 8.49%, a miss) | 768bb55, route-5; route-4 |
| SLVT share | at most 32% of cells | 2.4% (ports), 3.4% (top) | 48493da, route-3 and route-4 |
| port utilisation | 58% | 62.2% (`port_west`) and 61.2% (`port_south`) routed, with the tree and hold buffers; the own check allows 4 points and fails `port_west` | 768bb55, route-5 |
| top channels | plain, at most 12 um | 3.98 to 4.03 um | 3304785, place-2 |
| routing layers | ports to M6, top to M7, M8 and M9 for power | ports M2 to M6 (sign-off routing check passes); top M2 to M7, 0 router markers | signoff-2, signoff-4, route-4 |
| IR drop | 3% per rail (1.0% port, 2.0% top) | 0.139% (`port_west`), 0.145% (`port_south`), 1.66% at the top (11.6 mV, fed over its M9 pins) on the workload | 768bb55 signoff-6, 7bb59a2 signoff-5 |
| power | recorded | 4.98 mW (`port_west`), 4.93 mW (`port_south`), 165 mW for the whole design with the SRAMs at 3 and 1.5 mW (estimate, older top) | 768bb55 signoff-6, 7bb59a2 signoff-5 |
| accumulations per epoch | at least 36 | 36.00 (`workload` run of the bench, RTL) | 22c1b60, CI function step |
| cells | about 202,000 planned | about 181,000: ports 16,259 and 16,198 routed, top 50,979 at global route; the plan's estimate was corrected after the first synthesis | 768bb55, route-5 |

The open items and their figures are listed in `signoff/pending` and in
`doc/design_review.rst`. The function checks (bench, coverage 99.87% of lines
and 99.71% of branches, mutants 27 of 30 and 19 of 20) pass in CI at commit
22c1b60 (`runs/function.rst`).

## RTL freeze

The RTL is frozen at commit 22c1b60. After it, an RTL change needs a reason
from a report, a review item or a failing test, written in its commit
message.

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
| `make checks`, `make checks-cases` | flat timing across the levels, hold-buffer and SLVT shares, utilisation and channels, IR split, latency groups, and the port buffers of the top's ports inside the partitions (`make straight-ports`, standing in for a `tool:` row); the cases show each check failing on a damaged input |
| `make dft`, `make dft-cases` | scan shift through every chain and the four-state reset simulation, and their damaged inputs |
| `make signoff` | every level to GDS, `signoff run` on each, and the own checks, from a clean checkout; the ports' sign-off runs beside the top's flow, and the top's beside the own checks; a summary lands in `build/signoff_all`, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make model` | the Murphi models of the link commit rules, the bank pipeline and a ring crossing (outside CI), and the ring model with resets one ring edge shorter than the minimum, which must fail (review item I4) |

`build/` holds every generated file and is not committed.

## Documents

- `doc/interface.rst`: ports, packet format, registers and behaviour at the boundary
- `doc/specification.rst`: the plan with its sizes, budgets, floorplan and clocking
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of runs and a record of each run that decided something
