"""Shift a pattern through every scan chain of the netlist in Icarus and check it."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MACROS = ["fakeram7_64x256.sv", "fakeram7_128x64.sv"]
THRESHOLDS = ["R", "L", "SL"]
PERIOD_NS = 10
STAGGER_NS = 1
ALTERNATING_BITS = 32
PATTERN_BITS = 96


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "end":
            continue
        if fields[0] == "chain":
            values = dict(zip(fields[0::2], fields[1::2]))
            chains.append({
                "index": int(values["chain"]), "group": int(values["group"]), "scan_in": values["scan_in"],
                "scan_out": values["scan_out"], "length": int(values["length"]),
                "output_parity": int(values["output_parity"]), "flops": [],
            })
        else:
            chains[-1]["flops"].append((int(fields[0]), int(fields[1]), fields[2]))
    for chain in chains:
        positions = [position for position, _, _ in chain["flops"]]
        if positions != list(range(chain["length"])):
            fail(f"chain {chain['index']} lists {len(positions)} positions for length {chain['length']}")
    return chains


def cell_models(work):
    """Platform cell models for every threshold flavour, with a flop output delay.

    The platform ships the RVT models only, so each module is repeated under
    the LVT and SLVT names. Flop outputs get 10 ps, because the zero-delay
    clock paths through the gates would otherwise race the data.
    """
    primitives = {}
    modules = []
    for name in CELL_FILES:
        text = (PLATFORM / "stdcell" / name).read_text()
        for match in re.finditer(r"(?s)^primitive\s+(\w+).*?^endprimitive", text, re.M):
            primitives.setdefault(match[1], match[0])
        for match in re.finditer(r"(?s)^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M):
            body = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", match[0])
            for flavour in THRESHOLDS:
                modules.append(body.replace(f"{match[1]}_ASAP7_75t_R", f"{match[1]}_ASAP7_75t_{flavour}", 1))
    path = work / "cells.v"
    path.write_text("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n" + "\n".join(modules) + "\n")
    return path


def top_ports(netlist, top):
    text = Path(netlist).read_text()
    start = text.index(f"module {top}")
    header = text[start:text.index(");", start)]
    body = text[text.index(");", start):text.index("endmodule", start)]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        ports[match[3]] = (match[1], (match[2] or "").strip())
    missing = [name for name in re.findall(r"\w+", header)[2:] if name not in ports]
    if missing:
        fail(f"ports without a declaration in {netlist}: {missing[:4]}")
    return ports


def escaped(name):
    return "\\" + name + " "


def bench(work, chains, ports, cycles, top):
    held = {"rst_n": 1, "rst_ring_n": 1, "test_mode": 1, "scan_en": 1}
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        initial = f" = {held[name]}" if name in held else (" = 0" if direction == "input" else "")
        lines.append(f"  {kind} {width} {name}{initial};")
    lines += [
        f"  reg [31:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer out_file;",
        f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");",
        "",
        "  // staggered shift clocks",
    ]
    for group in range(4):
        lines.append(f"  initial begin #{PERIOD_NS + group * STAGGER_NS}; forever begin clk_shift{group} = 1; "
                     f"#{PERIOD_NS // 2}; clk_shift{group} = 0; #{PERIOD_NS // 2}; end end")
    # Each bit is applied half a period ahead of its edges, and scan_out is
    # read half a period after them, before the next edge of any group.
    lines += [
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    out_file = $fopen("scan_out.txt", "w");',
        f"    #{PERIOD_NS // 2};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS};",
        '      $fdisplay(out_file, "%b", scan_out);',
        "    end",
        "    $fclose(out_file);",
        '    out_file = $fopen("flops.txt", "w");',
    ]
    for chain in chains:
        for _, _, name in chain["flops"]:
            lines.append(f"    $fdisplay(out_file, \"%b\", dut.{escaped(name)}.QN);")
    lines += ["    $fclose(out_file);", "    $finish;", "  end", "endmodule", ""]
    (work / "bench.v").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/rondavel_mrg/6_scan.v")
    parser.add_argument("--chains", default="build/rondavel_mrg/scan_chains.txt")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--top", default="rondavel_mrg")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    chains = read_chains(args.chains)
    if len(chains) != 32 or sorted(chain["index"] for chain in chains) != list(range(32)):
        fail(f"{args.chains} holds {len(chains)} chains, not scan chains 0 to 31")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Pattern
    # Each chain gets an alternating run, then random bits, for the longest
    # chain plus the pattern, so every bit leaves through scan_out.
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_BITS
    generator = random.Random(args.seed)
    bits = [[position % 2 if position < ALTERNATING_BITS else generator.getrandbits(1) for position in range(cycles)]
            for _ in chains]
    order = {chain["index"]: number for number, chain in enumerate(chains)}
    with open(work / "pattern.txt", "w") as pattern_file:
        for cycle in range(cycles):
            pattern_file.write("".join(str(bits[order[index]][cycle]) for index in reversed(range(32))) + "\n")

    # Build and run
    ports = top_ports(args.netlist, args.top)
    bench(work, chains, ports, cycles, args.top)
    sources = [str(cell_models(work).resolve()), str(Path(args.netlist).resolve())] + [str(PLATFORM / name) for name in MACROS]
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench", "bench.v"] + sources,
                                 cwd=work, capture_output=True, text=True)
    errors = [line for line in compile_run.stderr.splitlines() if "error" in line.lower()]
    if compile_run.returncode or errors:
        print(compile_run.stderr[-4000:])
        fail("iverilog could not build the bench")
    simulation = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=work, capture_output=True, text=True)
    if simulation.returncode or not (work / "flops.txt").is_file():
        print(simulation.stdout[-2000:], simulation.stderr[-2000:])
        fail("simulation did not finish")

    # scan_out against the bits shifted in, chain length and parity from the file
    samples = (work / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        fail(f"{len(samples)} scan_out samples for {cycles} cycles")
    mismatches = []
    checked = 0
    for chain in chains:
        index, length = chain["index"], chain["length"]
        for cycle in range(length - 1, cycles):
            seen = samples[cycle][31 - index]
            expected = str(bits[order[index]][cycle - length + 1] ^ chain["output_parity"])
            checked += 1
            if seen != expected:
                mismatches.append(f"scan_out[{index}] cycle {cycle}: {seen}, expected {expected}")

    # Each flop against its position and parity after the last shift
    states = (work / "flops.txt").read_text().split()
    flop_mismatches = []
    entry = 0
    for chain in chains:
        for position, parity, name in chain["flops"]:
            expected = str(bits[order[chain["index"]]][cycles - 1 - position] ^ parity ^ 1)
            if states[entry] != expected:
                flop_mismatches.append(f"chain {chain['index']} position {position} {name}: QN {states[entry]}, expected {expected}")
            entry += 1

    flops = sum(chain["length"] for chain in chains)
    print(f"chains {len(chains)}, lengths {min(chain['length'] for chain in chains)} to {longest}, "
          f"{cycles} shift cycles, pattern of {ALTERNATING_BITS} alternating and "
          f"{cycles - ALTERNATING_BITS} random bits a chain")
    print(f"scan_out bits checked {checked}, mismatches {len(mismatches)}")
    print(f"flop states checked {flops}, mismatches {len(flop_mismatches)}")
    for line in (mismatches + flop_mismatches)[:10]:
        print(f"  {line}")
    if mismatches or flop_mismatches:
        fail("scan shift simulation")
    print("PASS  scan shift simulation")


if __name__ == "__main__":
    main()
