# Onida-RWB

Onida-RWB is the inline rotation writeback engine of a mobile display
controller. It takes composed lines, four 32-bit pixels a cycle, and writes
them to memory through a 256-bit AXI4 write port as 8x8 tiles turned by 0, 90,
180 or 270 degrees, each 4x4 block coded as predicted deltas or raw. It is
built in ASAP7 at 1.0 GHz in two levels: `rwb_slice`, hardened once and placed
four times, and `rwb_top`, which holds the line distributor, scoreboard, burst
packer, AXI master, APB registers, the 1149.1 TAP and the memory BIST
controls. Nineteen SRAMs sit behind our own wrappers.

![rwb_top routed](runs/rwb_top_routed.png)

The routed clock nets of the top, the trunk on M6 and M7 in red and blue: `runs/rwb_top_clock.png`.

Release 1.3 (tag `v1.3`) is **signed off** at both levels. It is built on the frozen RTL (commit
`7f4ed8c`) by the flow that recovers hold cells and clock power (*Area and power recovery, first
pass* and *second pass*). `make signoff` in a fresh clone of commit `601d2d1` with an empty build
folder rebuilt both levels in 3 h 6 min, byte for byte the databases of the working build, and
ended with "signed off: both levels and every own check" (*Sign-off from a clean checkout,
release 1.3*): `rwb_slice` SIGNOFF PASS with 29 checks and `rwb_top` SIGNOFF PASS with 30, each
with its recorded figures compared, and the project's own checks on the routed netlists of both
levels: flat timing in all four modes (setup +14.4 ps at SS, hold +4.0 ps at FF), the clock
targets (insertion 544.2 ps, engine skew 61.2 ps at SS), `make check-targets`, and the gate-level
reset, BIST, scan shift, capture and at-speed runs. `signoff run --release` of each level in the same clone passes too, and `make handoff` after it. `signoff/pending` is empty.
Against release 1.2 the engine has 129,956 placed cells instead of 140,755, 2,580 hold cells
instead of 13,300, and the top's clock power in the sign-off power run is 4.905 mW instead of
7.512 mW; *Onida-RWB releases* (`doc/release.rst`), section Release 1.3, has the full before and
after table.

Releases by commit (tags are not in a fresh clone; *Onida-RWB releases* has the table): 1.3 is
`9b99a89` (tag `v1.3`), built from a clean checkout of `601d2d1`; 1.2 is `555188c` (tag `v1.2`),
built from a clean checkout of `1783816` in 3 h 22 min (*Sign-off from a clean checkout*). Each
stays buildable from its commit.

**Release 1.4, in progress: spare cells and a metal-programmable revision field.** Both levels
carry spare cells in their base layers, clusters of twelve LVT cells (NAND2, NOR2 and INV twice
each, AOI21, OAI21, AO22 as the mux, BUFx4, HB4xp67 and a core-clock flop) with a tie cell,
within 25 um of every function cell, denser beside the register bank, scoreboard and packer
control, plus four APB-clock flops with reset beside the register bank; and the ID's revision
byte comes from 16 tie cells there, which a metal revision re-connects (*Onida-RWB
specification*, section Spare cells and the metal revision; design review rows T1 to T9). The
one RTL change is that field; ID still reads `0x5257_0100`, the bench and the equivalence and RTL
checks pass. The slice with spares (first build, `ea862c8`) gives **SIGNOFF PASS** (28 checks,
recorded). The top of `7719ce6` (*Spare cells and the metal revision, second build*) gives
**SIGNOFF PASS** (29 checks, recorded in `runs/signoff.csv`): its clock tree stage now gives any
register that the tree builder hung on a branch net a leaf of its own, which cured the clock-pin
slew of lone spare flops (157 ps at TT before, 45.0 ps now, limit 60). Flat timing (+17.7 ps
setup at SS, +4.1 ps hold at FF), the clock targets (insertion 566.3 ps, engine skew 84.1 ps) and
every gate-level run pass on those two levels. **`make check-targets` fails** on the top's spare
reach: that top left out lattice points with no logic near, and 19 cells placed later (spine
clock trunk and tap buffers, hold and repair buffers) stand up to 31.2 um from a spare (limit
25), listed in `signoff/pending`. The flow keeps every lattice point again (`3b4c69f`); that top
is being rebuilt, and the release's clean-checkout `make signoff` and `make handoff`, release
notes and tag `v1.4` follow it. Not tagged.

## Targets and measured results

