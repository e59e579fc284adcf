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

Main mends four defects of release 1.4 against *Onida-RWB interface* in the RTL of `rwb_top`
(`48c8069`). Registers are decoded on `apb_paddr[11:2]` alone, START needs `apb_pstrb[0]` and the
W1C bits of STATUS need `apb_pstrb[1]`, the core reset is held for 64 clk cycles after its
two-flop release so that a START pending at a short core reset is dropped, and the pixel and AXI
ports open only after the reset of the unit behind them has been seen low. `axi_bready` now rises
at the 71st clk edge after `rst_n` rises. Each defect has a bench test that fails on release 1.4
and passes on main, and sign-off's bench, coverage and mutant checks pass at both levels
(*APB decode and strobes, and short core resets: mend and top*). The slice's RTL is unchanged,
and its layout, rebuilt from an empty build folder, signs off as before (SIGNOFF PASS, 29
checks, its 19 recorded figures equal). The top was laid out again from synthesis and **signs
off: SIGNOFF PASS, 29 checks**, its record renewed, and every own check passes on the routed
netlists of both levels (flat timing, clock targets, `make check-targets`, the scan definition
check and the gate-level reset, BIST, scan shift, capture and at-speed runs). On the way, the
trunk's spacing became 0.096 um to pass the global router (`7996be8`); sign-off's configuration
lists `apb_paddr[1:0]` as unread and the core reset's hold flop as a synchroniser clear
(`fe6a92f`); and a new stage after the top's ECO reroutes the signals that the router had left
0.032 um beside the trunk's wide wires (`811d824`). The record has each step. `make signoff` from
a clean checkout has not been run on main, and no release has been made from it: release 1.4
stays the last release.

Release 1.4 (tag `v1.4`, commit `d1f05ed`) is **signed off** at both levels.
It adds spare cells and a metal-programmable revision field to the base layers of both levels of
release 1.3, with the function unchanged. Both levels carry clusters of twelve LVT spares (NAND2,
NOR2 and INV twice each, AOI21, OAI21, AO22 as the mux, BUFx4, HB4xp67 and a core-clock flop) with
a tie cell, within 25 um of every function cell, denser beside the register bank, scoreboard and
packer control, plus four APB-clock flops with reset beside the register bank; the ID's revision
byte comes from 16 tie cells there, which a metal revision re-connects (*Onida-RWB
specification*, section Spare cells and the metal revision; design review rows T1 to T9). The
one RTL change is that field; ID still reads `0x5257_0100`, and the bench, the equivalence and
the RTL checks pass.

`make signoff` in a fresh clone of commit `c49edc5` with an empty build folder rebuilt both
levels and ended with "signed off: both levels and every own check" in 6 h 7 min (*Sign-off from a
clean checkout, release 1.4*):
`rwb_slice` SIGNOFF PASS with 28 checks and `rwb_top` SIGNOFF PASS with 29 checks, each with its
recorded figures compared, and the project's own checks on the routed netlists of both levels:
flat timing in all four modes (setup +29.4 ps at SS, hold +4.0 ps at FF), the clock
targets (insertion 558.5 ps, engine skew 70.0 ps at SS), `make check-targets` (spares, ties,
open outputs, reach and revision cells included) and the gate-level reset, BIST, scan shift,
capture and at-speed runs. `make handoff` passed after it in the same clone. `signoff/pending` is
empty. *Onida-RWB releases* (`doc/release.rst`), section Release 1.4, has the before and after
table against release 1.3.

Releases by commit (tags are not in a fresh clone; *Onida-RWB releases* has the table): 1.4 is
`d1f05ed` (tag `v1.4`), built from a clean checkout of `c49edc5`; 1.3 is
`9b99a89` (tag `v1.3`), built from a clean checkout of `601d2d1`; 1.2 is `555188c` (tag `v1.2`),
built from a clean checkout of `1783816`. Each stays buildable from its commit.

## Targets and measured results

