# Saponite-LX

Saponite-LX is the chip-to-chip link exchange of a radio network emulator chip,
implemented in ASAP7 at a 1.125 GHz core clock. It packs the convolver's
per-peer partial sums into CRC-protected packets on eight 64-bit PHYs, adds the
sums that arrive from the eight peer chips into eight accumulator banks indexed
by epoch, and plays each epoch out through per-node delay lines at a programmed
latency. It is hardened as two port partition variants (`port_west`,
`port_south`), each placed four times, and the top `saponite` with 12 SRAMs,
on an L-shaped outline whose notch holds the chip's timebase.

![routed top level](runs/saponite_final.png)

Release 1.2 is commit 49be895. It adds spare-cell groups at every level,
a `REVISION` register whose bits are pairs of tie cells, base-layer digests
of every level and `make metal-eco`, a scripted metal-only change on the
released databases with its two rehearsals in `eco/`; and the peer
stream's ready follows the port's `txw_ready`, so that `convN_ready` is low
while port N's transmit session is not up (commit eaa68d6). Its sign-off
run, release-8c (`runs/runs.rst`, record 2.47), gave `SIGNOFF PASS` at
`port_west` and `port_south` (27 checks each) and at the top `saponite`
(29 checks), in both modes, with 0 of its 9 steps failing; every own
check passes (flat timing of every level in both modes, latency groups,
hold-buffer and SLVT shares, routed utilisation of both ports, channels,
spare cells, port buffers, IR split, scan shift, four-state reset), and
`signoff/pending` holds no row. Release-8c is one `make
signoff SIGNOFF_FLAGS=--record` resumed in one build folder, not a run
from an empty folder in one go, which at this machine's present speed
takes longer than a session (record 2.44): both ports were built from an
empty folder at commit eaa68d6 (release-8, record 2.44), whose port inputs
are those of 49be895, and signed off in release-8b (record 2.45); the
top's synthesis and placement are release-8's and release-8b's, and its
tree, repair and global route stages ran in trial tri-10 on the same
inputs (record 2.46); the rest of the top, its sign-off and the own checks
ran in release-8c.

