#!/usr/bin/env python3
"""Shift a pattern through every scan chain as the committed scan definitions list them, and check
what leaves each chain and what each scan flop holds."""

import re
import sys

import gate_sim

HARNESS = {"rwb_top": "tests/gate/scan_top_harness.sv", "rwb_slice": "tests/gate/scan_slice_harness.sv"}
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SCAN_FLOP = re.compile(r"^\s*SDFH\w*\s+(\\\S+|\w+)", re.M)


def escaped(name):
    return name if IDENTIFIER.fullmatch(name) else f"\\{name} "


def reference(hierarchy, name):
    return "harness.dut." + "".join(f"{escaped(part)}." for part in hierarchy) + f"{escaped(name)}.QN"


def scan_in_width(path, level):
    found = re.search(rf"^module {level}\b.*?^\s*input \[(\d+):0\] scan_in;", path.read_text(), re.M | re.S)
    if not found:
        gate_sim.fail(f"no scan_in port of {level} in {gate_sim.relative(path)}")
    return int(found.group(1)) + 1


def netlist_flops(path, hierarchy=()):
    return {(hierarchy, name.lstrip("\\")) for name in SCAN_FLOP.findall(path.read_text())}


parser = gate_sim.command_line(__doc__, "gate-scan-shift", levels=True)
args = gate_sim.parse(parser)
netlists = gate_sim.netlists(args, args.level)
models = gate_sim.cell_models(netlists, args.work.parent / "cells")
definition = args.slice_scandef if args.level == "rwb_slice" else args.top_scandef
chains = gate_sim.level_scandef(args, args.level)

# The bench drives chain k on scan_in[k] and reads it on scan_out[k].
width = scan_in_width(netlists[0], args.level)
ports = [(chain["scan_in"], chain["scan_out"]) for chain in chains]
if ports != [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(width)]:
    gate_sim.fail(f"{gate_sim.relative(definition)} lists {len(chains)} chains, and the netlist has "
                  f"{width} scan_in bits, each of which must start the chain of its own index")

# Every scan flop of the netlists is listed once, a slice's in each of its instances.
flops = [cell for chain in chains for cell in chain["cells"]]
listed = set(flops)
if len(listed) != len(flops):
    gate_sim.fail(f"{gate_sim.relative(definition)} lists {len(flops) - len(listed)} scan flops twice")
present = netlist_flops(netlists[0])
for hierarchy in sorted({hierarchy for hierarchy, _ in flops if hierarchy}):
    present |= netlist_flops(args.slice, hierarchy)
differ = sorted(present ^ listed)
if differ:
    gate_sim.fail(f"{len(differ)} scan flops differ between {gate_sim.relative(definition)} and the "
                  f"netlists, first {' '.join(differ[0][0] + (differ[0][1],))}")

lines = [f"// Written by scripts/gate/scan_shift.py from {gate_sim.relative(definition)}", "",
         "function automatic logic [FLOPS-1:0] states();", "  logic [FLOPS-1:0] value;"]
lines += [f"  value[{index}] = {reference(*cell)};" for index, cell in enumerate(flops)]
lines += ["  return value;", "endfunction", ""]
(args.work / "scan_shift.svh").write_text("\n".join(lines))

# Verilator, since two states serve here and the whole engine shifts for thousands of cycles
sources = [f"-I{args.work}"] + netlists + [models, gate_sim.KIT_CELLS] + gate_sim.MACRO_MODELS
sources += [HARNESS[args.level], "tests/gate/scan_shift_tb.sv"]
command = gate_sim.build("verilator", "scan_shift_tb", sources, args.work,
                         {"CHAINS": len(chains), "FLOPS": len(flops)})
plusargs = [f"+length{index}={len(chain['cells'])}" for index, chain in enumerate(chains)]
plusargs += [f"+invert{index}={chain['inverts']}" for index, chain in enumerate(chains)]
log = args.work / "scan_shift_tb.log"
output, seconds = gate_sim.simulate(command, plusargs, log)

verdicts = [line for line in output if line.startswith(("PASS chain", "FAIL chain"))]
print("\n".join(f"  {line}" for line in verdicts))
for line in output:
    found = re.match(r"MISPLACED chain (\d+) position (\d+)", line)
    if found:
        hierarchy, name = chains[int(found.group(1))]["cells"][int(found.group(2))]
        print(f"  chain {found.group(1)}: first wrong state at position {found.group(2)}, "
              f"{' '.join(hierarchy + (name,))}")
passed = len(verdicts) == len(chains) and all(line.startswith("PASS") for line in verdicts)
print(f"{'PASS' if passed else 'FAIL'} gate-scan-shift {args.level}: "
      f"{sum(line.startswith('PASS') for line in verdicts)} of {len(chains)} chains, "
      f"{len(flops)} scan flops as in {gate_sim.relative(definition)}, {seconds:.0f} s, "
      f"log {gate_sim.relative(log)}")
sys.exit(0 if passed else 1)