Figures name the commit and the run (record in `runs/`) that made them. "Open" means not yet
measured or not yet met. Unless another source is named, the figures are those of main's layouts
of both levels, built at `7996be8` (the top's spacing stage at `811d824`) on the working build,
signed off with `signoff run` and measured by the own checks (*APB decode and strobes, and short
core resets: mend and top*). The slice's sign-off figures equal those of release 1.4's slice.
Release 1.4's figures are in *Sign-off from a clean checkout, release 1.4*. Two flow scripts
had their comments corrected after these layouts were built (`ab2d2d5`, no code changed), so the
next `make` redoes both levels' ECO and the top from its trunk stage; that has not been run.

| target (specification) | measured | source | state |
|---|---|---|---|
| core clock 1.0 GHz at SS (0.63 V, 100 C), 30 ps setup uncertainty, 5% OCV | slice: setup +143.4 ps, worst of all modes and corners; top alone: setup +28.9 ps, worst of all modes and corners; flat engine at SS: +25.0 ps in func, bist and capture, +272.8 ps in shift | slice and top `signoff run`; flat: `make flat-timing` on the routed netlists and SPEF | met |
| hold, 8 ps uncertainty, at SS and FF | slice +4.2 ps at FF, +20.9 ps at SS; top +2.2 ps at FF, +16.5 ps at SS; flat engine +4.1 ps at FF and +20.9 ps at SS in all four modes | as above | met |
| throughput at least 3,990 pixels per 1,000 cycles | 4,000 (`FIGURE pixels_per_kcycle`, 90 degrees, incompressible, 2,048 px) | `signoff run` bench | met on RTL |
| BIST through the TAP under 40,000 core cycles on the final netlists | 5,480 core cycles on the routed netlists of both levels, stuck bits seeded in macros 6 and 17 reported as 6 and 17 | `make gate-bist` | met |
| no control output unknown after reset (four-state, Icarus) | 9 of 9 control outputs known after the resets | `make gate-reset` | met |
| testbench on RTL and netlists, mutants, coverage 90% | slice: 15 bench items, 24 of 24 gate-level runs, mutants 30 of 30 and 19 of 20, lines 99.3% and branches 99.2%; top: 17 bench items, 24 of 24 gate-level runs, mutants 28 of 30 and 20 of 20 (the two survivors as listed in *Bench and mutants, survivors on the frozen RTL*), lines 99.1% and branches 96.8% | slice and top `signoff run` | met |
| modes func, bist, shift, capture | one SDC a level, switched by mode; the timing of each level passes in all four at SS, TT and FF | slice and top `signoff run` | met |
| port budgets: pixel 0.4 ns, AXI 0.55 ns, APB 4.5 ns, TAP 20 ns, scan 45% | in the SDC through `at_mean_arrival`; port skew 21.0 ps at SS in the slice, 22.0 ps on `clk` at the top (limit 50 ps) | slice and top `signoff run` | met |
| clock insertion at most 595 ps, skew 100 ps engine, 80 ps slice; clock-pin slew 60 ps at TT | flat engine: insertion 560.4 ps at SS (457.3 TT, 402.6 FF), engine skew 70.3 ps at SS (62.9 TT, 61.2 FF), each slice 52.1 ps at SS; clock-pin slew 47.7 ps top, 26.7 ps slices | `make clock-targets`; `signoff run` clocks | met |
| SLVT at most 25% of cells a level | slice 11.3%, top 11.3% (routed) | `make check-targets` | met |
| slice utilization 54% | function 54.04% placed on a 128.574 x 128.790 um core, spares 0.19% beside it (54.23% with them); 55.45% routed | `make check-targets`, `signoff` `utilisation_pct` | met; outline 130.734 x 130.950 um kept (goal `die_area_um2` passes) |
| channels between slices at most 10 um | 8.08 um | `make check-targets` | met |
| slices route to M6, top to M7, M8 and M9 for power | slice to M6, 0 router markers after detailed routing and after the ECO; top to M7, 0 router markers after detailed routing, after its hold ECO and after the spacing stage, each of which stops on any marker, and 0 signal shapes closer than the LEF's spacing to the trunk's wide wires; DRC and LVS pass at both levels | slice and top `signoff run`; the back-end logs | met |
| slew, capacitance and fanout | both levels: electrical passes | slice and top `signoff run` | met |
| static IR drop at most 3% (0.4% slice plus 2.0% top at workload power) | slice 0.330% on VDD and 0.348% on VSS; top 1.745% on VDD and 1.757% on VSS; sum 2.105%, 2.631% at 1.25 times the power | slice and top `signoff run`; `make check-targets` | met |
| about 124,000 placed instances, 19 SRAMs | 133,354 (4 x 22,696 + 42,570) routed, 130,969 without spares and ties; 19 SRAMs | `make check-targets` (sign-off's `placed_cells` of each level) | 7.5% over the estimate (5.6% without spares) |
| slice about 27,000 cells, top about 16,000 | slice 22,696 at P = 4 (the largest P), top 42,570, both routed | as above | off the estimates (see below) |
| four balanced chains a level within 2%, lockup latches, shift through all 20 | slice 1204/1204/1203/1204, 7 lockups; top 2593/2593/2592/2593, 57 lockups, laid from each `scan_in` pin to its `scan_out` pin; 20 of 20 chains shift on the routed netlists, every flop's state checked against the committed scan definitions (`doc/scan/`) | `scan_report.tcl` in the back end; `make gate-scan-shift` | met |
| no unknown captured in capture mode; at-speed launch and capture | 0 of 29,631 scan flops capture an unknown on the routed netlists; `scan_en` stepped at 1 ns at the port: 0 of 29,631 unloaded bits differ from the reference | `make gate-capture`; `make gate-atspeed` | met |
| spare cells: 1 to 3% of cells, within the pitch (25 um) of every function cell, inputs tied, outputs open | slice 276 spares and 23 ties (1.32% of 22,696), top 1,096 and 93 (2.79% of 42,570), engine 2,385 (1.79%); inputs tied and outputs open at both levels; furthest function cell from a spare of a type: slice 23.8 um, top 23.3 um | `make check-targets` (`check_spares.tcl`) | met |
| revision byte in metal | 16 tie cells side by side at 189.972 to 192.402, 10.800 um, dont_touch, the layout's byte 0x00 equal to the RTL's | `make check-targets` | met |
| power at TT on the workload | engine 175.84 mW (175.84 at release 1.4), slice 34.75 mW (clock 1.821), top's own clock 5.291 mW | `signoff run` power | recorded |
| DRC and LVS, full sign-off in four modes | slice SIGNOFF PASS, 29 checks, with its recorded figures compared; top SIGNOFF PASS, 29 checks, its record renewed; every own check passes | slice and top `signoff run`; own checks by make | met on main's working build; `make signoff` from a clean checkout not run on main (release 1.4's passed) |

The slice is smaller than the customer's estimate even at P = 4, the top of
the range, because P moves the slice by only about 2% (19,213 cells at P = 2
against 19,566 at P = 4 in a generic synthesis). The top is larger than its
estimate, mainly because of the packer's four 8-deep coded-stream FIFOs (4,416
flops) and the AXI W FIFO (1,024 flops). The second top carried 3,252 hold
buffers and 589 port buffers, the third top 4,394 and 589, the fourth top
(release 1.2) 4,308 and 589; release 1.4's top carries 1,321 hold cells and
each slice 444, main's top 1,503. Main's synthesized top netlist (34,588 cells; 34,579 on
release 1.4) is within the size check's ceiling of 48,000.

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
machine busy with the top's global routing, and at commit `811d824` in 13 minutes beside the
top's detailed routing.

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
result. From a clean checkout it took 6 h 7 min at `c49edc5` (*Sign-off from a
clean checkout, release 1.4*; release 1.3's took 3 h 6 min, release 1.2's 3 h 22 min). Every file
that a stage's key hashes is also its prerequisite, and a missing one fails the key. In release
1.4's run the slice's tree routed ahead of the other nets took 17 minutes at 8 threads, its
detailed routing 44 minutes, its ECO 16 minutes and its sign-off run 37 minutes at 3; the top's
detailed routing took 107 minutes at 12 threads and its hold ECO 68 (release 1.3's run: 21, 62 and 31
minutes for the slice's routing and the top's routing and ECO). The hold ECO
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

