import argparse
import sys
from pathlib import Path


def read_slacks(path):
    if not path.is_file():
        raise SystemExit(f"FAIL missing {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] in ("setup", "hold"):
            slacks[("worst", fields[1])] = fields[2]
        elif fields[0] == "port" and len(fields) == 4:
            slacks[(fields[1], "setup")] = fields[2]
            slacks[(fields[1], "hold")] = fields[3]
        else:
            raise SystemExit(f"FAIL {path}:{number}: unread line {line!r}")
    if ("worst", "setup") not in slacks or ("worst", "hold") not in slacks:
        raise SystemExit(f"FAIL {path}: no worst slack")
    return slacks


def difference(reference, standalone):
    if reference == "none" or standalone == "none":
        return 0.0 if reference == standalone else float("inf")
    return abs(float(reference) - float(standalone))


parser = argparse.ArgumentParser()
parser.add_argument("reference", type=Path, help="folder of the committed SDC's results, MODE/CORNER/slack.tsv")
parser.add_argument("standalone", type=Path, help="folder of the standalone SDC's results")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
arguments = parser.parse_args()

failures = []
print(f"{'mode':6} {'corner':6} {'setup':>9} {'standalone':>10} {'hold':>9} {'standalone':>10} {'ports':>6} {'largest':>8}")
for mode in arguments.modes:
    for corner in arguments.corners:
        reference = read_slacks(arguments.reference / mode / corner / "slack.tsv")
        standalone = read_slacks(arguments.standalone / mode / corner / "slack.tsv")
        if reference.keys() != standalone.keys():
            failures.append(f"FAIL {mode} {corner} ports differ: {sorted(set(reference) ^ set(standalone))[:4]}")
            continue
        largest = 0.0
        for key in reference:
            apart = difference(reference[key], standalone[key])
            largest = max(largest, apart)
            if apart > arguments.tolerance:
                failures.append(f"FAIL {mode} {corner} {key[0]} {key[1]}: {reference[key]} against {standalone[key]} ps")
        ports = len(reference) // 2 - 1
        print(f"{mode:6} {corner:6} {reference['worst', 'setup']:>9} {standalone['worst', 'setup']:>10} "
              f"{reference['worst', 'hold']:>9} {standalone['worst', 'hold']:>10} {ports:>6} {largest:>8.3f}")

for failure in failures:
    print(failure)
if failures:
    sys.exit(1)
print(f"standalone constraints within {arguments.tolerance} ps of the committed ones")
