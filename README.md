# Onida-RWB

Onida-RWB is the inline rotation writeback engine of a mobile display
controller. It takes composed lines, four 32-bit pixels a cycle, and writes
them to memory through a 256-bit AXI4 write port as 8x8 tiles turned by 0, 90,
180 or 270 degrees, each 4x4 block coded as predicted deltas or raw. It is
built in ASAP7 at 1.0 GHz in two levels: `rwb_slice`, hardened once and placed
four times, and `rwb_top`, which holds the line distributor, scoreboard, burst
packer, AXI master, APB registers, the 1149.1 TAP and the memory BIST
controls. Nineteen SRAMs sit behind our own wrappers.

![rwb_top placed](runs/rwb_top_placed.png)

The design is **not signed off**. Both levels are placed, and the slice is
routed with a GDS; the top's clock tree and routing, and a full `signoff run`
of either level, are still to come. Open items stand in `signoff/pending`.

## Targets and measured results

Figures name the commit and the run (record in `runs/`) that made them. "Open"
means not yet measured or not yet met; nothing here is from a routed layout
unless it says so.

| target (specification) | measured | source | state |
|---|---|---|---|
| core clock 1.0 GHz at SS (0.63 V, 100 C), 30 ps setup uncertainty, 5% OCV | slice WNS +241 ps, top +6.3 ps in func and capture, TNS 0 | placement, ideal clocks: slice `bc07a9b` (*Slice placement: scan-enable tree*), top `d304759` (*Top placement after the RTL fixes*) | met at placement; no tree or routing yet |
| hold 8 ps uncertainty, at SS and FF | routed slice: hold +3.5 ps at FF, +26.9 ps at SS; setup +164 ps at SS (extracted) | `flow/backend.mk`, `6421434` (*Slice, first routing*) | slice met; top open |
| throughput at least 3,990 pixels per 1,000 cycles | 4,000 (`FIGURE pixels_per_kcycle`, 90 degrees, incompressible, 2,048 px) | `signoff run --only bench`, `d304759` | met on RTL |
| BIST through the TAP under 40,000 core cycles on the final netlists | 5,480 core cycles on RTL | `signoff run --only bench`, run `bist`, `d304759` | met on RTL; final netlists open |
| testbench on RTL, mutants caught (85% of 30, 70% of 20 in control) | 12 runs pass at both levels; rwb_top 27 of 30 and 19 of 20, rwb_slice 29 of 30 and 19 of 20 | `signoff run --only bench,mutants`, `75cdccb` (top) and `0528a77` (slice) (*Bench and mutants, RTL*) | met; survivors listed there |
| modes func, bist, shift, capture | one SDC a level, switched by mode; placement gate clean in all four | `make place-slice`, `make place-top`, `d304759` | constraints in place |
| port budgets: pixel 0.4 ns, AXI 0.55 ns, APB 4.5 ns, TAP 20 ns, scan 45% | in the SDC through `at_mean_arrival` | `signoff run --early`, see *Runs* | early checks only |
| clock insertion at most 595 ps, skew 100 ps engine, 80 ps slice | routed slice: 252.2 ps insertion at SS against its 245 ps share, skew 68.2 ps (SS) and 63.8 ps (FF) | `flow/scripts/clock_report.tcl`, `6421434` | slice insertion missed by 7 ps (pending); top open |
| SLVT at most 25% of cells a level | slice 11.3%, top 10.0% | `make check-floorplan`, `bc07a9b` and `d304759` | met at placement |
| slice utilization 54% | 54.03% on a 128.7 x 128.8 um core | `make check-floorplan`, `bc07a9b` | met; outline fixed at RTL freeze |
| channels between slices at most 10 um | 8.08 um | placed top, `d304759` | met |
| slices route to M6, top to M7, M8 and M9 for power | slice routed to M6, 0 router markers, no opens or shorts | `signoff` routing check on the routed slice, `6421434` | slice met; top open |
| slew, capacitance and fanout (Liberty and SDC limits) | routed slice: 34 pins over the slew limit at SS, worst 0.352 ns against 0.32 ns | `signoff` electrical check, `6421434` | open (pending) |
| static IR drop at most 3% (0.4% slice plus 2.0% top at workload power) | not run | | open |
| about 124,000 placed instances, 19 SRAMs | 119,780 (4 x 20,753 + 36,768), 19 SRAMs | `make check-floorplan` `placed_cells`, `d304759` | 3.4% under the estimate |
| slice about 27,000 cells, top about 16,000 | slice 20,753 at P = 4 (the largest P), top 36,768 | as above | off the estimates (see below) |
| four balanced chains a level within 2%, lockup latches | slice 1204/1204/1203/1204, 7 lockups; top 2580/2579/2580/2579, 56 lockups | `scan_stitch.tcl` on copies of the placed levels, `23dea12` (*Scan chains, first run*) | chains stitched outside the make targets |
| no unknown captured in capture mode | 0 of 4,815 (slice), 0 of 29,578 (top) | `scripts/scan_capture.py`, `23dea12` | met on the stitched copies |
| DRC and LVS, antennas, full sign-off in four modes | routed slice: slack passes in all four modes at both corners, lvs passes; the whole run had not finished | `signoff run` on the routed slice, `6421434` | open |

The slice is smaller than the customer's estimate even at P = 4, the top of
the range, because P moves the slice by only about 2% (19,213 cells at P = 2
against 19,566 at P = 4 in a generic synthesis). The top is larger than its
estimate, mainly because of the packer's four 8-deep coded-stream FIFOs (4,416
flops) and the AXI W FIFO (1,024 flops). Its synthesized netlist (34,532
cells) is within the size check's ceiling of 48,000.

## Where things are

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), design review table, integration notes |
| `rtl/` | the RTL: `rwb_pkg.sv`, `common/` (wrappers of SRAMs, clock gates, synchronisers; BIST engine), `slice/`, `top/` |
| `model/`, `tb/` | reference model, top-level testbench, our own SRAM models and their directed test |
| `flow/` | SDC by mode, ORFS synthesis settings, our own OpenROAD stages, `flow.mk` |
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
- `signoff run --only lock,design,bench,mutants` on both levels;
- the slice through detailed placement with its placement gate, the top's
  synthesis, `signoff run --early` on the placed slice and on the top's
  synthesized netlist, and `make check-floorplan` on the slice (utilization,
  keep-outs, pin sides, macro orientation, scan flops, routing layers,
  `placed_cells`).

A clean clone ran `.ci/run` in about 11 minutes at commit `0528a77`, with
the flow at 4 threads and each sign-off run at 4 threads side by side.

Other targets: `make bench-p2` (the bench at P = 2, outside sign-off), `make place-slice`, `make place-top`, `make early`,
`make bench`, `make mutants`. Build products go to `build/`, which is not part
of the repository.
