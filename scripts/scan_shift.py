#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched level and check what leaves it."""

import argparse
import pathlib
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_sim

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("level", choices=sorted(scan_sim.LEVELS))
parser.add_argument("odb", type=pathlib.Path, help="stitched database, scan_chains.txt beside it")
parser.add_argument("--slice-odb", type=pathlib.Path, help="the stitched slice, for rwb_top")
args = parser.parse_args()
if args.level == "rwb_top" and not args.slice_odb:
    parser.error("rwb_top needs --slice-odb")

start = time.time()
chains, output, log = scan_sim.simulate(args.level, args.odb.resolve(),
                                   args.slice_odb and args.slice_odb.resolve(),
                                   "tests/scan/scan_shift_tb.sv", "scan_shift_tb", [], "verilator")
verdicts = [line for line in output if line.startswith(("PASS chain", "FAIL chain"))]
print("\n".join(verdicts))
passed = len(verdicts) == len(chains) and all(line.startswith("PASS") for line in verdicts)
print(f"{'PASS' if passed else 'FAIL'} scan shift {args.level}: {len(chains)} chains, "
      f"{time.time() - start:.0f} s, log {log.relative_to(scan_sim.ROOT)}")
sys.exit(0 if passed else 1)
