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

The design is **not signed off**. The RTL changed twice after the last whole
`make signoff` (run signoff-7 at commit 279a8a2): the receive FIFOs grew
from 16 to 24 entries, and each bank registers its grant in a new select
stage (commits 5230f50 and 13edceb, with their reasons). The port outline
was derived again from the routed area (141.7 x 38.9 um), and the top's
flow gained PHY port buffers, smaller clock leaves, scan chains along the
clock tree and the delay lines in GW (fdb95c3, 3f93d66). On that state
(run route-7, built level by level in one build folder, not yet by one
`make signoff`) `port_west` gives `SIGNOFF PASS` with 27 checks (run
signoff-8), and `port_south` gives `SIGNOFF FAIL` on 67 slew pins (343 ps
against 320 ps) and setup at SS (-2.8 ps on 9 endpoints), both left by its
finish stage's reroute. The top was built to the clock tree: the select
stage took the crossbar path out, and with the empty west part of the
corner region blocked during global placement (commit 81fc7f1, run
route-8) the top meets setup at SS after the tree's repair with +10.5 ps
and hold with +0.8 ps at FF. Its global route was still in its congestion
iterations at the end of this work, so the top was not routed or signed off
in this state. Two builds of one commit give byte-identical databases from
synthesis through the clock tree's repair (runs repeat-1 and route-8).
The misses stand in `signoff/pending` with their figures.
The RTL is frozen at commit 0faf8e3 (see below).

## Targets and results

The targets are listed against the measured results below. Timing is at SS,
0.63 V, 100 C, and hold at FF, with 5% derates and the setup uncertainty of
the constraints. Figures that rest on the typical-only SRAM views are
estimates. The run names are those of `runs/runs.rst`.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, ports | 1.125 GHz (888.9 ps) | setup WNS +7.8 ps (`port_west`, signed off), -2.8 ps on 9 endpoints (`port_south`, rxw_ready into the 24-entry read multiplexer) | fdb95c3, route-7 and signoff-8 |
| core clock, top | 1.125 GHz | after the clock tree and its repair: setup WNS +10.5 ps at SS, no failing endpoint (placement parasitics, typical-only SRAM views, an estimate); not routed. The previous RTL routed at -116.2 ps on the crossbar path, which the select stage removed | 81fc7f1, route-8 (top to 4_cts); 279a8a2, signoff-7 |
| port receive and transmit clocks | 781.25 MHz (1.28 ns) | met in both ports (signoff-8: slack passes for every clock but `port_south`'s core_clk) | fdb95c3, signoff-8 |
| ring clock | 100 MHz | met in both ports | fdb95c3, signoff-8 |
| hold at FF | met | `port_west` +3.2 ps (signed off), `port_south` +3.3 ps; top +0.8 ps at FF and +10.1 ps at SS after the tree's repair (placement parasitics) | fdb95c3, signoff-8; 81fc7f1, route-8 |
| core insertion delay | at most 600 ps | top flops 414.0 to 485.3 ps (mean 447.2 ps) after the tree, placement parasitics | 81fc7f1, route-8 |
| core skew | three latency groups, each within 100 ps of skew and 25 ps of its offset | top flops 71.3 ps of skew after the tree (placement parasitics); the own check of the groups on routed parasitics was not run | 81fc7f1, route-8 |
| clock slew | 60 ps at TT (top core_clk) | not measured: the top was not routed | - |
| hold buffers | under 8% of standard-cell area per level | 5.72% (`port_west`), 5.60% (`port_south`), 1.83% (top after the tree) | fdb95c3, route-7; 81fc7f1, route-8 |
| SLVT share | at most 32% of cells | 2.42% (`port_west`), 2.33% (`port_south`), 5.6% (top after the tree) | fdb95c3, route-7; 81fc7f1, route-8 |
| port utilisation | 58% within 2 points (own check) | 57.6% (`port_west`) and 59.7% (`port_south`) routed, with the tree and hold buffers | fdb95c3, route-7 |
| die area | at most 5,800 um2 a port, 118,000 um2 the top (bounding box) | 5,509.1 um2 each port (signoff-8); top 340.74 um square, 116,104 um2 (floorplan) | fdb95c3, route-7 |
| top channels | plain, at most 12 um | not measured on route-7 (4 um planned); 3.98 to 4.03 um on route-6 | 279a8a2, signoff-7 |
| routing layers | ports to M6, top to M7, M8 and M9 for power | ports M2 to M6 (sign-off routing checks pass) | fdb95c3, signoff-8 |
| IR drop | 3% per rail (1.0% port, 2.0% top) | 0.122% (`port_west`), 0.166% (`port_south`); top not measured on route-7 | fdb95c3, signoff-8 |
| power | recorded | 5.43 mW (`port_west`), 5.42 mW (`port_south`); top not measured on route-7 | fdb95c3, signoff-8 |
| accumulations per epoch | at least 36 | 36.00 (`workload` run of the bench, RTL) | 0faf8e3, signoff --only bench |
| cells | about 202,000 planned | about 205,000: ports 18,833 and 19,056 routed, top 53,889 after the tree (not routed) | fdb95c3, route-7; 81fc7f1, route-8 |

The open items and their figures are listed in `signoff/pending` and in
`doc/design_review.rst`. The function checks pass on the RTL of commit
0faf8e3 (`signoff run --only lock,design,bench,coverage,mutants`, 31 of 31
bench items, lines 99.88% and branches 99.73%, mutants 27 of 30 and 19 of
20 with the survivors of `runs/function.rst`), and CI passed at commit
f47348a in 1,067 s (7 of 7 steps).

## RTL freeze

The RTL is frozen at commit 0faf8e3. It follows the first freeze (commit
22c1b60) with the receive FIFO depth of 24 (commit 5230f50), the banks'
select stage (commit 13edceb) and that stage's assertions (commit 0faf8e3),
each with its reason in its commit message and in `doc/design_review.rst`,
section 4. After it, an RTL change needs a reason from a report, a review
item or a failing test, written in its commit message.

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
| `make handoff` | the hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) in `build/handoff`, from the final routed databases |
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
