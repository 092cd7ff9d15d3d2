#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import black_box, read_lef_pins

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"


class CheckError(Exception):
    pass


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT)
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        raise CheckError(f"{command[0]} failed, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(PROJECT / "design.json"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of one RTL file")
    parser.add_argument("--work", default=str(PROJECT / "build" / "checks" / "four_state"))
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(arguments.design).read_text())
    sources = [str(PROJECT / name) for name in design["files"]]
    for replacement in arguments.replace:
        original, substitute = (str((PROJECT / part).resolve()) for part in replacement.split("=", 1))
        if original not in sources:
            raise CheckError(f"{original} is not an RTL file of the design")
        sources[sources.index(original)] = substitute

    # memory models: the kit's, whose specify blocks Icarus cannot read, and the project's own
    models = []
    stubs = []
    for macro in design["macros"]:
        own = PROJECT / "views" / f"{macro}.sv"
        kit = PLATFORM / "verilog" / f"{macro}.v"
        if own.exists():
            models.append(own)
        elif kit.exists():
            copy = work / kit.name
            copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", kit.read_text(), flags=re.S))
            models.append(copy)
        else:
            raise CheckError(f"no simulation model for {macro}")
        stubs.append(black_box(macro, read_lef_pins(PLATFORM / "lef" / f"{macro}.lef")))
    (work / "macros.v").write_text("\n\n".join(stubs) + "\n")
    cell_model = PROJECT / "tb" / "checks" / "clock_gate_cell.sv"

    # Icarus cannot parse parts of the RTL (unpacked array parameters, named assignment patterns),
    # so the RTL is elaborated with read_slang and written back as plain Verilog first.
    elaborated = work / "epdcch_bd_elaborated.v"
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {cell_model}",
        f"read_verilog -lib {work / 'macros.v'}",
        f"read_slang --top {design['top']} {' '.join(sources)}",
        f"hierarchy -top {design['top']}",
        "proc",
        # write_verilog has no form for bit-wise multiplexers
        "simplemap t:$bwmux",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "elaborate.log")

    binary = work / "four_state.vvp"
    bench = PROJECT / "tb" / "checks" / "four_state_tb.sv"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb", str(bench), str(cell_model)]
        + [str(model) for model in models] + [str(elaborated)], work / "compile.log")
    output = run(["vvp", "-n", str(binary)], work / "simulation.log")

    for line in output.splitlines():
        if line.startswith("FOUR STATE X"):
            print(line)
    if "FOUR STATE PASS" in output:
        print("PASS four_state: no control output is unknown from the second clock edge after the resets fall")
        return 0
    verdict = [line for line in output.splitlines() if line.startswith("FOUR STATE FAIL")]
    print(f"FAIL four_state: {verdict[0][len('FOUR STATE FAIL: '):] if verdict else 'the simulation gave no verdict'}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL four_state: {error}")
        sys.exit(1)
