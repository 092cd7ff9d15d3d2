#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]

# a chain must match over at least this many cycles after its first bit comes out
COMPARE_CYCLES = 64
EXTRA_CYCLES = 200


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# liberty boolean functions, with the liberty precedence: invert, xor, and, or
def liberty_to_verilog(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise CheckError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if position != len(tokens):
        raise CheckError(f"trailing text in function '{text}'")
    return result


def read_liberty(paths, wanted):
    cells = {}
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        groups = []
        cell = None
        group_data = None
        for line in read_text(path).splitlines():
            group = group_pattern.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                groups.append(kind)
                if kind == "cell" and name in wanted:
                    cell = cells[name] = {"pins": {}, "ff": None, "latch": None, "gating": None}
                elif cell and kind == "pin" and len(groups) == 3:
                    group_data = cell["pins"].setdefault(name, {})
                elif cell and kind in ("ff", "latch"):
                    group_data = cell[kind] = {"state": [part.strip() for part in name.split(",")]}
                closes = line.count("}")
            else:
                closes = line.count("}") - line.count("{")
                attribute = attribute_pattern.match(line) if cell else None
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell" and groups[-1] == "cell":
                        cell["gating"] = value
                    elif groups[-1] in ("pin", "ff", "latch") and group_data is not None:
                        group_data.setdefault(key, value)
            for _ in range(max(closes, 0)):
                if groups and groups.pop() == "cell":
                    cell = None
                    group_data = None
    return cells


def read_lef_pins(path):
    pins = []
    direction = None
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and name:
            direction = words[1].lower()
        elif len(words) >= 2 and words[0] == "USE" and name:
            if words[1] not in ("POWER", "GROUND"):
                pins.append((name, direction))
            name = None
    buses = {}
    for pin, direction in pins:
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    return buses


def cell_model(name, cell):
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol":
            raise CheckError(f"{name}: clock gate type {cell['gating']} has no model")
        role = {key: pin for pin, data in cell["pins"].items() for key in data if key.startswith("clock_gate_")}
        clock, enable = role["clock_gate_clock_pin"], role["clock_gate_enable_pin"]
        test = role.get("clock_gate_test_pin")
        opening = f"{enable} | {test}" if test else enable
        lines += [
            "  reg open;",
            f"  always_latch if (!{clock}) open = {opening};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & open;",
        ]

    elif cell["ff"]:
        ff = cell["ff"]
        state = ff["state"]
        lines.append(f"  reg {state[0]};")
        if len(state) > 1:
            lines.append(f"  wire {state[1]} = ~{state[0]};")
        clocked = ff["clocked_on"].strip()
        edge = "posedge"
        if re.fullmatch(r"!\s*\w+", clocked):
            edge, clocked = "negedge", clocked.lstrip("!").strip()
        elif not re.fullmatch(r"\w+", clocked):
            lines.append(f"  wire clocked = {liberty_to_verilog(clocked)};")
            clocked = "clocked"
        events = [f"{edge} {clocked}"]
        actions = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                lines.append(f"  wire {key} = {liberty_to_verilog(ff[key])};")
                events.append(f"posedge {key}")
                actions.append(f"if ({key}) {state[0]} <= {value}; else ")
        # Flops update with non-blocking assignments, so zero-delay clock buffers and gates cannot race the data.
        lines.append(f"  always @({' or '.join(events)}) {''.join(actions)}{state[0]} <= {liberty_to_verilog(ff['next_state'])};")

    elif cell["latch"]:
        latch = cell["latch"]
        state = latch["state"]
        lines.append(f"  reg {state[0]};")
        if len(state) > 1:
            lines.append(f"  wire {state[1]} = ~{state[0]};")
        lines.append(f"  always_latch if ({liberty_to_verilog(latch['enable'])}) {state[0]} = {liberty_to_verilog(latch['data_in'])};")

    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function:
            lines.append(f"  assign {pin} = {liberty_to_verilog(function)};")
        elif not cell["gating"]:
            raise CheckError(f"{name}: output {pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


def black_box(name, buses):
    ports = []
    for base, entry in buses.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        ports.append(f"{entry['direction']} {width}{base}")
    return f"module {name} ({', '.join(ports)});\nendmodule"


def write_models(netlist_text, path):
    instance_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
    masters = set(match.group(1) for match in instance_pattern.finditer(netlist_text))
    masters -= set(re.findall(r"^\s*module\s+(\w+)", netlist_text, re.MULTILINE)) | {"module"}

    libraries = sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    libraries = [path for path in libraries if "FAKE" not in path.name]
    cells = read_liberty(libraries, masters)

    models = ["`timescale 1ns/1ps"]
    for name in sorted(masters):
        lef = PLATFORM / "lef" / f"{name}.lef"
        if name in cells and cells[name]["pins"]:
            models.append(cell_model(name, cells[name]))
        elif lef.exists():
            models.append(black_box(name, read_lef_pins(lef)))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            models.append(f"module {name} ();\nendmodule")
        else:
            raise CheckError(f"no Liberty cell or macro LEF for {name}")
    path.write_text("\n\n".join(models) + "\n")
    return masters


def read_chain_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) scan_in\[\d+\] scan_out\[\d+\] (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(len(CHAIN_CLOCKS))):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    return lengths


def simulate(netlist, models, cycles, work):
    binary = work / "scan_shift.vvp"
    bench = PROJECT / "tb" / "checks" / "scan_shift_tb.sv"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(models), str(bench), str(netlist)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "scan_shift_compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        raise CheckError(f"iverilog failed, see {work / 'scan_shift_compile.log'}")

    plusargs = [f"+{clock}_cycles={count}" for clock, count in cycles.items()]
    result = subprocess.run(["vvp", "-n", str(binary)] + plusargs, capture_output=True, text=True)
    (work / "scan_shift_sim.log").write_text(result.stdout + result.stderr)
    if result.returncode or "SHIFT DONE" not in result.stdout:
        raise CheckError(f"simulation did not finish, see {work / 'scan_shift_sim.log'}")

    traces = {chain: ([], []) for chain in range(len(CHAIN_CLOCKS))}
    gated = None
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "gated":
            gated = words[1]
        if len(words) != 4 or words[0] not in cycles:
            continue
        chains = [chain for chain, clock in enumerate(CHAIN_CLOCKS) if clock == words[0]]
        for position, chain in enumerate(reversed(chains)):
            traces[chain][0].append(words[2][position])
            traces[chain][1].append(words[3][position])
    return traces, gated


# true when every output from cycle length on equals the input length cycles earlier, inverted if asked
def matches(shifted_in, shifted_out, length, inverted):
    if len(shifted_out) - length < COMPARE_CYCLES:
        return False
    for cycle in range(length, len(shifted_out)):
        bit = shifted_in[cycle - length]
        expected = bit if not inverted else {"0": "1", "1": "0"}.get(bit, bit)
        if shifted_out[cycle] != expected:
            return False
    return True


def judge_chain(chain, length, trace):
    shifted_in, shifted_out = trace
    if matches(shifted_in, shifted_out, length, length % 2 == 1):
        return None
    unknown = sum(1 for bit in shifted_out[length:] if bit not in "01")
    for measured in range(1, len(shifted_out) - COMPARE_CYCLES + 1):
        for inverted in (False, True):
            if matches(shifted_in, shifted_out, measured, inverted):
                sense = "inverting" if inverted else "not inverting"
                return f"chain {chain}: shifts through {measured} stages, {sense}, expected {length}"
    tail = "".join(shifted_out[-16:])
    return f"chain {chain}: no length up to {len(shifted_out) - COMPARE_CYCLES} matches, {unknown} unknown bits, last out {tail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report written at stitching")
    parser.add_argument("--work", default=str(PROJECT / "build" / "checks" / "scan_shift"))
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)
    text = netlist.read_text()

    lengths = read_chain_report(arguments.chains)
    # spare flops (spare_<group>_SDFHx1) are tied off and belong to no chain
    names = re.findall(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+\\?(\S+)", text, re.MULTILINE)
    scan_flops = len([name for name in names if not name.startswith("spare_")])
    if sum(lengths.values()) != scan_flops:
        raise CheckError(f"the chains hold {sum(lengths.values())} flops, the netlist has {scan_flops} scan flops")

    models = work / "cells.v"
    write_models(text, models)

    cycles = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        cycles[clock] = max(cycles.get(clock, 0), lengths[chain] + EXTRA_CYCLES)
    traces, gated = simulate(netlist, models, cycles, work)

    problems = []
    if gated != "0" * len(CHAIN_CLOCKS):
        problems.append(f"scan_out is {gated} with scan_en low")
    for chain, clock in enumerate(CHAIN_CLOCKS):
        problem = judge_chain(chain, lengths[chain], traces[chain])
        state = "broken" if problem else "ok"
        print(f"chain {chain} on {clock}: {lengths[chain]} flops expected, {state}")
        if problem:
            problems.append(problem)

    if problems:
        print(f"FAIL scan_shift: {'; '.join(problems)}")
        return 1
    print(f"PASS scan_shift: {len(CHAIN_CLOCKS)} chains, {scan_flops} scan flops, every chain shifts its expected length and is held low by scan_en")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError) as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
