"""Steps shared by the gate-level simulations: netlists, cell models, chain lists and simulators."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
THREADS = os.environ.get("GATE_THREADS", "3")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv",
                "tb/models/fakeram7_256x32.sv"]
KIT_CELLS = "tests/scan/kit_cells.v"
check = "gate"


def fail(message):
    """A check that cannot run fails, with the same verdict line as one that runs."""
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def command_line(description, name, levels=False):
    """Command line shared by the gate-level checks: the two netlists and their chain lists."""
    global check
    check = name
    parser = argparse.ArgumentParser(description=description)
    if levels:
        parser.add_argument("level", choices=["rwb_top", "rwb_slice"],
                            help="rwb_top is the whole engine, rwb_slice one slice alone")
    parser.add_argument("--top", type=pathlib.Path,
                        default=ROOT / "build/backend/rwb_top/final.v", help="netlist of rwb_top")
    parser.add_argument("--slice", type=pathlib.Path,
                        default=ROOT / "build/backend/rwb_slice/final.v", help="netlist of rwb_slice")
    parser.add_argument("--top-chains", type=pathlib.Path,
                        help="chain list of rwb_top, by default scan_chains.txt beside its netlist")
    parser.add_argument("--slice-chains", type=pathlib.Path,
                        help="chain list of rwb_slice, by default scan_chains.txt beside its netlist")
    parser.add_argument("--top-scandef", type=pathlib.Path, default=ROOT / "doc/scan/rwb_top.scandef",
                        help="committed scan definition of rwb_top")
    parser.add_argument("--slice-scandef", type=pathlib.Path, default=ROOT / "doc/scan/rwb_slice.scandef",
                        help="committed scan definition of rwb_slice")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="build folder")
    return parser


def parse(parser):
    args = parser.parse_args()
    absolute = lambda path: pathlib.Path(os.path.abspath(path))
    args.top = absolute(args.top)
    args.slice = absolute(args.slice)
    args.top_chains = absolute(args.top_chains or args.top.parent / "scan_chains.txt")
    args.slice_chains = absolute(args.slice_chains or args.slice.parent / "scan_chains.txt")
    args.top_scandef = absolute(args.top_scandef)
    args.slice_scandef = absolute(args.slice_scandef)
    args.work = absolute(args.work)
    args.work.mkdir(parents=True, exist_ok=True)
    return args


def netlists(args, level="rwb_top"):
    files = [args.slice] if level == "rwb_slice" else [args.top, args.slice]
    for path in files:
        if not path.is_file():
            fail(f"netlist {path} does not exist")
    return files


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"{command[0]} stopped with status {status}, see {log}")


# Cell models from the kit's Liberty, for the Vt flavours that the netlists use
def cell_models(files, work):
    flavours = set()
    for path in files:
        flavours |= set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", path.read_text()))
    work.mkdir(parents=True, exist_ok=True)
    models = work / f"cells_{'_'.join(sorted(flavours))}.v"
    if models.is_file():
        return models
    libraries = []
    for flavour in sorted(flavours):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libraries += sorted((KIT / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{VT_NAMES[flavour]}_SS_nldm_*.lib*"))
    if not libraries:
        fail(f"no Liberty of the kit under {KIT}")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    partial = models.with_suffix(f".{os.getpid()}")
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {partial}"],
        models.with_suffix(f".{os.getpid()}.log"))
    partial.rename(models)
    return models


# scan_chains.txt: a header that gives the scan enable's retiming, then chain, position, instance, branch
def read_chains(path):
    if not path.is_file():
        fail(f"chain list {path} does not exist")
    retiming = None
    chains = {}
    for line in path.read_text().splitlines():
        found = re.match(r"# scan enable.* retimed by (\d+) flops", line)
        if found:
            retiming = int(found.group(1))
        if line.startswith("#"):
            continue
        chain, position, instance, branch = line.split()
        chains.setdefault(int(chain), []).append(instance)
    if retiming is None or not chains:
        fail(f"{path} gives no scan enable retiming or no chains")
    return retiming, [chains[index] for index in sorted(chains)]


def level_chains(args, level):
    """Chains in the order of the level's scan ports, with a label for each flop."""
    if level == "rwb_slice":
        return read_chains(args.slice_chains)

    # The top's retiming counts for the slices too, since the slices take scan_en after its first flop.
    retiming, chains = read_chains(args.top_chains)
    _, inside = read_chains(args.slice_chains)
    for index in range(4):
        chains += [[f"u_slice{index} {name}" for name in chain] for chain in inside]
    return retiming, chains


