#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from scan_shift import black_box, read_lef_pins

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

# clock power at 983.04 MHz, LVT, TT: a flop or ICG clock pin, and the clock pin of an ungated macro
PIN_UW = 1.0
MACRO_MW = 2.64

# gates of release 2.0 that are not groups of the gating bench
LOCAL_GATES = ["u_tone_in.u_hold_gate", "u_gather.u_issue_gate"]

PROBE = """module gate_activity #(parameter int GATES = 1) (
  input logic             clk,
  input logic             pclk,
  input logic             taken,
  input logic             done,
  input logic             stalls_read,
  input logic [GATES-1:0] enables
);
  longint cycle = 0;
  longint first_beat = -1;
  longint last_done = -1;
  longint stalls_cycle = -1;
  longint idle_start = -1;
  longint total [GATES];
  longint at_first [GATES];
  longint at_done [GATES];
  longint at_idle [GATES];

  initial for (int g = 0; g < GATES; g++) begin
    total[g] = 0;
    at_first[g] = 0;
    at_done[g] = 0;
    at_idle[g] = 0;
  end

  always @(posedge clk) begin
    cycle++;
    for (int g = 0; g < GATES; g++) if (enables[g]) total[g]++;
    if (first_beat < 0 && taken) begin
      first_beat = cycle;
      for (int g = 0; g < GATES; g++) at_first[g] = total[g];
    end
    if (done) begin
      last_done = cycle;
      stalls_cycle = -1;
      idle_start = -1;
      for (int g = 0; g < GATES; g++) at_done[g] = total[g];
    end
    if (stalls_cycle >= 0 && idle_start < 0 && cycle == stalls_cycle + 200) begin
      idle_start = cycle;
      for (int g = 0; g < GATES; g++) at_idle[g] = total[g];
    end
  end

  always @(posedge pclk) begin
    if (last_done >= 0 && stalls_cycle < 0 && stalls_read) stalls_cycle = cycle;
  end

  final begin
    $display("GATE ACTIVITY windows %0d %0d %0d %0d", cycle, first_beat, last_done, idle_start);
    for (int g = 0; g < GATES; g++)
      $display("GATE ACTIVITY %0d %0d %0d %0d", g, total[g], at_done[g] - at_first[g], total[g] - at_idle[g]);
  end
endmodule
"""


class MeasureError(Exception):
    pass


def run(command, log, cwd=PROJECT):
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd)
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        raise MeasureError(f"{command[0]} failed, see {log}")
    return result.stdout


def read_groups(path):
    groups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 7 or fields[0] != "group" or fields[2] != "gate" or fields[4] != "enable" or fields[6] != "outputs":
            raise MeasureError(f"{path}:{number}: not a group line")
        groups.append((fields[1], fields[3]))
    return groups


def macro_models(design, work):
    models = []
    for macro in design["macros"]:
        own = PROJECT / "views" / f"{macro}.sv"
        kit = PLATFORM / "verilog" / f"{macro}.v"
        if own.exists():
            models.append(own)
            continue
        if not kit.exists():
            raise MeasureError(f"no simulation model for {macro}")
        # the kit's model ORs a write into the old word and has a specify block, so a corrected copy is simulated
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", kit.read_text(), flags=re.S)
        text, writes = re.subn(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "<= wd_in;", text)
        if writes != 1:
            raise MeasureError(f"{kit}: write statement not found")
        copy = work / kit.name
        copy.write_text(text)
        models.append(copy)
    return models


# flops and ICG clock pins below each clock gate of the clk domain, counted where the innermost gate drives them
def count_clock_pins(design, work):
    cell_model = PROJECT / "tb" / "checks" / "clock_gate_cell.sv"
    stubs = work / "macros.v"
    stubs.write_text("\n\n".join(black_box(macro, read_lef_pins(PLATFORM / "lef" / f"{macro}.lef"))
                                 for macro in design["macros"]) + "\n")
    script = work / "count.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {cell_model}",
        f"read_verilog -lib {stubs}",
        f"read_slang --top {design['top']} {' '.join(str(PROJECT / name) for name in design['files'])}",
        f"hierarchy -top {design['top']}",
        f"synth -run begin:fine -top {design['top']}",
        "memory_map",
        "opt -full",
        "opt_clean -purge",
        f"write_json {work / 'count.json'}",
    ]) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "count.log")
    module = json.loads((work / "count.json").read_text())["modules"][design["top"]]
    clock = module["ports"]["clk"]["bits"][0]
    gate_of = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("ICG"):
            gate_of[cell["connections"]["GCLK"][0]] = (name.rsplit(".u_icg", 1)[0], cell["connections"]["CLK"][0])

    flops = Counter()
    pins = Counter()
    for name, cell in module["cells"].items():
        if "CLK" not in cell["connections"] or not ("dff" in cell["type"] or cell["type"].startswith("ICG")):
            continue
        net = cell["connections"]["CLK"][0]
        inner = gate_of[net][0] if net in gate_of else "(root)"
        while net in gate_of:
            net = gate_of[net][1]
        if net != clock:
            continue
        if cell["type"].startswith("ICG"):
            pins[inner] += 1
        else:
            flops[inner] += len(cell["connections"]["Q"])
    return flops, pins, gate_of


