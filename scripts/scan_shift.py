#!/usr/bin/env python3
# Scan shift simulation

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

NAME = "scan_shift"
KIT_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
PROJECT_MODELS = [Path("tests/models/asap7_icg.v"), Path("tests/models/fakeram_256x64.v")]
FLAVORS = ["L", "SL"]
PERIOD_NS = 10
MARKER = "1110010110001101"
SNAPSHOTS = 16


def fail(level, text):
    print(f"CHECK FAIL {NAME} {level} {text}", flush=True)
    sys.exit(1)


# Read the chain order: chain, position, flop instance
def read_chains(level, path):
    if not path.exists():
        fail(level, f"no chain file {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(level, f"{path} line {number} is not 'chain position instance': {line!r}")
        chains.setdefault(int(fields[0]), {})
        if int(fields[1]) in chains[int(fields[0])]:
            fail(level, f"{path} line {number} repeats position {fields[1]} of chain {fields[0]}")
        # The database escapes brackets in names; the netlist writes them as escaped identifiers
        chains[int(fields[0])][int(fields[1])] = fields[2].replace("\\", "")
    if not chains:
        fail(level, f"{path} lists no chain")
    ordered = {}
    for chain, positions in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))) and sorted(positions) != list(range(1, len(positions) + 1)):
            fail(level, f"chain {chain} in {path} has gaps in its positions")
        ordered[chain] = [positions[key] for key in sorted(positions)]
    return ordered


# Find the cell of every instance in the netlists
def read_cells(netlists):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    modules = {}
    for path in netlists:
        text = path.read_text()
        for body in re.split(r"^\s*module\s+", text, flags=re.M)[1:]:
            module = re.match(r"(\w+)", body)[1]
            modules[module] = {instance.lstrip("\\"): cell for cell, instance in pattern.findall(body)
                               if cell not in ("module", "input", "output", "wire", "assign")}
    return modules


# Resolve a hierarchical flop name to its cell and its path below the testbench
def cell_of(modules, top, name):
    scope = top
    path = "dut"
    parts = name.split("/")
    for index in range(len(parts)):
        instances = modules.get(scope, {})
        rest = "/".join(parts[index:])
        if rest in instances:
            return instances[rest], f"{path}.{identifier(rest)}"
        if parts[index] in instances and instances[parts[index]] in modules:
            scope = instances[parts[index]]
            path = f"{path}.{identifier(parts[index])}"
            continue
        return None, None
    return None, None


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Read the top module's ports
def read_ports(level, netlists, top):
    for path in netlists:
        text = path.read_text()
        match = re.search(rf"^\s*module\s+{top}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if match:
            ports = {}
            for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match[2], re.M):
                for port in names.split(","):
                    port = port.strip().lstrip("\\")
                    high = int(re.match(r"\[(\d+):", width)[1]) + 1 if width else 0
                    ports[port] = (direction, high)
            return ports
    fail(level, f"no module {top} in {', '.join(map(str, netlists))}")


# Write cell models with the kit's names for each flavor
# The kit's flops are UDPs that update in the active region, so in a zero-delay simulation a flop behind more clock
# buffers would take its neighbour's new value. The sequential cells are therefore written as plain registers with
# nonblocking updates; the combinational cells are the kit's own.
def write_models(out, project_modules):
    combinational = []
    for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        if "_SEQ_" not in path.name:
            combinational.append(path.read_text())
    sequential = KIT_MODELS.glob("asap7sc7p5t_SEQ_RVT_TT_*.v")
    headers = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);", next(sequential).read_text(), re.M)
    files = []
    for flavor in FLAVORS:
        suffix = f"_ASAP7_75t_{flavor}"
        text = "\n".join(combinational).replace("_ASAP7_75t_R", suffix)
        lines = [text]
        for base, _ in headers:
            cell = base + suffix
            if cell in project_modules:
                continue
            lines.append(sequential_model(base, cell))
        for base in ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]:
            lines.append(f"module {base}{suffix};\nendmodule\n")
        path = out / f"cells_{flavor}.v"
        path.write_text("\n".join(lines))
        files.append(path)
    return files