def read_scandef(path, design, blocks=None):
    """Chains of a scan definition in record order, each with its ports, length, inversion and
    cells in shift order as (hierarchy, instance). Lockup latches hold no bit of their own and are
    left out. A block record takes its cells from the block's own chains, given in blocks."""
    if not path.is_file():
        fail(f"scan definition {path} does not exist")
    found = None
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        try:
            kind = fields[0]
            if kind == "design" and len(fields) == 2:
                found = fields[1]
            elif kind == "enable" and len(fields) == 4:
                pass
            elif kind == "chain" and len(fields) == 8:
                chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                               "length": int(fields[4]), "inverts": {"no": 0, "yes": 1}[fields[7]],
                               "cells": []})
            elif kind in ("cell", "lockup", "block") and chains and int(fields[1]) == chains[-1]["index"]:
                cells = chains[-1]["cells"]
                if int(fields[2]) != len(cells):
                    raise ValueError
                if kind == "cell" and len(fields) == 5:
                    cells.append(((), fields[3]))
                elif kind == "block" and len(fields) == 7:
                    inside = next(chain for chain in blocks[fields[4]] if chain["index"] == int(fields[5]))
                    if len(inside["cells"]) != int(fields[6]):
                        raise ValueError
                    cells += [((fields[3],) + hierarchy, name) for hierarchy, name in inside["cells"]]
                elif kind != "lockup" or len(fields) != 6:
                    raise ValueError
            else:
                raise ValueError
        except (ValueError, KeyError, TypeError, StopIteration):
            fail(f"{relative(path)} line {number} does not fit the records before it: {line}")
    if found != design or not chains:
        fail(f"{relative(path)} gives no chains of {design}")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            fail(f"{relative(path)} lists {len(chain['cells'])} cells in chain {chain['index']}, "
                 f"whose length is {chain['length']}")
    return chains


def level_scandef(args, level):
    """Chains of a level from the committed definitions, a slice's once for each of its instances."""
    inside = read_scandef(args.slice_scandef, "rwb_slice")
    if level == "rwb_slice":
        return inside
    return read_scandef(args.top_scandef, "rwb_top", {"rwb_slice": inside})


def build(simulator, top, sources, work, parameters=None):
    """Compile a testbench with the netlists; returns the command that runs it."""
    parameters = parameters or {}
    sources = [str(source) for source in sources]
    if simulator == "verilator":
        obj = work / f"{top}.obj"
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-O1", "-j", THREADS, "--top-module", top, "--Mdir", obj, "-o", top]
            + [f"-G{name}={value}" for name, value in parameters.items()] + sources,
            work / f"{top}.build.log")
        return [str(obj / top)]
    image = work / f"{top}.vvp"
    run(["iverilog", "-g2012", "-o", image, "-s", top]
        + ["-P" + f"{top}.{name}={value}" for name, value in parameters.items()] + sources,
        work / f"{top}.build.log")
    return ["vvp", "-n", str(image)]


def simulate(command, plusargs, log):
    start = time.time()
    result = subprocess.run(command + plusargs, cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.stdout.splitlines(), time.time() - start


def simulate_together(command, runs, work):
    """Runs of one image side by side, each with its own plusargs; returns their output lines."""
    start = time.time()
    processes = {}
    for name, plusargs in runs.items():
        with open(work / f"{name}.log", "w") as log:
            processes[name] = subprocess.Popen(command + plusargs, cwd=ROOT, stdout=log,
                                               stderr=subprocess.STDOUT)
    for process in processes.values():
        process.wait()
    output = {name: (work / f"{name}.log").read_text().splitlines() for name in runs}
    return output, time.time() - start


def relative(path):
    try:
        return path.relative_to(ROOT)
    except ValueError:
        return path
