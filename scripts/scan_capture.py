#!/usr/bin/env python3
"""Load every chain, pulse one capture in test mode and list the scan flops that took an unknown."""

import argparse
import pathlib
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_sim

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("level", choices=sorted(scan_sim.LEVELS))
parser.add_argument("odb", type=pathlib.Path, help="stitched database, scan_chains.txt beside it")
parser.add_argument("--slice-odb", type=pathlib.Path, help="the stitched slice, for rwb_top")
parser.add_argument("--functional", action="store_true",
                    help="hold test_mode low, which must fail")
args = parser.parse_args()
if args.level == "rwb_top" and not args.slice_odb:
    parser.error("rwb_top needs --slice-odb")

start = time.time()
chains, output, log = scan_sim.simulate(args.level, args.odb.resolve(),
                                   args.slice_odb and args.slice_odb.resolve(),
                                   "tests/scan/scan_capture_tb.sv", "scan_capture_tb",
                                   ["+functional"] if args.functional else [])
unknown = [tuple(map(int, found.groups())) for line in output
           if (found := re.match(r"X chain (\d+) position (\d+)", line))]
finished = any(line.startswith("CAPTURED X") for line in output)
for chain, position in unknown[:10]:
    print(f"  chain {chain} position {position}: {chains[chain][position]}")
passed = finished and not unknown
if not finished:
    print("  the simulation stopped before the unload ended")
print(f"{'PASS' if passed else 'FAIL'} scan capture {args.level}: {len(unknown)} of "
      f"{sum(map(len, chains))} scan flops captured X, {time.time() - start:.0f} s, "
      f"log {log.relative_to(scan_sim.ROOT)}")
sys.exit(0 if passed else 1)