Figures name the commit and the run (record in `runs/`) that made them. "Open"
means not yet measured or not yet met. The release run of 1.3 at `601d2d1` rebuilt
the databases of `3df922f` (slice) and `5ed28e8` (top) byte for byte and gave the same
sign-off and own-check figures (*Sign-off from a clean checkout, release 1.3*).

| target (specification) | measured | source | state |
|---|---|---|---|
| core clock 1.0 GHz at SS (0.63 V, 100 C), 30 ps setup uncertainty, 5% OCV | slice (`3df922f`): setup +150.9 ps, worst of all modes and corners; top alone (`5ed28e8`): setup +17.5 ps, worst of all modes and corners; flat engine at SS: +14.4 ps in func, bist and capture, +297.7 ps in shift | slice and top `signoff run --record`; flat: `make flat-timing` on the routed netlists and SPEF (*Area and power recovery, second pass*) | met |
| hold, 8 ps uncertainty, at SS and FF | slice +4.3 ps at FF, +17.6 ps at SS (sign-off); top +2.5 ps at FF, +21.6 ps at SS (sign-off); flat engine +4.0 ps at FF and +17.6 ps at SS in all four modes | as above | met |
| throughput at least 3,990 pixels per 1,000 cycles | 4,000 (`FIGURE pixels_per_kcycle`, 90 degrees, incompressible, 2,048 px) | `signoff run` bench, `3df922f` | met on RTL |
| BIST through the TAP under 40,000 core cycles on the final netlists | 5,480 core cycles on the routed netlists of both levels, stuck bits seeded in macros 6 and 17 reported as 6 and 17 | `make gate-bist` (*Area and power recovery, second pass*) | met |
| no control output unknown after reset (four-state, Icarus) | 9 of 9 control outputs known after the resets | `make gate-reset`, same netlists | met |
| testbench on RTL and netlists, mutants, coverage 90% | slice: 15 bench items, 24 of 24 gate-level runs, mutants 30 of 30 and 19 of 20, lines 99.3% and branches 99.2%; top: 17 bench items, 24 of 24 gate-level runs, mutants 28 of 30 and 20 of 20 (the two survivors as listed in *Bench and mutants, survivors on the frozen RTL*), lines 99.1% and branches 96.8% | slice and top `signoff run` (*Area and power recovery, second pass*) | met |
| modes func, bist, shift, capture | one SDC a level, switched by mode; the timing of each level passes in all four at SS, TT and FF | slice and top `signoff run` | met |
| port budgets: pixel 0.4 ns, AXI 0.55 ns, APB 4.5 ns, TAP 20 ns, scan 45% | in the SDC through `at_mean_arrival`; port skew 17.1 ps at SS in the slice, 24.7 ps on `clk` at the top (limit 50 ps); `pix_sof` to `pix_ready` +66.7 ps | slice and top `signoff run` | met |
| clock insertion at most 595 ps, skew 100 ps engine, 80 ps slice | slice alone (`3df922f`): 235.2 ps at SS against its 260 ps share, skew 52.7 ps; flat engine: insertion 544.2 ps at SS (383.6 FF, 436.8 TT), engine skew 61.2 ps at SS, 51.2 at FF, 51.8 at TT, each slice 52.3 ps at SS | `make clock-report-slice`; `make clock-targets` (*Area and power recovery, second pass*) | met |
| SLVT at most 25% of cells a level | slice 11.4%, top 12.2% (routed) | `make check-targets` | met |
| slice utilization 54% | 54.04% placed on a 128.574 x 128.790 um core; 55.2% routed | `make check-targets`, `signoff` `utilisation_pct` | met; outline 130.734 x 130.950 um at RTL freeze (goal `die_area_um2` passes) |
| channels between slices at most 10 um | 8.08 um | `make check-targets` | met |
| slices route to M6, top to M7, M8 and M9 for power | slice to M6, 0 router markers after detailed routing and after the ECO; top to M7, 0 router markers in 55 minutes and 0 after its hold ECO, which now stops on any marker; DRC and LVS pass at both levels | slice and top `signoff run`; the back-end logs (*Area and power recovery, second pass*) | met |
| slew, capacitance and fanout | slice: electrical passes, clock-pin slew 27.1 ps at TT; top: electrical passes (worst slew 0.266 ns at TT against 0.32), clock-pin slew 45.4 ps at TT | slice and top `signoff run`; `make clock-targets` | met |
| static IR drop at most 3% (0.4% slice plus 2.0% top at workload power) | slice 0.285% on VDD and 0.240% on VSS; top 1.737% on VDD and 1.749% on VSS; sum 2.03%, 2.54% at 1.25 times the power | slice and top `signoff run` | met (`make check-targets`) |
| about 124,000 placed instances, 19 SRAMs | 129,956 (4 x 22,227 + 41,048) routed, 19 SRAMs | `make check-targets` (sign-off's `placed_cells` of each level) | 4.8% over the estimate |
| slice about 27,000 cells, top about 16,000 | slice 22,227 at P = 4 (the largest P), top 41,048, both routed | as above | off the estimates (see below) |
| four balanced chains a level within 2%, lockup latches, shift through all 20 | slice 1204/1204/1203/1204, 7 lockups; top 2593/2593/2592/2593, 57 lockups, laid from each `scan_in` pin to its `scan_out` pin; 20 of 20 chains shift on the routed netlists, every flop's state checked against the committed scan definitions (`doc/scan/`) | `scan_report.tcl` in the back end; `make gate-scan-shift` | met |
| no unknown captured in capture mode; at-speed launch and capture | 0 of 29,631 scan flops capture an unknown on the routed netlists; `scan_en` stepped at 1 ns at the port: both levels leave shift on the same edge, and 0 of 29,631 unloaded bits differ from the reference, on the routed netlists | `make gate-capture`; `make gate-atspeed` (*Area and power recovery, second pass*) | met |
| DRC and LVS, full sign-off in four modes | clean checkout of `601d2d1`: slice SIGNOFF PASS, 29 checks, top SIGNOFF PASS, 30 checks, each with its 19 or 20 recorded figures equal; every own check passes; `signoff run --release` passes at both levels | `make signoff` (*Sign-off from a clean checkout, release 1.3*); figures recorded by `signoff run --record` at `3df922f` and `5ed28e8` (*Area and power recovery, second pass*) | met; release 1.3 |

The builds with spare cells against the same targets, where they differ from release 1.3: the
slice of the first build (`ea862c8`, *Spare cells and the metal revision, first build*) and the
top of `7719ce6` (*Spare cells and the metal revision, second build*):

| target (specification) | measured | source | state |
|---|---|---|---|
| setup and hold at SS and FF, all modes | slice +143.4 / +4.2 ps, top +24.2 / +4.7 ps (sign-off); flat +17.7 / +4.1 ps | `signoff run --record`; `make flat-timing` | met |
| clock insertion 595 ps, skew 100 / 80 ps, clock-pin slew 60 ps at TT | 566.3 ps, 84.1 ps, slices 52.1 ps; clock-pin slew 45.1 ps top, 26.7 ps slices | `make clock-targets`; top `signoff run` clocks | met |
| slew, capacitance and fanout | both levels pass | `signoff run` electrical | met |
| spare cells (1 to 3% of cells, within the pitch of every cell, inputs tied, outputs open) | slice 276 spares and 23 ties (1.32% of 22,696), top 1,060 and 90 (2.73% of 42,157), engine 2,346 (1.76%); inputs tied and outputs open at both levels; reach: slice 23.8 um worst, top 31.2 um at 19 cells placed after the spare stage | `make check-targets` (`check_spares.tcl`) | slice met; top open (`signoff/pending`) |
| revision byte in metal | 16 tie cells side by side at 189.972 to 192.402, 10.800 um, dont_touch, the layout's byte 0x00 equal to the RTL's | `make check-targets` | met |
| slice utilization 54% | function 54.04% placed, spares 0.19% beside it (54.23% with them); 55.45% routed (55.26% without spares) | `make check-targets` | met |
| about 124,000 placed instances | 132,941 (4 x 22,696 + 42,157), 130,595 without spares and ties | `make check-targets` | 7.2% over (5.3% without spares) |
| IR sum at most 3% | (0.348 + 1.757)% x 1.25 = 2.632% | `make check-targets` | met |
| power at TT on the workload | engine 175.74 mW (174.75 at 1.3), slice clock 1.821 mW, top's own clock 5.208 mW | `signoff run` power | recorded |

The slice is smaller than the customer's estimate even at P = 4, the top of
the range, because P moves the slice by only about 2% (19,213 cells at P = 2
against 19,566 at P = 4 in a generic synthesis). The top is larger than its
estimate, mainly because of the packer's four 8-deep coded-stream FIFOs (4,416
flops) and the AXI W FIFO (1,024 flops). The second top carried 3,252 hold
buffers and 589 port buffers, the third top 4,394 and 589, the fourth top
(release 1.2) 4,308 and 589; on `main` the top carries 1,280 hold cells and
each slice 325. Its synthesized
netlist (34,599 cells) is within the size check's ceiling of 48,000.