def sequential_model(base, cell):
    if base.startswith("SDF"):
        edge = "posedge" if base.startswith("SDFH") else "negedge"
        return (f"module {cell} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                f"  always @({edge} CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if base.startswith("DFFASRHQN"):
        return (f"module {cell} (QN, D, RESETN, SETN, CLK);\n  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                f"  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                f"    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;\nendmodule\n")
    if base.startswith("DFF"):
        edge = "posedge" if base.startswith("DFFH") else "negedge"
        output = "QN" if "QN" in base else "Q"
        value = "~D" if output == "QN" else "D"
        return (f"module {cell} ({output}, D, CLK);\n  output reg {output};\n  input D, CLK;\n"
                f"  always @({edge} CLK) {output} <= {value};\nendmodule\n")
    if base.startswith("DHL") or base.startswith("DLL"):
        level = "CLK" if base.startswith("DHL") else "!CLK"
        return (f"module {cell} (Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                f"  always @(*) if ({level}) Q <= D;\nendmodule\n")
    if base.startswith("ICG"):
        return (f"module {cell} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                f"  always @(*) if (!CLK) enable <= ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n")
    raise ValueError(f"no model for the sequential cell {cell}")


# Write the testbench: shift every chain at once
def write_bench(path, top, ports, paths, patterns, cycles):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for chain, flops in paths.items():
        lines.append(f"  wire [{len(flops) - 1}:0] chain{chain}_state = {{")
        lines.append(",\n".join(f"    {flop}.QN" for flop in reversed(flops)))
        lines.append("  };")
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  reg [{max(width, 1) - 1}:0] scan_in = 0;")
    lines.append(f"  wire [{max(width, 1) - 1}:0] scan_out;")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("  integer snapshots;")
    lines.append("")
    connections = []
    for port, (direction, high) in sorted(ports.items()):
        if port.startswith("clk_"):
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "scan_mode"):
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({max(high, 1)}'b0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS / 2} clock = ~clock;")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    log = $fopen("scan_out.txt", "w");')
    lines.append('    snapshots = $fopen("snapshots.txt", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clock);")
    lines.append('      $fwrite(log, "%b\\n", scan_out);')
    for chain, flops in paths.items():
        length = len(flops)
        lines.append(f"      if (cycle >= {length} && cycle < {length + SNAPSHOTS}) "
                     f'$fwrite(snapshots, "{chain} %0d %b\\n", cycle, chain{chain}_state);')
    lines.append("      case (cycle)")
    for cycle in range(cycles):
        bits = ["0"] * max(width, 1)
        for chain, pattern in patterns.items():
            if cycle < len(pattern):
                bits[len(bits) - 1 - chain] = pattern[cycle]
        lines.append(f"        {cycle}: scan_in = {len(bits)}'b{''.join(bits)};")
    lines.append("        default: scan_in = 0;")
    lines.append("      endcase")
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append("    $fclose(snapshots);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of one level")
    parser.add_argument("level", choices=["wfbp_part", "wfbp_top"])
    parser.add_argument("--netlist", type=Path, action="append", help="netlists, the level's first")
    parser.add_argument("--chains", type=Path, help="chain file, default build/LEVEL/reports/scan_chains.txt")
    parser.add_argument("--part-chains", type=Path, help="the partition's chain file, for the top's chains through it")
    parser.add_argument("--out", type=Path, default=Path("build/checks/scan_shift"))
    arguments = parser.parse_args()
    level = arguments.level

    # Find the inputs
    netlists = arguments.netlist or [Path(f"build/{level}/6_final.v")] + (
        [Path("build/wfbp_part/6_final.v")] if level == "wfbp_top" else [])
    for path in netlists + PROJECT_MODELS:
        if not path.exists():
            fail(level, f"no netlist or model {path}")
    chain_file = arguments.chains or Path(f"build/{level}/reports/scan_chains.txt")
    chains = read_chains(level, chain_file)
    print(f"{NAME}: {level} {len(chains)} chains from {', '.join(map(str, netlists))}", flush=True)

    # Warn when the flow has stitched again since the netlist was written
    # The chain file then describes a later run, and the chains will fail against this netlist.
    if chain_file.stat().st_mtime > netlists[0].stat().st_mtime:
        print(f"{NAME}: note: {chain_file} is newer than {netlists[0]} and may come from a later run", flush=True)

    # Add the top's chains through the partitions
    # Partition copy N takes the top's scan_in and scan_out bits from N times its chain count up, in the order of
    # its own chains, as the top's RTL connects them.
    modules = read_cells(netlists)
    copies = [instance for instance, cell in modules.get(level, {}).items() if cell == "wfbp_part"]
    if copies:
        if not arguments.part_chains:
            fail(level, f"{len(copies)} partitions, but no partition chain file (--part-chains)")
        part_chains = read_chains(level, arguments.part_chains)
        count = len(part_chains)
        for instance in copies:
            number = re.search(r"(\d+)$", instance)
            if not number:
                fail(level, f"partition {instance} has no copy number")
            for chain, flops in part_chains.items():
                top_chain = int(number[1]) * count + chain
                if top_chain in chains:
                    fail(level, f"chain {top_chain} is both the top's own and {instance}'s chain {chain}")
                chains[top_chain] = [f"{instance}/{flop}" for flop in flops]
        chains = dict(sorted(chains.items()))
        print(f"{NAME}: {level} {len(copies)} partitions of {count} chains each added", flush=True)

    # Work out each chain's inversion from its flops
    # Every flop with only QN inverts the bit it passes on.
    ports = read_ports(level, netlists, level)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(level, "the netlist has no scan_in or scan_out port")
    width = max(ports["scan_in"][1], 1)
    untested = sorted(set(range(width)) - set(chains))
    if untested:
        fail(level, f"scan_in bits {', '.join(map(str, untested[:8]))} start no listed chain")
    inversions = {}
    paths = {}
    for chain, flops in chains.items():
        if chain >= width:
            fail(level, f"chain {chain} has no scan_in bit (width {width})")
        count = 0
        paths[chain] = []
        for flop in flops:
            cell, path = cell_of(modules, level, flop)
            paths[chain].append(path)
            if cell is None:
                fail(level, f"chain {chain} flop {flop} is not in the netlist")
            if not re.match(r"SDF[HL]x", cell):
                fail(level, f"chain {chain} flop {flop} is a {cell}, not a scan flop")
            count += 1
        inversions[chain] = count % 2

    # Count the level's own flops that are on no chain
    # Only flops without a scan twin, those with an asynchronous set or clear, may stay off the chains.
    listed = {flop for flops in chains.values() for flop in flops}
    own = {instance: cell for instance, cell in modules.get(level, {}).items() if re.match(r"(SDF|DFF)", cell)}
    unlisted = [instance for instance in own if instance not in listed]
    print(f"{NAME}: {len(own)} flops of {level}'s own, {len(unlisted)} on no chain"
          + (f" (first: {unlisted[0]}, a {own[unlisted[0]]})" if unlisted else ""))
    stranded = [instance for instance in unlisted if own[instance].startswith("SDF")]
    if stranded:
        fail(level, f"{len(stranded)} scan flops are on no chain, first {stranded[0]}")

    # Make the patterns: 0011 over the chain's length with every seventh bit flipped, then a marker
    # The flips break the period of four, so a flop out of its listed place shows in the snapshots.
    patterns = {}
    for chain, flops in chains.items():
        fill = ("0011" * math.ceil(len(flops) / 4))[:len(flops)]
        fill = "".join(str(int(bit) ^ (index % 7 == 6)) for index, bit in enumerate(fill))
        patterns[chain] = fill + MARKER
    cycles = max(len(flops) + len(patterns[chain]) for chain, flops in chains.items()) + 2

    # Build and run the simulation
    out = arguments.out / level
    out.mkdir(parents=True, exist_ok=True)
    project_modules = set()
    for path in PROJECT_MODELS:
        project_modules |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    models = write_models(out, project_modules)
    bench = out / "scan_shift_tb.v"
    write_bench(bench, level, ports, paths, patterns, cycles)
    print(f"{NAME}: compiling with Icarus, {cycles} shift cycles", flush=True)
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2005", "-o", str(out / "sim"), "-s", "scan_shift_tb"] + \
        [str(path) for path in models + PROJECT_MODELS + netlists + [bench]]
    with open(compile_log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(compile_log.read_text()[-2000:])
            fail(level, f"compilation failed, see {compile_log}")
    print(f"{NAME}: simulating", flush=True)
    with open(out / "sim.log", "w") as handle:
        if subprocess.run(["vvp", "-n", "sim"], cwd=out, stdout=handle, stderr=subprocess.STDOUT).returncode:
            fail(level, f"simulation failed, see {out / 'sim.log'}")
    samples = (out / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        fail(level, f"the simulation wrote {len(samples)} samples, expected {cycles}")

    # Check each chain: the pattern must leave after exactly its length
    failed = []
    for chain, flops in chains.items():
        length = len(flops)
        pattern = patterns[chain]
        seen = "".join(sample[len(sample) - 1 - chain] for sample in samples)
        expected = "".join(str(int(bit) ^ inversions[chain]) for bit in pattern)
        found = [delay for delay in range(cycles - len(pattern) + 1) if seen[delay:delay + len(pattern)] == expected]
        flipped = "".join("1" if bit == "0" else "0" for bit in expected)
        polarity = "inverted" if inversions[chain] else "upright"
        if found == [length]:
            print(f"{NAME}: chain {chain} {length} flops, {polarity}, pattern out after {length} cycles")
            continue
        if found:
            text = f"pattern out after {found[0]} cycles"
        elif flipped in seen:
            text = f"pattern out complemented after {seen.index(flipped)} cycles"
        else:
            text = f"pattern never came out (seen {seen[length:length + 24]}..., expected {expected[:24]}...)"
        print(f"{NAME}: chain {chain} {length} flops, {polarity}, {text}: FAIL")
        failed.append(str(chain))

    # Check each flop's place: after the cycle-th shift, position p holds bit cycle - 1 - p, inverted p + 1 times
    snapshots = (out / "snapshots.txt").read_text().split("\n")
    checked = set()
    misplaced = set()
    for line in filter(None, snapshots):
        chain, cycle, state = line.split()
        chain = int(chain)
        cycle = int(cycle)
        checked.add(chain)
        if chain in misplaced:
            continue
        length = len(chains[chain])
        for index, bit in enumerate(state):
            position = length - 1 - index
            expected = int(patterns[chain][cycle - 1 - position]) ^ ((position + 1) & 1)
            if bit != str(expected):
                print(f"{NAME}: chain {chain} position {position} ({chains[chain][position]}) holds {bit} after "
                      f"{cycle} shifts, expected {expected}: FAIL")
                misplaced.add(chain)
                if str(chain) not in failed:
                    failed.append(str(chain))
                break
    if checked != set(chains):
        fail(level, f"the simulation wrote no snapshot of chains {sorted(set(chains) - checked)}")
    if not misplaced:
        print(f"{NAME}: every flop seen in its listed place over {SNAPSHOTS} shifts")

    # Give the verdict
    total = sum(len(flops) for flops in chains.values())
    longest = max(len(flops) for flops in chains.values())
    text = f"{level} {len(chains)} chains, {total} flops, longest {longest}"
    print(f"RESULT\t{NAME}\t{level}\t{len(chains)} chains, {total} flops, longest {longest}, {len(failed)} failing\t"
          f"every chain shifts out after exactly its length\t{'FAIL' if failed else 'PASS'}")
    if failed:
        print(f"CHECK FAIL {NAME} {text}; chains failing: {', '.join(failed)}")
        sys.exit(1)
    print(f"CHECK PASS {NAME} {text}, every pattern out after exactly its chain length, every flop in its place")


if __name__ == "__main__":
    main()
