#!/usr/bin/env python3
"""Splits sign-off's power figure of one or more runs into the parts that the power record tabulates."""
import argparse
import csv
import json
import sys
from pathlib import Path

PARTS = [
    ("fixed", "fixed macro power (locked limits)"),
    ("macro_clock", "macro clock pins and inputs"),
    ("macro_leakage", "macro leakage"),
    ("registers", "registers (internal and output switching)"),
    ("clock", "clock network (buffers, inverters, gates)"),
    ("logic", "other logic"),
    ("leakage", "standard-cell leakage"),
]
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
CLOCK_PREFIXES = ("clkbuf", "clkload")


def breakdown(folder):
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise ValueError(f"{folder / 'report.json'} has no power_mw")
    parts = dict.fromkeys(dict(PARTS), 0.0)
    registers = 0
    with open(folder / "power" / "instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
            cell, name = row["cell"], row["instance"]
            if cell.startswith("fakeram"):
                parts["macro_clock"] += internal + switching
                parts["macro_leakage"] += leakage
                continue
            parts["leakage"] += leakage
            if cell.startswith("ICG") or name.startswith(CLOCK_PREFIXES):
                parts["clock"] += internal + switching
            elif cell.startswith(REGISTER_PREFIXES):
                parts["registers"] += internal + switching
                registers += 1
            else:
                parts["logic"] += internal + switching
    instances = sum(parts.values())
    parts["fixed"] = figures["power_mw"] - instances
    return figures, parts, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="a label and a sign-off output folder")
    parser.add_argument("--macro-mw", type=float, default=16.6, help="the locked limits' macro power")
    arguments = parser.parse_args()
    columns = []
    for run in arguments.runs:
        label, folder = run.split("=", 1)
        figures, parts, registers = breakdown(Path(folder))
        if abs(parts["fixed"] - arguments.macro_mw) > 0.01:
            sys.exit(f"{label}: the instances leave {parts['fixed']:.3f} mW, not the {arguments.macro_mw} mW of fixed "
                     "macro power")
        columns.append((label, figures, parts, registers))
    print("| part, mW | " + " | ".join(label for label, *_ in columns) + " |")
    print("|---|" + "---|" * len(columns))
    for key, title in PARTS:
        print(f"| {title} | " + " | ".join(f"{parts[key]:.2f}" for _, _, parts, _ in columns) + " |")
    print("| sign-off `power_mw` | " + " | ".join(f"{figures['power_mw']:.2f}" for _, figures, _, _ in columns) + " |")
    print("| window, ns | " + " | ".join(f"{figures.get('workload_ns', 0):,.0f}" for _, figures, _, _ in columns)
          + " |")
    print("| registers counted | " + " | ".join(f"{registers:,}" for *_, registers in columns) + " |")


if __name__ == "__main__":
    main()
