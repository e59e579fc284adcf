#!/usr/bin/env python3
"""Memory BIST of all 19 macros through the TAP on the engine's netlists, clean and with stuck bits."""

import re
import sys

import gate_sim

LIMIT_CYCLES = 40000


# Macro index as BIST_STATUS numbers it, and the instance of its model in the testbench
def macro_instance(index):
    if index < 16:
        return f"gate_bist_tb.dut.u_slice{index // 4}.u_bank{index % 4}.u_macro"
    if index < 18:
        return f"gate_bist_tb.dut.u_ring.g_macro[{index - 16}].u_sram.u_macro"
    return "gate_bist_tb.dut.u_packer.u_header.u_sram.u_macro"


parser = gate_sim.command_line(__doc__, "gate-bist")
parser.add_argument("--fault", type=int, nargs="+", default=[6, 17], metavar="MACRO",
                    help="macros seeded with a stuck bit in the second run")
parser.add_argument("--expect", type=int, nargs="*", metavar="MACRO",
                    help="fail bits that the second run expects, by default those seeded")
args = gate_sim.parse(parser)
expected = args.fault if args.expect is None else args.expect
netlists = gate_sim.netlists(args)
models = gate_sim.cell_models(netlists, args.work.parent / "cells")

# Icarus, so that every register and memory word starts unknown as in silicon
sources = netlists + [models, gate_sim.KIT_CELLS] + gate_sim.MACRO_MODELS
sources += ["tests/gate/gate_bist_tb.sv"]
command = gate_sim.build("icarus", "gate_bist_tb", sources, args.work)

# The clean and the seeded run go side by side.
runs = {
    "clean": [],
    "seeded": [f"+ram_stuck={','.join(macro_instance(index) for index in args.fault)}"]
              + ([f"+fault_macro={','.join(map(str, expected))}"] if expected else []),
}
output, seconds = gate_sim.simulate_together(command, runs, args.work)

results = {}
for name, lines in output.items():
    text = "\n".join(lines)
    figure = re.search(r"^FIGURE bist_core_cycles (\d+)", text, re.M)
    results[name] = {
        "passed": "GATE BIST PASS" in lines,
        "cycles": int(figure.group(1)) if figure else None,
        "failing": [int(macro) for macro in re.findall(r"^MACRO (\d+) fail bit", text, re.M)],
    }
    for line in lines:
        if line.startswith(("ERROR", "FIGURE", "BIST_STATUS", "MACRO")):
            print(f"  {name}: {line}")

clean = results["clean"]
seeded = results["seeded"]
passed = all(result["passed"] for result in results.values())
passed = passed and clean["cycles"] is not None and clean["cycles"] < LIMIT_CYCLES
print(f"{'PASS' if passed else 'FAIL'} gate-bist: 19 macros {'pass' if clean['passed'] else 'FAIL'} "
      f"in {clean['cycles']} core cycles (limit under {LIMIT_CYCLES}), stuck bits in macros "
      f"{' '.join(map(str, args.fault))} reported as {' '.join(map(str, seeded['failing'])) or 'none'}, "
      f"{seconds:.0f} s, logs in {gate_sim.relative(args.work)}")
sys.exit(0 if passed else 1)
