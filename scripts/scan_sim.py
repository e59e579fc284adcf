"""Steps shared by the scan simulations: netlist, cell models, chain lists and the simulator."""

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME") or sys.exit("FLOW_HOME is not set")
KIT = pathlib.Path(FLOW_HOME) / "platforms" / "asap7"
THREADS = os.environ.get("SCAN_THREADS", "3")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

LEVELS = {
    "rwb_slice": {
        "harness": "tests/scan/rwb_slice_harness.sv",
        "macros": ["tb/models/fakeram_256x128.sv"],
    },
    "rwb_top": {
        "harness": "tests/scan/rwb_top_harness.sv",
        "macros": ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv",
                   "tb/models/fakeram7_256x32.sv"],
    },
}


def run(command, log, env=None):
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                env=env).returncode
    if status:
        sys.exit(f"{command[0]} failed, see {log}")


def write_netlist(odb, netlist):
    netlist.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, RWB_IN=str(odb), RWB_OUT=str(netlist))
    run(["openroad", "-no_splash", "-no_init", "-exit", "scripts/scan_netlist.tcl"],
        netlist.with_suffix(".log"), env)


# Cell models from the kit's Liberty, for the Vt flavours that the netlists use
def cell_models(netlists, models):
    flavours = set()
    for netlist in netlists:
        flavours |= set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", netlist.read_text()))
    libraries = []
    for flavour in sorted(flavours):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libraries += sorted((KIT / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{VT_NAMES[flavour]}_SS_nldm_*.lib*"))
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"],
        models.with_suffix(".log"))


# scan_chains.txt: a header with the scan enable's retiming, then chain, position, instance, branch
def read_chains(path):
    retiming = None
    chains = {}
    for line in path.read_text().splitlines():
        found = re.match(r"# scan enable .*, retimed by (\d+) flops", line)
        if found:
            retiming = int(found.group(1))
        if line.startswith("#"):
            continue
        chain, position, instance, branch = line.split()
        chains.setdefault(int(chain), []).append(instance)
    if retiming is None or not chains:
        sys.exit(f"{path} gives no scan enable retiming or no chains")
    return retiming, [chains[index] for index in sorted(chains)]


def level_chains(level, odb, slice_odb):
    """Chains in the order of the level's scan ports, with a label for each flop."""
    retiming, own = read_chains(odb.parent / "scan_chains.txt")
    chains = [list(chain) for chain in own]
    if level == "rwb_top":
        _, inside = read_chains(slice_odb.parent / "scan_chains.txt")
        for index in range(4):
            chains += [[f"slice {index}: {name}" for name in chain] for chain in inside]
    return retiming, chains


def simulate(level, odb, slice_odb, bench, top, plusargs, simulator="icarus"):
    work = ROOT / "build" / "dft" / level
    netlists = [work / f"{level}.v"]
    write_netlist(odb, netlists[0])
    if level == "rwb_top":
        netlists.append(work / "rwb_slice.v")
        write_netlist(slice_odb, netlists[1])
    models = work / "cells.v"
    cell_models(netlists, models)

    retiming, chains = level_chains(level, odb, slice_odb)
    sources = [str(path) for path in netlists] + [str(models), "tests/scan/kit_cells.v"]
    sources += LEVELS[level]["macros"] + [LEVELS[level]["harness"], bench]
    arguments = [f"+length{index}={len(chain)}" for index, chain in enumerate(chains)]
    arguments += [f"+retiming={retiming}"] + plusargs

    # Verilator for speed where two states serve; Icarus where unknowns matter
    if simulator == "verilator":
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", THREADS, "--top-module", top, f"-GCHAINS={len(chains)}",
             "--Mdir", str(work / f"{top}.obj"), "-o", top] + sources,
            work / f"{top}.build.log")
        command = [str(work / f"{top}.obj" / top)]
    else:
        image = work / f"{top}.vvp"
        run(["iverilog", "-g2012", "-o", str(image), "-s", top, "-P",
             f"{top}.CHAINS={len(chains)}"] + sources, work / f"{top}.build.log")
        command = ["vvp", "-n", str(image)]
    result = subprocess.run(command + arguments, cwd=ROOT, capture_output=True, text=True)
    log = work / f"{top}.log"
    log.write_text(result.stdout + result.stderr)
    return chains, result.stdout.splitlines(), log
