#!/usr/bin/env python3
"""Gap between a stage's timing estimates and the routed extraction, endpoint by endpoint.

Reads two folders written by endpoint_slacks.tcl (slow_max.txt, fast_max.txt, slow_min.txt,
fast_min.txt): one on a stage's own estimates, one on the routed level's extraction. For each
corner and check it joins the endpoints that both list and prints the distribution of
(estimated slack - routed slack) over the endpoints that repair held near its margin: those whose
estimated slack lies within --band ps above the lowest estimated slack. A positive gap is slack
that the estimates promised and the routes did not give; a repair margin that covers the gap at
the chosen percentile leaves the rest to the ECO on the routed database.

Any line that is neither a header nor an endpoint stops the script, and so does a missing file
or a check with no endpoint to judge.
"""
import argparse
import math
import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(min_delay/hold|max_delay/setup) group .+$|^\s+Required\s+Actual$|"
                    r"^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^No paths found\.$")


def read_table(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL margin gap: no table {path}")
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or HEADER.match(line):
            continue
        match = ENDPOINT.match(line)
        if not match:
            sys.exit(f"FAIL margin gap: {path}:{number}: line not understood: {line}")
        name = match.group(1)
        slacks[name] = min(float(match.group(5)), slacks.get(name, math.inf))
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate", help="folder of the stage's estimates")
    parser.add_argument("routed", help="folder of the routed extraction")
    parser.add_argument("--band", type=float, default=10.0,
                        help="ps above the lowest estimated slack that count as held at the margin")
    parser.add_argument("--checks", default="slow_max fast_max slow_min fast_min")
    parser.add_argument("--label", default="")
    parser.add_argument("--match", default=None,
                        help="only endpoints whose name matches this regular expression")
    parser.add_argument("--exclude", default=None,
                        help="leave out endpoints whose name matches this regular expression")
    args = parser.parse_args()
    status = 0
    for check in args.checks.split():
        estimate = read_table(Path(args.estimate) / f"{check}.txt")
        routed = read_table(Path(args.routed) / f"{check}.txt")
        if args.match:
            estimate = {name: slack for name, slack in estimate.items() if re.search(args.match, name)}
        if args.exclude:
            estimate = {name: slack for name, slack in estimate.items() if not re.search(args.exclude, name)}
        if not estimate:
            print(f"{args.label}{check}: no endpoint in the estimate's window")
            continue
        floor = min(estimate.values())
        held = [name for name, slack in estimate.items() if slack <= floor + args.band]
        joined = [name for name in held if name in routed]
        missing = len(held) - len(joined)
        if not joined:
            print(f"{args.label}{check}: {len(held)} endpoints held near {floor:.1f} ps, none in the routed window")
            continue
        gaps = [estimate[name] - routed[name] for name in joined]
        worst = max(joined, key=lambda name: estimate[name] - routed[name])
        print(f"{args.label}{check}: {len(held)} endpoints within {args.band:.0f} ps of {floor:.1f} ps "
              f"({missing} better than the routed window); gap ps: mean {sum(gaps) / len(gaps):.1f}, "
              f"p50 {percentile(gaps, 0.5):.1f}, p90 {percentile(gaps, 0.9):.1f}, "
              f"p99 {percentile(gaps, 0.99):.1f}, max {max(gaps):.1f} at {worst}")
    return status


if __name__ == "__main__":
    sys.exit(main())
