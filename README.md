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

The design is **not signed off**. One `make signoff SIGNOFF_FLAGS=--record
TOP_ECO=0` in a fresh clone with an empty build folder (commit 279a8a2, run
signoff-7, 16,267 s) built every level to GDS (route-6) and ran `signoff` on
each in both modes at every corner. `port_west` and `port_south` give
`SIGNOFF PASS`, 26 checks each. The top gives `SIGNOFF FAIL`: 26 checks
pass, clocks fails (core_clk slew 70.8 ps against 60 ps at TT on 10 pins),
and slack and electrical are open on their pending rows (setup -116.2 ps at
SS on 115 endpoints, hold -16.3 ps at FF on 174, slews on 25 to 53 pins),
without the top's timing ECO, which has not yet finished a run. The own
checks fail flat timing (the same misses) and `port_west`'s utilisation;
the scan shift and four-state simulations pass. The misses stand in
`signoff/pending` with their figures. The RTL is frozen at commit 22c1b60
(see below). Review item I4 (the ring crossing under short domain resets) is
closed by longer minimum reset lengths in the interface specification, with
the RTL unchanged (commit 6b11bd2, after signoff-7); the ring model passes at
those lengths, and the ports' bench, gate-level simulation and power with
the new lengths pass on signoff-7's netlists.

## Targets and results

The targets are listed against the measured results below. Timing is at SS,
0.63 V, 100 C, and hold at FF, with 5% derates and the setup uncertainty of
the constraints. Figures that rest on the typical-only SRAM views are
estimates. The run names are those of `runs/runs.rst`.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, ports | 1.125 GHz (888.9 ps) | setup WNS +34.4 ps (`port_west`), +25.5 ps (`port_south`), both signed off | 279a8a2, signoff-7 |
| core clock, top | 1.125 GHz | route-6 signed-off database: setup WNS -116.2 ps at SS on 115 endpoints (g_queue[1].u_queue.head_valid into u_bank4.stage3_epoch[7]), no ECO; flat across the levels the same -116.2 ps on 115 (estimates: typical-only SRAM views) | 279a8a2, signoff-7 |
| port receive and transmit clocks | 781.25 MHz (1.28 ns) | met at every level; flat across the levels at SS: receive +440.6 ps or better, transmit +305.7 ps or better | 279a8a2, signoff-7 |
| ring clock | 100 MHz | met at every level (flat at SS: +5,378.5 ps) | 279a8a2, signoff-7 |
| hold at FF | met | `port_west` +0.3 ps, `port_south` +3.3 ps (signed off); top -16.3 ps at FF on 174 endpoints, -2.9 ps at SS on 1, no ECO (sign-off and flat timing agree) | 279a8a2, signoff-7 |
| core insertion delay | at most 600 ps | G0 372.9 to 469.3 ps, GW 381.5 to 400.4 ps, GR 225.2 to 248.2 ps; 0 of 11,234 sinks over 600 ps | 279a8a2, signoff-7 |
| core skew | three latency groups, each within 100 ps of skew and 25 ps of its offset | routed and extracted: G0 96.3 ps skew (partition sinks included); GW -43.1 ps against -47 ps planned, 18.9 ps skew; GR -199.9 ps against -189 ps, 23.0 ps skew; top core_clk pins 10 of 11,329 over the 60 ps slew limit at TT (70.8 ps) | 279a8a2, signoff-7 |
| hold buffers | under 8% of standard-cell area per level | 4.81% (`port_west`), 5.29% (`port_south`), 2.07% (top) | 279a8a2, signoff-7 |
| SLVT share | at most 32% of cells | 2.42% (`port_west`), 2.43% (`port_south`), 3.86% (top) | 279a8a2, signoff-7 |
| port utilisation | 58% | 62.2% (`port_west`) and 61.2% (`port_south`) routed, with the tree and hold buffers; the own check allows 4 points and fails `port_west` | 279a8a2, signoff-7 |
| top channels | plain, at most 12 um | 3.98 to 4.03 um | 279a8a2, signoff-7 |
| routing layers | ports to M6, top to M7, M8 and M9 for power | ports M2 to M6, top M2 to M7 (sign-off routing checks pass), 0 router markers | 279a8a2, signoff-7 |
| IR drop | 3% per rail (1.0% port, 2.0% top) | 0.139% (`port_west`), 0.145% (`port_south`), 1.06% at the top (7.4 mV); stacked 1.20% | 279a8a2, signoff-7 and its `make ir-split` |
| power | recorded | 4.98 mW (`port_west`), 4.93 mW (`port_south`), 164.4 mW for the whole design, 132.1 mW of it in the SRAMs (estimate, typical-only SRAM views) | 279a8a2, signoff-7 |
| accumulations per epoch | at least 36 | 36.00 (`workload` run of the bench, RTL) | 22c1b60, CI function step |
| cells | about 202,000 planned | about 181,000: ports 16,259 and 16,198, top 50,991, routed; the plan's estimate was corrected after the first synthesis | 279a8a2, route-6 |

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
| `make signoff` | every level to GDS, `signoff run` on each, and the own checks, from a clean checkout; the ports' sign-off runs beside the top's flow, the top's beside the own checks, and the IR split after it; a summary lands in `build/signoff_all`, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make model` | the Murphi models of the link commit rules, the bank pipeline and a ring crossing (outside CI), the ring model with resets one ring edge shorter than the minimum (review item I4) and the bank model with the window pointer one cycle early, both of which must fail |
| `make bench-fifo16` | the `holdback` run on a copy of the RTL with 16-entry receive FIFOs, which must drop packets |

`build/` holds every generated file and is not committed.

## Documents

- `doc/interface.rst`: ports, packet format, registers and behaviour at the boundary
- `doc/specification.rst`: the plan with its sizes, budgets, floorplan and clocking
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of runs and a record of each run that decided something
