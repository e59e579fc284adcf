#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the netlists and check what leaves each chain."""

import sys

import gate_sim

HARNESS = {"rwb_top": "tests/gate/scan_top_harness.sv", "rwb_slice": "tests/gate/scan_slice_harness.sv"}

parser = gate_sim.command_line(__doc__, "gate-scan-shift", levels=True)
parser.add_argument("--skip", type=int, metavar="CHAIN",
                    help="tell the testbench that this chain is one flop shorter, which must fail")
args = gate_sim.parse(parser)
netlists = gate_sim.netlists(args, args.level)
models = gate_sim.cell_models(netlists, args.work.parent / "cells")
retiming, chains = gate_sim.level_chains(args, args.level)

# Verilator, since two states serve here and the whole engine shifts for thousands of cycles
sources = netlists + [models, gate_sim.KIT_CELLS] + gate_sim.MACRO_MODELS
sources += [HARNESS[args.level], "tests/gate/scan_shift_tb.sv"]
command = gate_sim.build("verilator", "scan_shift_tb", sources, args.work, {"CHAINS": len(chains)})
lengths = [len(chain) - (index == args.skip) for index, chain in enumerate(chains)]
plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
log = args.work / "scan_shift_tb.log"
output, seconds = gate_sim.simulate(command, plusargs, log)

verdicts = [line for line in output if line.startswith(("PASS chain", "FAIL chain"))]
print("\n".join(f"  {line}" for line in verdicts))
passed = len(verdicts) == len(chains) and all(line.startswith("PASS") for line in verdicts)
print(f"{'PASS' if passed else 'FAIL'} gate-scan-shift {args.level}: "
      f"{sum(line.startswith('PASS') for line in verdicts)} of {len(chains)} chains, "
      f"{sum(lengths)} scan flops, {seconds:.0f} s, log {gate_sim.relative(log)}")
sys.exit(0 if passed else 1)