def measure(design, gates, work, jobs):
    probe = work / "probe.sv"
    enables = ", ".join(f"{gate}.enable" for gate in reversed(gates))
    probe.write_text(PROBE + f"""
bind {design['top']} gate_activity #({len(gates)}) u_gate_activity (
  .clk(clk),
  .pclk(pclk),
  .taken(tone_valid && tone_ready),
  .done(res_valid && res_ready && res_tag[15:14] == 2'b01),
  .stalls_read(apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr == 12'h00C),
  .enables({{{enables}}})
);
""")
    bench = design["bench"]
    sources = [str(PROJECT / name) for name in design["files"]]
    models = [str(model) for model in macro_models(design, work)]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--Mdir", str(work / "obj"), "--top-module", bench["top"],
               "-o", "bench", "-j", str(jobs)]
    command += [f"-I{PROJECT / folder}" for folder in bench["inc"]]
    command += [str(PROJECT / "tb" / "checks" / "clock_gate_cell.sv")] + models + sources
    command += [str(PROJECT / name) for name in bench["files"]] + [str(probe)]
    run(command, work / "build.log")

    period = design["clocks"][0]["period_ns"]
    output = run([str(work / "obj" / "bench"), "+test=workload", f"+period_ns={period}"], work / "workload.log")
    if "BENCH PASS" not in output:
        raise MeasureError(f"the workload run did not pass, see {work / 'workload.log'}")
    windows = None
    counts = {}
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("GATE ACTIVITY windows"):
            windows = [int(value) for value in fields[3:]]
        elif line.startswith("GATE ACTIVITY"):
            counts[gates[int(fields[2])]] = [int(value) for value in fields[3:]]
    if windows is None or len(counts) != len(gates) or min(windows) < 0:
        raise MeasureError(f"the probe gave no complete report, see {work / 'workload.log'}")
    cycles, first_beat, last_done, idle_start = windows
    lengths = [cycles, last_done - first_beat, cycles - idle_start]
    duty = {gate: [count / length for count, length in zip(counts[gate], lengths)] for gate in gates}
    return duty, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(PROJECT / "design.json"))
    parser.add_argument("--groups", default=str(PROJECT / "tests" / "cases" / "gating" / "groups.txt"))
    parser.add_argument("--work", default=str(PROJECT / "build" / "gate_activity"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(arguments.design).read_text())
    groups = read_groups(Path(arguments.groups))

    flops, pins, gate_of = count_clock_pins(design, work)
    known = {gate for gate, _ in gate_of.values()}
    macro_gates = sorted(gate for gate in known if gate.endswith(".u_sram.u_macro_gate"))
    read_gates = sorted(gate for gate in known if gate.endswith(".u_sram.u_read_gate"))
    group_gates = [gate for _, gate in groups]
    for gate in group_gates + LOCAL_GATES:
        if gate not in known:
            raise MeasureError(f"no clock gate {gate} in the RTL")

    gates = group_gates + LOCAL_GATES + macro_gates + read_gates
    duty, lengths = measure(design, gates, work, arguments.jobs)

    print(f"workload run: {lengths[0]} cycles, search window {lengths[1]} cycles, idle window {lengths[2]} cycles")
    print(f"always clocked: {flops['(root)']} flops and {pins['(root)']} ICG clock pins on the free clock")
    print(f"clock power: {PIN_UW} uW a clock pin, {MACRO_MW} mW a macro; saved against the same gate always open")
    grand = [0.0, 0.0]
    for title, members in (("macro clock gates", macro_gates), ("read register gates", read_gates),
                           ("group gates", group_gates), ("local gates", LOCAL_GATES)):
        print()
        print(f"{title:44s} {'flops':>6s} {'ICGs':>5s} {'whole':>7s} {'search':>7s} {'idle':>7s} "
              f"{'saved search':>13s} {'saved idle':>11s}")
        totals = [0.0, 0.0]
        for gate in members:
            whole, search, idle = duty[gate]
            if gate in macro_gates:
                sizes = f"{'macro':>6s} {'':5s}"
                saved = [MACRO_MW * (1 - search), MACRO_MW * (1 - idle)]
            else:
                sizes = f"{flops[gate]:6d} {pins[gate]:5d}"
                count = flops[gate] + pins[gate]
                saved = [count * PIN_UW * (1 - search) / 1000, count * PIN_UW * (1 - idle) / 1000]
            totals = [total + part for total, part in zip(totals, saved)]
            print(f"{gate:44s} {sizes} {100 * whole:6.1f}% {100 * search:6.1f}% {100 * idle:6.1f}% "
                  f"{saved[0]:10.3f} mW {saved[1]:8.3f} mW")
        print(f"{'subtotal':44s} {'':34s} {totals[0]:10.3f} mW {totals[1]:8.3f} mW")
        grand = [total + part for total, part in zip(grand, totals)]
    print()
    print(f"{'total':44s} {'':34s} {grand[0]:10.3f} mW {grand[1]:8.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError, KeyError, ValueError) as error:
        print(f"FAIL gate_activity: {error}")
        sys.exit(1)
