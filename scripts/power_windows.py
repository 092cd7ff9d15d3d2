#!/usr/bin/env python3
"""Prints the power windows of the workload run in ns, from a probe bound into the design."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
IDLE_SETTLE_CYCLES = 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(PROJECT / "build" / "power_windows"))
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((PROJECT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    # the kit's fakeram ORs a write into the old word, where the macro overwrites it
    models = [str(PROJECT / "tb" / "checks" / "clock_gate_cell.sv")]
    for macro in design["macros"]:
        own = PROJECT / "views" / f"{macro}.sv"
        if own.exists():
            models.append(str(own))
            continue
        text = (PLATFORM / "verilog" / f"{macro}.v").read_text()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text, count = re.subn(r"\(wd_in\) \| \(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            sys.exit(f"the write of {macro}'s model was not found")
        (work / f"{macro}.v").write_text(text)
        models.append(str(work / f"{macro}.v"))
    sources = models + design["files"] + design["bench"]["files"] + ["tb/checks/power_window_probe.sv"]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MODDUP", "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench", "-j", "4",
             "-Itb", "-Irtl"] + sources
    result = subprocess.run(build, cwd=PROJECT, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        sys.exit(f"verilator failed, see {work / 'build.log'}")
    run = subprocess.run([str(work / "obj" / "bench"), "+test=workload", f"+period_ns={period_ns}"], cwd=PROJECT,
                         capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    if run.returncode or "BENCH PASS" not in lines:
        sys.exit(f"the workload run did not pass, see {work / 'run.log'}")
    events = {}
    for line in lines:
        match = re.fullmatch(r"WINDOW (\w+) ([0-9.]+)", line)
        if match:
            events.setdefault(match.group(1), []).append(float(match.group(2)))
    for name in ("first_beat", "done_record", "stalls_read", "end"):
        if name not in events:
            sys.exit(f"no {name} event in the workload run")
    last_done = events["done_record"][-1]
    stalls_read = [time for time in events["stalls_read"] if time > last_done]
    if not stalls_read:
        sys.exit("no STALLS read after the last done record")
    idle_from = stalls_read[0] + IDLE_SETTLE_CYCLES * period_ns
    print(f"first beat {events['first_beat'][0]:.3f} ns, last done record {last_done:.3f} ns, "
          f"{len(events['done_record'])} done records")
    print(f"STALLS read {stalls_read[0]:.3f} ns, run end {events['end'][-1]:.3f} ns")
    print(f"search window: from_ns = {events['first_beat'][0]:.3f}, to_ns = {last_done:.3f}")
    print(f"idle window: from_ns = {idle_from:.3f}, to_ns = {events['end'][-1]:.3f}")


if __name__ == "__main__":
    main()
