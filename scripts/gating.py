#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import write_models

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
BENCH = PROJECT / "tb" / "checks" / "gating_tb.sv"
CELL_MODEL = PROJECT / "tb" / "checks" / "clock_gate_cell.sv"

PATH_PATTERN = re.compile(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
LITERAL_PATTERN = re.compile(r"(?:(\d+)?'([bhd])|0(x))?([0-9a-fA-F_]+)$")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise CheckError(f"{Path(command[0]).name} failed, see {log}{': ' + errors[0] if errors else ''}")
    return result.stdout


def parse_rest(text, where):
    match = LITERAL_PATTERN.match(text)
    if not match:
        raise CheckError(f"{where}: cannot read rest value '{text}'")
    width, base, hexadecimal, digits = match.groups()
    value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, None: 16 if hexadecimal else 10}[base])
    if width and value >> int(width):
        raise CheckError(f"{where}: rest value '{text}' does not fit its width")
    if value >> 64:
        raise CheckError(f"{where}: rest value '{text}' is wider than 64 bits")
    return value


def read_groups(path):
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if len(words) < 8 or words[0] != "group" or words[2] != "gate" or words[4] != "enable" or words[6] != "outputs":
            raise CheckError(f"{where}: expected 'group NAME gate PATH enable PATH outputs PATH=VALUE ...'")
        name, gate, enable = words[1], words[3], words[5]
        if not re.fullmatch(r"\w+", name) or any(group["name"] == name for group in groups):
            raise CheckError(f"{where}: group name '{name}' is not a plain word or is used twice")
        outputs = []
        for item in words[7:]:
            output, _, rest = item.partition("=")
            if not rest:
                raise CheckError(f"{where}: output '{item}' has no rest value")
            outputs.append((output, parse_rest(rest, where)))
        for signal in [gate, enable] + [output for output, _ in outputs]:
            if not PATH_PATTERN.match(signal):
                raise CheckError(f"{where}: '{signal}' is not a dot-separated RTL path")
        groups.append({"name": name, "gate": gate, "enable": enable, "outputs": outputs})
    if not groups:
        raise CheckError(f"{path} lists no group")
    return groups


def escaped(name):
    return f"dut.\\{name} "


# flat netlist names: hierarchy joined by '/', a register named after its RTL signal with a '$_...' or '_reg' suffix
def read_netlist(text):
    instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    gates = {}
    registers = {}
    unconnected = []
    for match in instance_pattern.finditer(text):
        cell, instance, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell.startswith("ICG"):
            gates.setdefault(instance.replace("/", "."), []).append(instance)
        elif cell.startswith(("DFF", "SDF")):
            name, count = re.subn(r"\$_\w+$", "", instance)
            if not count:
                name = re.sub(r"_reg(\[\d+\])?$", r"\1", name)
            pin = "QN" if re.search(r"\.QN\s*\(", pins) else "Q" if re.search(r"\.Q\s*\(", pins) else None
            if pin is None:
                # a register whose output drives nothing (a spare cell of the flow) can stand for no RTL output;
                # one that a group names is then missing below and fails there
                unconnected.append(instance)
                continue
            registers.setdefault(name.replace("/", "."), []).append((instance, pin))
    if unconnected:
        print(f"note: {len(unconnected)} registers drive nothing and are not read, first {unconnected[0]}")
    return gates, registers


def netlist_gate(gates, path):
    found = gates.get(f"{path}.u_icg")
    if not found:
        found = [instance for key, instances in gates.items() if key.startswith(path + ".") for instance in instances]
    if len(found) != 1:
        raise CheckError(f"gate {path} matches {len(found)} ICG cells of the netlist")
    return found[0]


def netlist_register(registers, path):
    bits = []
    if path in registers:
        bits = [registers[path]]
    else:
        pattern = re.compile(re.escape(path) + r"\[(\d+)\]$")
        indexed = sorted(((int(match.group(1)), found) for key, found in registers.items()
                          for match in [pattern.match(key)] if match), reverse=True)
        if indexed and [index for index, _ in indexed] != list(range(len(indexed) - 1, -1, -1)):
            raise CheckError(f"output {path}: the netlist holds bits {[index for index, _ in indexed]}, not 0 upwards")
        bits = [found for _, found in indexed]
    if not bits:
        raise CheckError(f"output {path}: no register of the netlist has this name")
    terms = []
    for found in bits:
        if len(found) != 1:
            raise CheckError(f"output {path}: {len(found)} registers of the netlist have this name")
        instance, pin = found[0]
        terms.append(f"~{escaped(instance)}.QN" if pin == "QN" else f"{escaped(instance)}.Q")
    # the braces keep each inversion one bit wide in the wider context of the check
    return "{" + ", ".join(terms) + "}", len(terms)


