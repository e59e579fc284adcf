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

The design is **not signed off**. Both levels are routed with a GDS. The RTL
is frozen at commit `7f4ed8c`: the last two changes came from the capture
simulation on the routed netlists (the start crossing's staging set now holds
its scanned value in test mode) and from the interface document (`apb_prdata`
reads 0 while the APB side is in reset). The slice's RTL has not changed since
its layout (commit `d304759`), and the top was laid out again on the frozen
RTL (*Top, second routing*).

The slice's full `signoff run` gives SIGNOFF OPEN (slew, clock slew and IR
drop open), repeated on the frozen RTL with the same figures. The second top's full run gives SIGNOFF FAIL with 24 checks
passed, DRC, LVS, electrical, power, IR drop (1.77% against the top's 2.0%),
equivalence, RTL, bench, gate-level and mutant checks among them. Hold at FF
into the slices' pins (-18.8 ps) and the slice's open run are open; clock-pin
slew at TT (50 pins) failed, and is listed since; the other two failures were a
stale crossing entry and a stale pending row, both since removed, and a run of
those three checks afterwards passes crossings and ir and leaves clocks open
(*Sign-off of the second routed top*). Open items stand in `signoff/pending`.

## Targets and measured results

Figures name the commit and the run (record in `runs/`) that made them. "Open"
means not yet measured or not yet met.

| target (specification) | measured | source | state |
|---|---|---|---|
| core clock 1.0 GHz at SS (0.63 V, 100 C), 30 ps setup uncertainty, 5% OCV | routed slice: setup +141.0 ps at SS in all four modes; second routed top alone: setup +14.2 ps, worst of all modes and corners; flat engine at SS: -48.6 ps at 48 top endpoints in func, bist and capture, on port paths budgeted from the engine's mean register arrival | slice `signoff run`; top `signoff run` (*Sign-off of the second routed top*); flat: `make flat-timing` on the routed netlists and SPEF | slice and top alone met; flat timing open (pending) |
| hold, 8 ps uncertainty, at SS and FF | slice +4.6 ps at FF, +22.9 ps at SS; second top -18.8 ps at FF (160 endpoints, all into the slices' pins), met at SS and TT; flat engine -23.2 ps at FF (474 endpoints) | as above | slice met; top and flat open (pending) |
| throughput at least 3,990 pixels per 1,000 cycles | 4,000 (`FIGURE pixels_per_kcycle`, 90 degrees, incompressible, 2,048 px) | `signoff run` bench, `22bb0f9` | met on RTL |
| BIST through the TAP under 40,000 core cycles on the final netlists | 5,480 core cycles on the routed netlists of both levels, stuck bits seeded in macros 6 and 17 reported | `make gate-bist` on the netlists of *Top, second routing* and the routed slice (*BIST on the final netlists, frozen RTL*) | met |
| no control output unknown after reset (four-state, Icarus) | 9 of 9 control outputs known after the resets, on the routed netlists | `make gate-reset`, same netlists | met |
| testbench on RTL and netlists, mutants, coverage 90% | slice: 15 bench items, 24 of 24 gate-level runs, mutants 96.7% and 95.0%, lines 99.3% and branches 99.2%; top: 17 bench items, 24 of 24 gate-level runs, mutants, lines and branches pass | slice and top `signoff run` | met |
| modes func, bist, shift, capture | one SDC a level, switched by mode; the slice's timing passes in all four at SS, TT and FF; the top's setup passes in all four, its hold at FF does not | slice and top `signoff run` | slice met; top hold open |
| port budgets: pixel 0.4 ns, AXI 0.55 ns, APB 4.5 ns, TAP 20 ns, scan 45% | in the SDC through `at_mean_arrival`; slice port skew 18.1 ps | slice `signoff run` | slice met |
| clock insertion at most 595 ps, skew 100 ps engine, 80 ps slice | flat engine: insertion 661.8 ps at SS (548.3 at TT, 488.5 at FF), engine skew 195.6 ps at SS (top registers alone 94.4 ps), each slice 78.7 ps | `make clock-targets` on the routed netlists and SPEF of both levels (second top) | slice skew met; insertion and engine skew open (pending) |
| SLVT at most 25% of cells a level | slice 11.1%, second top 11.6% (routed) | `make check-targets` | met |
| slice utilization 54% | 54.03% placed on a 128.574 x 128.790 um core; 55.5% routed | `make check-floorplan`, `signoff` `utilisation_pct` | met; outline 130.734 x 130.950 um at RTL freeze (`doc/spec.rst`) |
| channels between slices at most 10 um | 8.08 um | placed top | met |
| slices route to M6, top to M7, M8 and M9 for power | slice to M6, 0 router markers, DRC and LVS pass; top to M7, 0 router markers, DRC (231 of 1,155 windows, as sign-off draws them), LVS and routing pass | slice and top `signoff run` | met |
| slew, capacitance and fanout | slice: 28 pins over at SS, worst 0.414 ns against 0.32 ns; 4 clock pins at 88.5 ps against 60 ps at TT; second top: electrical passes, 50 clock pins at 127.9 ps against 60 ps at TT | slice and top `signoff run` | slice open, top clock slew open (pending) |
| static IR drop at most 3% (0.4% slice plus 2.0% top at workload power) | slice 0.607% (VDD); second top 1.77% (VSS; 1.75% VDD) at the bump lattice with the dense M8/M9 mesh (4.22% on the first top); sum 2.37%, 2.97% at 1.25 times the power | slice `signoff run`; top `signoff run`; `make check-targets` | sum and top met; slice share open (pending) |
| about 124,000 placed instances, 19 SRAMs | 138,573 (4 x 23,284 + 45,437) routed, 19 SRAMs | `make check-targets` (sign-off's `placed_cells` of each level) | 11.8% over the estimate |
| slice about 27,000 cells, top about 16,000 | slice 23,284 at P = 4 (the largest P), top 45,437, both routed | as above | off the estimates (see below) |
| four balanced chains a level within 2%, lockup latches, shift through all 20 | slice 1204/1204/1203/1204, 7 lockups; top 2593/2593/2592/2593, 57 lockups; 20 of 20 chains (29,631 scan flops) shift on the routed netlists | `scan_report.tcl` in `make backend-slice` and `make backend-top`; `make gate-scan-shift` | met |
| no unknown captured in capture mode | 0 of 29,631 scan flops capture an unknown on the routed netlists of the frozen RTL (132 before the RTL fix) | `make gate-capture` | met |
| DRC and LVS, full sign-off in four modes | slice: SIGNOFF OPEN, 24 checks pass, ir, clocks and electrical open; second top: SIGNOFF FAIL with 24 checks passed, DRC and LVS among them; open: slack (hold at FF), levels (the slice's run); failed: clocks (clock slew at TT, since listed), and a stale crossing entry and a stale pending row, both since removed | `signoff run --record` of each level (*Sign-off of the second routed slice*, *Sign-off of the second routed top*) | open |

The slice is smaller than the customer's estimate even at P = 4, the top of
the range, because P moves the slice by only about 2% (19,213 cells at P = 2
against 19,566 at P = 4 in a generic synthesis). The top is larger than its
estimate, mainly because of the packer's four 8-deep coded-stream FIFOs (4,416
flops) and the AXI W FIFO (1,024 flops). The second top carries 3,252 hold
buffers and 589 port buffers. Its synthesized netlist (34,599 cells) is within
the size check's ceiling of 48,000.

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

A clean clone ran `.ci/run` in 15 minutes at commit `82839b8`, with the flow
at 4 threads and each sign-off run at 4 threads side by side, on a machine busy
with the top's global routing.

`make signoff` rebuilds both levels from a clean checkout to GDS
(`make backend-slice`, then `make backend-top`), runs `signoff run` on each,
and then the project's own checks: `make flat-timing` and `make clock-targets`
(the whole engine in OpenSTA, one mode and corner a session), `make
check-targets` (utilization, channels, SLVT share, chains and lockups, placed
instances, the IR sum of design review R7) and the gate-level runs of
`flow/gate.mk`. It takes several hours: the slice's detailed routing took 81 minutes at 5
threads; the second top took 76 minutes in global routing and repair and 128
minutes in detailed routing at 12, and its sign-off run 55 minutes at 11, most
of it in DRC. The hold ECO of `eco.tcl` runs only with `RWB_ECO_HOLD=1`.

Other targets: `make bench-p2` (the bench at P = 2, outside sign-off), `make place-slice`, `make place-top`, `make early`,
`make bench`, `make mutants`, `make clock-report-slice`, `make bump-sources`.
Build products go to `build/`, which is not part of the repository.
