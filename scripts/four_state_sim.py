#!/usr/bin/env python3
"""Four-state reset simulation of rondavel_mrg in Icarus Verilog."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "scripts" / "four_state_sim.sv"
CELL_GROUPS = ["SEQ", "AO", "OA", "INVBUF", "SIMPLE"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^`endif\b", re.S | re.M)


def fail(message, code=1):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(code)


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set", 2)
    return Path(flow_home) / "platforms" / "asap7"


def used_cells(sources):
    cells = set()
    for source in sources:
        cells.update(CELL_NAME.findall(source.read_text()))
    return cells


def kit_cell_models(cells, out_path):
    """Write Icarus models of the kit cells in use.

    The platform ships RVT models only, so an L or SL cell is the RVT module
    under the other name. Their function is the same.
    """
    stdcell = platform_dir() / "verilog" / "stdcell"
    modules = {}
    primitives = []
    for group in CELL_GROUPS:
        for path in sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_*.v")):
            text = path.read_text()
            primitives += PRIMITIVE.findall(text)
            for match in MODULE.finditer(text):
                modules[match.group(1)] = (group, match.group(0))

    lines = ["`timescale 1ns / 10ps"] + primitives
    groups = set()
    for base, flavour in sorted(cells):
        rvt = f"{base}_ASAP7_75t_R"
        if rvt not in modules:
            fail(f"no platform model for {base}_ASAP7_75t_{flavour}", 2)
        group, text = modules[rvt]
        groups.add((group, THRESHOLDS[flavour]))
        lines.append(text.replace(rvt, f"{base}_ASAP7_75t_{flavour}", 1))
    out_path.write_text("\n\n".join(lines) + "\n")
    return groups


def elaborate(design, sources, groups, build):
    """Elaborate the RTL with the synthesis front end and write process-level Verilog.

    Icarus cannot elaborate parts of the SystemVerilog in rtl/ (array parameters,
    part selects of struct members, member selects of struct arrays), so we let
    Yosys read_slang and proc do it. Every register keeps its reset, and an if on
    an unknown condition becomes a mux that passes the unknown on instead of
    taking the else branch, as a netlist would.
    """
    lib_dir = platform_dir() / "lib" / "NLDM"
    libs = []
    for group, threshold in sorted(groups):
        found = sorted(p for p in lib_dir.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")
                       if "FAKE" not in p.name)
        if not found:
            fail(f"no Liberty file for {group} {threshold}", 2)
        libs.append(found[0])
    for macro in design.get("macros") or []:
        libs.append(lib_dir / f"{macro}.lib")

    out = build / "rtl_elaborated.v"
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [
        f"read_slang --ignore-assertions --top {design['top']} " + " ".join(map(str, sources)),
        f"hierarchy -check -top {design['top']}",
        "proc",
        f"write_verilog -noattr {out}",
    ]
    (build / "elaborate.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(build / "elaborate.log"), str(build / "elaborate.ys")],
                         cwd=ROOT, capture_output=True, text=True)
    if run.returncode != 0 or not out.exists():
        print((run.stdout + run.stderr)[-3000:])
        fail(f"yosys could not elaborate the RTL (log in {build / 'elaborate.log'})", 2)
    return [out]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/four_state", help="work folder")
    parser.add_argument("--direct", action="store_true", help="compile the RTL files with Icarus as they are")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the RTL file RTL")
    parser.add_argument("--core-release-ns", type=float, default=None,
                        help="release rst_n at this time instead of after the third ring edge of the ring reset "
                             "(an earlier release breaks the power-up rule and leaves the update request unknown)")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    replaced = dict(item.split("=", 1) for item in args.replace)
    sources = []
    for name in design["files"]:
        path = ROOT / replaced.pop(name, name)
        if not path.exists():
            fail(f"missing source {path}", 2)
        sources.append(path)
    if replaced:
        fail(f"not in design.json: {', '.join(replaced)}", 2)
    macros = sorted((ROOT / "tb" / "macros").glob("*.sv"))

    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    cells = build / "kit_cells.v"
    groups = kit_cell_models(used_cells(sources), cells)
    design_files = sources if args.direct else elaborate(design, sources, groups, build)

    # compile
    binary = build / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_top",
               str(WRAPPER), *map(str, design_files), *map(str, macros), str(cells)]
    compiled = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        lines = (compiled.stdout + compiled.stderr).splitlines()
        print("\n".join(line for line in lines if "ifnone with an edge-sensitive" not in line)[-3000:])
        fail(f"iverilog could not build the design (log in {build / 'compile.log'})", 2)

    # simulate
    plusargs = [] if args.core_release_ns is None else [f"+core_release_ns={args.core_release_ns}"]
    try:
        run = subprocess.run(["vvp", "-n", str(binary), *plusargs], cwd=ROOT, capture_output=True,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s", 2)
    output = run.stdout + run.stderr
    (build / "sim.log").write_text(output)

    unknown = [line for line in output.splitlines() if line.startswith("UNKNOWN")]
    verdicts = [line for line in output.splitlines() if line.startswith("FOUR-STATE")]
    first = {}
    for line in unknown:
        first.setdefault(line.split()[1], line)
    for line in first.values():
        print(line)
    if unknown:
        fail(f"{len(first)} control outputs unknown after reset, {len(unknown)} samples (log in {build / 'sim.log'})")
    if run.returncode != 0 or verdicts != ["FOUR-STATE PASS"]:
        print("\n".join(output.splitlines()[-20:]))
        fail("the simulation did not finish")
    print("FOUR-STATE PASS: rd_ready, rd_credit_valid, rd_credit_run, wr_valid, wr_eom and ring_so are known after reset")


if __name__ == "__main__":
    main()