Release 1.1 is commit 7c1a4ae. One `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of that commit, with an empty build folder (run
release-3), gave `SIGNOFF PASS` at `port_west` and `port_south` (27 checks
each) and at the top `saponite` (29 checks), in both modes, with 0 of its 9
steps failing (`runs/runs.rst`, record 2.32). Release 1.0 (commit c5067b1,
run release-1) was signed off at every level too, but `port_south`'s
routed utilisation (60.0%) missed the own check. The RTL is frozen at
commit 0faf8e3, with the two changes listed below.

## Targets and results

The targets are listed against the measured results below. Timing is at SS,
0.63 V, 100 C, and hold at FF, with 5% derates and the setup uncertainty of
the constraints. Figures that rest on the typical-only SRAM views are
estimates. The run names are those of `runs/runs.rst`. Release-8c's ports
are release-8's layouts (commit eaa68d6, whose port inputs equal
49be895's), signed off in release-8b; their figures equal release-6's.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, ports | 1.125 GHz (888.9 ps) | setup WNS +23.1 ps (`port_west`) and +21.3 ps (`port_south`) at SS, signed off | eaa68d6, release-8 and release-8b |
| core clock, top | 1.125 GHz | setup WNS +13.7 ps at SS, signed off, from the input `conv4_epoch[1]` to `txw_pair[1]` of `g_spine[4]` (the top's flow reads +15.3 ps on `txw_pair[1]` of `g_spine[4]`); flat timing of all levels +15.9 ps | 49be895, release-8c |
| port receive and transmit clocks | 781.25 MHz (1.28 ns) | met in both ports and at the top, signed off | 49be895, release-8c |
| ring clock | 100 MHz | met in both ports and at the top, signed off | 49be895, release-8c |
| hold at FF | met | `port_west` +3.1 ps, `port_south` +2.8 ps, top +6.6 ps, signed off; flat timing of all levels +2.8 ps (inside `u_port4`) | 49be895, release-8c |
| core insertion delay | at most 600 ps | top flops and SRAM pins 251.6 to 461.1 ps at SS on routed parasitics, partitions 150.5 to 188.5 ps behind their pins (own check passes) | 49be895, release-8c |
| core skew | three latency groups, each within 100 ps of skew and 25 ps of its offset | G0 57.3 ps (403.8 to 461.1 ps), GW 25.5 ps (offset -40.7 against -47.0 ps), GR 4.4 ps (-182.5 against -189.0 ps); the own check passes 14 of 14 | 49be895, release-8c |
| clock slew | 60 ps at TT | 36.9 ps (`port_west`), 39.7 ps (`port_south`), 39.3 ps (top), signed off | 49be895, release-8c |
| hold buffers | under 8% of standard-cell area per level | 5.74% (`port_west`), 5.63% (`port_south`), 3.74% (top), from the final databases | 49be895, release-8c |
| SLVT share | at most 32% of cells | 2.44% (`port_west`), 2.33% (`port_south`), 3.11% (top) | 49be895, release-8c |
| port utilisation | 58% within 2 points (own check) | 59.0% (`port_west`) and 57.7% (`port_south`) routed, with the spares, the tree and hold buffers, both pass | 49be895, release-8c |
| die area | at most 5,800 um2 a port, 118,000 um2 the top (bounding box) | 5,509.1 um2 each port; top 341.82 um square, 116,841 um2 (goals pass) | 49be895, release-8c |
| top channels | plain, at most 12 um | 1.06 to 1.10 um, no cell (own check passes) | 49be895, release-8c |
| routing layers | ports to M6, top to M7, M8 and M9 for power | ports M2 to M6, top M2 to M7 (sign-off routing checks pass) | 49be895, release-8c |
| IR drop | 3% per rail (1.0% port, 2.0% top) | ports 0.16% and 0.15%, top 1.02%, stacked 1.18% at most (own IR split passes; the SRAMs' power is an estimate) | 49be895, release-8c |
| power | recorded | 5.66 mW (`port_west`), 5.63 mW (`port_south`); top 173.3 mW, 137.6 mW of it in the SRAMs (typical-only SRAM views, an estimate) | 49be895, release-8c |
| partition budgets | `rxw_`, `txw_` 450 ps, ring 4 ns, scan 40% of the period at the top | every pin within its budget: core and ring with 14.0 ps left at least (`txw_ready` of `u_port1`), scan (partition maximum 40% + 200 ps) with 28.6 ps left at least (`scan_out[3]` of `u_port3`) | 49be895, release-8c, `make port-budgets` on its build's final files |
| accumulations per epoch | at least 36 | 36.00 (`workload` run of the bench, RTL) | 49be895, release-8c |
| cells | about 202,000 planned | 212,778 in the flat timing session of the top; routed: 19,523 (`port_west`) and 19,457 (`port_south`), each placed four times, and 56,838 at the top | 49be895, release-8c |
| spare cells | 1 to 2% of each level's standard-cell area; any point at most 30 um (ports) and 50 um (top) from a group | 20 groups of 14 cells in each port, 1.25% of its standard-cell area, farthest point 11.15 um (`port_west`) and 10.97 um (`port_south`); 56 groups at the top, 1.21%, farthest point 30.16 um (own check passes) | 49be895, release-8c |
| `REVISION` | base and metal revision, metal-programmable | reads 0x00000100 (base revision 1, metal revision 0) in `make bench-registers`; each rehearsal's patched bench read 0x00000101 | 49be895, release-8c; rehearsal-6 |
| metal-only change | rewires spare and tie cells only, signed off against the released database with base layers, clock tree, pins and outline frozen | not run on release 1.2's databases. Port rehearsal on release-7's `port_west`: `SIGNOFF PASS`, 28 checks, 0 cells added, removed, moved or resized, 11 nets routed again, base layers, clock tree, pins and outline unchanged, setup +23.2 and hold +3.1 ps. Top rehearsal on trial tri-7b's top: 0 cells changed, 6 nets routed again, 0 router markers, `SIGNOFF PARTIAL` with drc and mutants left out (28 passed, 0 failed). On release-6's top the top rehearsal left one M3 corner-spacing marker (design review G2) | fb7a913, rehearsal-7 (records 2.42, 2.43) |

No row stands open in `signoff/pending` (the file is removed); the review's
open points are in `doc/design_review.rst`. In release-8c's sign-off of the
top (commit 49be895, whose RTL is that of eaa68d6) the function checks
passed: 32 of 32 bench items in twelve runs (82 s in all, over sign-off's
40 s aim), lines 99.88% and branches 99.73%, mutants 27 of 30 and 20 of 20 at the top; the ports' function
checks of release-8b passed with lines 99.75% and branches 99.51% at each
port and mutants 30 of 30 and 18 of 20. The ports' survivors are discussed
in `runs/function.rst`; the top's three, listed in
`runs/saponite_signoff.txt`, are the three of release-3, which the lockstep
run of `runs/function.rst` section 2 found equivalent at the ports. `make
bench-registers` checked the ring register map at the top, `make dft`
passed (scan shift through every chain and the four-state reset
simulation, 0 of 8 failed), and sign-off's gatesim passed 24 of 24 items,
on the synthesised and on the final netlist of the top. CI (`.ci/run` in a fresh clone with an empty HOME) passed 7 of 7
steps at commit 49be895, the last change to the flow, at 3 threads (record
2.46).

## RTL freeze

The RTL is frozen at commit 0faf8e3. It follows the first freeze (commit
22c1b60) with the receive FIFO depth of 24 (commit 5230f50), the banks'
select stage (commit 13edceb) and that stage's assertions (commit 0faf8e3),
each with its reason in its commit message and in `doc/design_review.rst`,
section 4. After it, an RTL change needs a reason from a report, a review
item or a failing test, written in its commit message. Two changes have
been made since: the `REVISION` register of release 1.2 (commit a1beb68,
finding F1 of `doc/design_review.rst`, section 5), and the peer stream's
ready, which follows the port's `txw_ready` so that `convN_ready` is low
while port N's transmit session is not up (commit eaa68d6, for the failing
case in its message, which the bench's `link_down` run covers).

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
| `make port-budgets` | what the routed top uses of each partition pin's budget, from a flat session of the top at SS in each mode (a report) |
| `make checks`, `make checks-cases` | flat timing across the levels, hold-buffer and SLVT shares, utilisation and channels, IR split, latency groups, and the port buffers of the top's ports inside the partitions (`make straight-ports`, which stood in for sign-off's `port_buffers` item at the top until the top buffered every PHY pin, record 2.23; that item passes since); the cases show each check failing on a damaged input |
| `make dft`, `make dft-cases` | scan shift through every chain and the four-state reset simulation, and their damaged inputs |
| `make signoff` | every level to GDS, `signoff run` on each, and the own checks, from a clean checkout; the ports' sign-off runs beside the top's flow, the top's beside the own checks, and the IR split after it; a summary lands in `build/signoff_all`, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and records the base-layer digests in `runs/` |
| `make model` | the Murphi models of the link commit rules, the bank pipeline and a ring crossing (outside CI), the ring model with resets one ring edge shorter than the minimum (review item I4) and the bank model with the window pointer one cycle early, both of which must fail |
| `make bench-registers` | the testbench run `registers`, which reads every register of the ring map after reset, writes and reads back every writable one and writes every read-only one, at the top (part of `make signoff`; left out of the sign-off bench, which holds twelve runs) |
| `make spares`, `make spares-case` | the spare cells' share of each level's standard-cell area, the farthest row point from a group, and that every group is whole and tied; the case fails it on damaged databases |
| `make metal-eco ECO=NAME` | a metal-only change `eco/NAME` on the released databases: refuses a start that differs from `runs/LEVEL_base_layers.txt`, rewires spare and tie cells only, routes the changed nets with every other net held, signs each level off against its released database (`[frozen]`); `make metal-eco-refuse-case` shows the refusal. The two rehearsals in `eco/` name nets and cells of earlier databases and are outside `make signoff` and CI: they run at commit fb7a913, the port rehearsal on release-7's `port_west` (`runs/runs.rst`, record 2.42; its top half last ran on release-6's top, record 2.39) and the top rehearsal on trial tri-7b's top (record 2.43) |
| `make bench-fifo16` | the `holdback` run on a copy of the RTL with 16-entry receive FIFOs, which must drop packets |

`build/` holds every generated file and is not committed.

## Documents

- `doc/interface.rst`: ports, packet format, registers and behaviour at the boundary
- `doc/specification.rst`: the plan with its sizes, budgets, floorplan and clocking
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/constraints.rst`: the constraints of both modes by clock and interface, with every exception's reason
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of runs and a record of each run that decided something