def write_probes(groups, path, netlist_text=None):
    if netlist_text is not None:
        gates, registers = read_netlist(netlist_text)
        if not gates or not registers:
            raise CheckError("the netlist has no ICG or no register cells")

    lines = [f"localparam int GROUP_COUNT = {len(groups)};", "", "function automatic string group_name(int group);",
             "  case (group)"]
    lines += [f"    {index}: return \"{group['name']}\";" for index, group in enumerate(groups)]
    lines += ["    default: return \"?\";", "  endcase", "endfunction", "", "task automatic sample_groups();"]

    for index, group in enumerate(groups):
        if netlist_text is None:
            enable, test_enable = f"dut.{group['gate']}.enable", f"dut.{group['gate']}.scan_en"
        else:
            cell = netlist_gate(gates, group["gate"])
            enable, test_enable = f"{escaped(cell)}.ENA", f"{escaped(cell)}.SE"
        lines.append(f"  if (gate_closed({index}, {enable}, {test_enable})) begin")
        if netlist_text is None:
            lines.append(f"    check_enable({index}, \"{group['enable']}\", dut.{group['enable']});")
        for output, rest in group["outputs"]:
            if netlist_text is None:
                value = f"dut.{output}"
            else:
                value, width = netlist_register(registers, output)
                if rest >> width:
                    raise CheckError(f"output {output}: rest value {rest} does not fit its {width} bits")
            lines.append(f"    check_rest({index}, \"{output}\", {value}, 64'h{rest:x});")
        lines.append("  end")
    lines += ["endtask", ""]

    # the netlist's widths are known here, the RTL's only to the simulator
    lines.append("task automatic check_widths();")
    if netlist_text is None:
        for group in groups:
            for output, rest in group["outputs"]:
                bits = f"$bits(dut.{output})"
                lines += [f"  if ({bits} > 64 || ({bits} < 64 && 64'h{rest:x} >> {bits} != 0))",
                          f"    fail($sformatf(\"{output} has %0d bits, rest value {rest:#x}\", {bits}));"]
    lines += ["endtask", ""]
    path.write_text("\n".join(lines))


# memory models: the project's own, or the kit's with its specify block cut and its write turned into an overwrite
def write_memory_models(design, work):
    models = []
    for macro in design["macros"]:
        own = PROJECT / "views" / f"{macro}.sv"
        kit = PLATFORM / "verilog" / f"{macro}.v"
        if own.exists():
            models.append(own)
            continue
        if not kit.exists():
            raise CheckError(f"no simulation model for {macro}")
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", kit.read_text(), flags=re.S)
        text, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
        if count != 1:
            raise CheckError(f"{kit}: the write of the model is not the one expected")
        copy = work / kit.name
        copy.write_text(text)
        models.append(copy)
    return models


def rtl_sources(arguments, design, groups, work):
    sources = [str(PROJECT / name) for name in design["files"]]
    for replacement in arguments.replace:
        original, substitute = (str((PROJECT / part).resolve()) for part in replacement.split("=", 1))
        if original not in sources:
            raise CheckError(f"{original} is not an RTL file of the design")
        sources[sources.index(original)] = substitute
    write_probes(groups, work / "gating_groups.svh")
    return [str(CELL_MODEL)] + sources


def netlist_sources(arguments, design, groups, work):
    netlist = Path(arguments.netlist)
    text = netlist.read_text()
    write_probes(groups, work / "gating_groups.svh", text)

    # write_models gives the macros empty modules, which the memory models replace
    cells = work / "cells.v"
    write_models(text, cells)
    blocks = cells.read_text().split("\n\n")
    kept = [block for block in blocks if not any(block.startswith(f"module {macro} ") for macro in design["macros"])]
    if len(blocks) - len(kept) != len(design["macros"]):
        raise CheckError(f"the netlist does not instantiate every macro of {', '.join(design['macros'])}")
    cells.write_text("\n\n".join(kept))
    return [str(cells), str(netlist.resolve())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="simulate this final netlist instead of the RTL")
    parser.add_argument("--groups", default=str(PROJECT / "tests" / "cases" / "gating" / "groups.txt"))
    parser.add_argument("--case", default="backtoback")
    parser.add_argument("--idle", type=int, default=6000, help="clk cycles of idle before the first two streams")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of one RTL file")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state on the RTL")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default=str(PROJECT / "build" / "checks" / "gating"))
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((PROJECT / "design.json").read_text())
    groups = read_groups(arguments.groups)
    where = "netlist" if arguments.netlist else "RTL"
    if arguments.netlist and arguments.replace:
        raise CheckError("--replace applies to the RTL only")

    # Both are simulated by Verilator from a random start. Icarus is kept out because it runs the netlist at about
    # 130 cycles a second and turns registers that are first loaded at a stream's start into unknowns at gate level.
    started = time.monotonic()
    if arguments.netlist:
        sources = netlist_sources(arguments, design, groups, work)
    else:
        sources = rtl_sources(arguments, design, groups, work)
    sources += [str(model) for model in write_memory_models(design, work)]
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "gating_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
         f"-I{work}", "--Mdir", str(work / "obj"), "-o", "gating_tb", str(BENCH)] + sources,
        work / "compile.log", arguments.timeout)
    built = time.monotonic()

    command = [str(work / "obj" / "gating_tb"), "+verilator+quiet", "+verilator+rand+reset+2",
               f"+verilator+seed+{arguments.seed}", f"+case={arguments.case}", f"+idle={arguments.idle}",
               f"+period_ns={design['clocks'][0]['period_ns']}"]
    output = run(command, work / "simulation.log", arguments.timeout)
    finished = time.monotonic()

    for line in output.splitlines():
        if line.startswith(("ERROR", "group ", "stream ", "last record", "case ")):
            print(line)
    print(f"{where}: built in {built - started:.0f} s, simulated in {finished - built:.0f} s")
    # Verilator's own closing lines start with '- '
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if lines and lines[-1] == "BENCH PASS":
        print(f"PASS gating: {len(groups)} groups at rest while closed, streams after {arguments.idle} idle cycles "
              f"and the held last record exact on the {where}")
        return 0
    verdict = [line for line in lines if line.startswith("BENCH FAIL")]
    print(f"FAIL gating: {verdict[0][len('BENCH FAIL: '):] if verdict else 'the simulation gave no verdict'}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL gating: {error}")
        sys.exit(1)