After the top's ECO, the stage `5_3_spacing` (`wide_spacing.tcl`) measures every M6 and M7 shape of
every other net against the trunk's 0.16 um wires, by distance against the LEF's spacing for
that width (0.072 um). The detailed router keeps the trunk rule's spacing from the wire as if
it had the layer's own width, and does not report the misses, which sign-off's routing check
finds. The stage frees the nets that come too close, raises the rule's spacing for the router
by half the extra width, routes them again, and stops on any router marker or remaining miss. On
main's top it rerouted 60 nets in 5,009 s at 12 threads (*APB decode and strobes, and short core
resets: mend and top*). `RWB_WIDE_SPACING_MEASURE=1` makes it measure only, and fail on a miss.

Other targets: `make test-revision-check` (the revision check on the placed top and three
spoilt copies), `make picture` (the routed levels, spares in red), `make bench-p2` (the bench at P = 2, outside sign-off), `make place-slice`, `make place-top`, `make early`,
`make bench`, `make mutants`, `make clock-report-slice`, `make bump-sources`, `make clock-picture`
(the routed top's clock nets, `runs/rwb_top_clock.png`), `make scandef-update` and `make scandef-check`
(the committed scan definitions against the routed databases), `make gate-atspeed`
(the at-speed scan capture), and `make handoff`, which copies or writes the
hand-off files of both routed levels into `build/handoff` (*Onida-RWB hand-off views*).
Build products go to `build/`, which is not part of the repository.