## Where things are

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), design review table, integration notes |
| `rtl/` | the RTL: `rwb_pkg.sv`, `common/` (wrappers of SRAMs, clock gates, synchronisers; BIST engine), `slice/`, `top/` |
| `model/`, `tb/` | reference model, top-level testbench, our own SRAM models and their directed test |
| `flow/` | SDC by mode, ORFS synthesis settings, our own OpenROAD stages to GDS (`flow.mk`, `backend.mk`), the own checks of the routed engine (`checks.mk`) and its gate-level runs (`gate.mk`) |
| `scripts/` | landing checks, scan shift and capture simulations, layout picture |
| `signoff/` | sign-off configurations, the specification's limits, open items (`pending`) |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only
its SIGNOFF PASS counts. It also uses Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7
platform, and KLayout's Python module (`$PYTHON_EXE`) for the pictures.

## Commands

The test command is `make ci`. It runs, with a tally at the end:

- `make test-models`, the directed test of our SRAM models;
- `signoff run --only lock,design,bench,coverage,mutants` on both levels;
- the slice through detailed placement with its spare cells and its placement gate, the top's
  synthesis, `signoff run --early` on the placed slice and on the top's
  synthesized netlist, `make check-floorplan` on the slice (utilization,
  keep-outs, pin sides, macro orientation, scan flops, routing layers,
  `placed_cells`), and `make bump-sources-check`, which holds the committed
  bump feed points (`signoff/rwb_top.bumps.toml`) to the top's power grid, and
  `make test-spare-check`, which runs the spare check on the placed slice and on four
  spoilt copies of it (an output loaded, an input open, one type gathered in a corner, one
  type missing) and fails unless it passes the first and fails the others.

