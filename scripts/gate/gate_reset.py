#!/usr/bin/env python3
"""Four-state reset of the engine's netlists: every control output known after the three resets."""

import re
import sys

import gate_sim

parser = gate_sim.command_line(__doc__, "gate-reset")
parser.add_argument("--no-reset", choices=["rst_n", "apb_presetn", "tap_trst_n"],
                    help="leave this reset high, which must fail")
args = gate_sim.parse(parser)
netlists = gate_sim.netlists(args)
models = gate_sim.cell_models(netlists, args.work.parent / "cells")

sources = netlists + [models, gate_sim.KIT_CELLS] + gate_sim.MACRO_MODELS
sources += ["tests/gate/gate_reset_tb.sv"]
command = gate_sim.build("icarus", "gate_reset_tb", sources, args.work)
log = args.work / "gate_reset_tb.log"
output, seconds = gate_sim.simulate(command, [f"+no_reset={args.no_reset}"] if args.no_reset else [], log)

for line in output:
    if line.startswith(("ERROR", "OUTPUT")):
        print(f"  {line}")
outputs = [line for line in output if line.startswith("OUTPUT")]
unknown = [line.split()[1] for line in outputs if re.search(r"\s[xz]\b", line)]
errors = sum(line.startswith("ERROR") for line in output)
passed = "GATE RESET PASS" in output and len(outputs) > 0
print(f"{'PASS' if passed else 'FAIL'} gate-reset: {len(outputs) - len(unknown)} of {len(outputs)} "
      f"control outputs known at the end, {errors} errors, {seconds:.0f} s, log {gate_sim.relative(log)}")
sys.exit(0 if passed else 1)
