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

Release 1.2 (tag `v1.2`, commit `555188c`) stays buildable from its tag: `make signoff` from a
clean checkout at `1783816` rebuilt it in 3 h 22 min, byte for byte, with SIGNOFF PASS at both
levels (*Sign-off from a clean checkout*).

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
- the slice through detailed placement with its placement gate, the top's
  synthesis, `signoff run --early` on the placed slice and on the top's
  synthesized netlist, `make check-floorplan` on the slice (utilization,
  keep-outs, pin sides, macro orientation, scan flops, routing layers,
  `placed_cells`), and `make bump-sources-check`, which holds the committed
  bump feed points (`signoff/rwb_top.bumps.toml`) to the top's power grid.

A clean clone ran `.ci/run` in 11 minutes at commit `fbcbfb9` (5 steps passed,
0 failed), with the flow at 4 threads and each sign-off run at 4 threads side by
side, on an otherwise idle machine; at commit `82839b8` it took 15 minutes on a
machine busy with the top's global routing.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` on each, and then the project's own checks: `make flat-timing`
and `make clock-targets` (the whole engine in OpenSTA, one mode and corner a
session), the gate-level runs of `flow/gate.mk` (reset, BIST, scan shift,
capture, at-speed capture) and `make check-targets` (utilization, channels,
SLVT share, chains and lockups, placed instances, the IR sum of design review
R7). Independent steps run side by side: the top's synthesis and placement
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
(DRT-1231), reports how many other nets' wires the router rewrote (0 of 22,852 on the
slice, 179 of 42,420 on the top: the nets of the tree's rule, each with the same shapes, so the
count compares encodings, not geometry; *Router markers beside the tree's rule: the cause*) and
stops on any router marker
(`route_violations.tcl`; up to release 1.2 it let spacing markers beside nets of
the tree's rule stand).
It is on for the slice below 1 ps of hold (8 ps at release 1.2) and for the top
below 0 ps, each with a margin of 4 ps (*Top, fourth routing*; *Area and power
recovery, first pass*).

Other targets: `make bench-p2` (the bench at P = 2, outside sign-off), `make place-slice`, `make place-top`, `make early`,
`make bench`, `make mutants`, `make clock-report-slice`, `make bump-sources`, `make clock-picture`
(the routed top's clock nets, `runs/rwb_top_clock.png`), `make scandef-update` and `make scandef-check`
(the committed scan definitions against the routed databases), `make gate-atspeed`
(the at-speed scan capture), and `make handoff`, which copies or writes the
hand-off files of both routed levels into `build/handoff` (*Onida-RWB hand-off views*).
Build products go to `build/`, which is not part of the repository.