A clean clone ran `.ci/run` in 11 minutes at commit `fbcbfb9` (5 steps passed,
0 failed), with the flow at 4 threads and each sign-off run at 4 threads side by
side, on an otherwise idle machine; at commit `82839b8` it took 15 minutes on a
machine busy with the top's global routing.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` on each, and then the project's own checks: `make flat-timing`
and `make clock-targets` (the whole engine in OpenSTA, one mode and corner a
session), the gate-level runs of `flow/gate.mk` (reset, BIST, scan shift,
capture, at-speed capture) and `make check-targets` (utilization, channels,
SLVT share, chains and lockups, placed instances with and without spares, the IR sum of
design review R7, the spare cells by type, ties, open outputs and reach, and the revision
cells). Independent steps run side by side: the top's synthesis and placement
beside the slice's layout (`make -j2 backend-slice place-top`), the slice's
sign-off beside the top's layout, and the own checks beside the top's
sign-off; each stage keeps its pinned thread count, so the order changes no
result. From a clean checkout it took 3 h 6 min at `601d2d1` (*Sign-off from a
clean checkout, release 1.3*; release 1.2's took 3 h 22 min). Every file that a stage's key hashes is also its prerequisite,
and a missing one fails the key. On this machine, on `main`, the slice's tree
routed ahead of the other nets took 8 minutes at 8 threads, its detailed routing
23 minutes, its ECO 9 minutes and its sign-off run 18 minutes at 3; the top's
detailed routing took 55 minutes at 12 threads and its hold ECO 27. The hold ECO
(`eco.tcl`) destroys the wires of only the nets that its buffers touch, starts the
router again with the nets around a pin that it finds without an access point
(DRT-1231), reports how many other nets the router moved, by their shapes (0 of 22,847 on the
slice and 0 of 42,580 on the top of the first build with spares, which also shows 1 and 175
nets rewritten with the same shapes; release 1.3 compared encodings and counted the top's 179
nets of the tree's rule, *Router markers beside the tree's rule: the cause*) and
stops on any router marker
(`route_violations.tcl`; up to release 1.2 it let spacing markers beside nets of
the tree's rule stand).
It is on for the slice below 1 ps of hold (8 ps at release 1.2) and for the top
below 0 ps, each with a margin of 4 ps (*Top, fourth routing*; *Area and power
recovery, first pass*).

Other targets: `make test-revision-check` (the revision check on the placed top and three
spoilt copies), `make picture` (the routed levels, spares in red), `make bench-p2` (the bench at P = 2, outside sign-off), `make place-slice`, `make place-top`, `make early`,
`make bench`, `make mutants`, `make clock-report-slice`, `make bump-sources`, `make clock-picture`
(the routed top's clock nets, `runs/rwb_top_clock.png`), `make scandef-update` and `make scandef-check`
(the committed scan definitions against the routed databases), `make gate-atspeed`
(the at-speed scan capture), and `make handoff`, which copies or writes the
hand-off files of both routed levels into `build/handoff` (*Onida-RWB hand-off views*).
Build products go to `build/`, which is not part of the repository.
