#!/usr/bin/env python3
# usage: scripts/power_classes.py SIGNOFF_RUN_FOLDER
import csv
import re
import sys
from collections import defaultdict

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


# A tree buffer whose input toggles at least once a nanosecond is on the
# free-running clock; the others are behind clock gates.
def classify(name, cell, activity):
    size = cell.split("_")[0]
    if name.startswith("clkbuf") or name.startswith("memory_clock"):
        toggles = activity.get(name + ".A")
        if toggles is None:
            raise SystemExit(f"power_classes: no activity at {name}.A")
        part = "free-running" if toggles >= 1.0e9 else "gated"
        return f"clock tree, {part}, {size}"
    if name.startswith("spare_"):
        return "spares, flops" if cell.startswith("SDF") else "spares, gates and ties"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "flops"
    if cell.startswith("fakeram"):
        return "memories (Liberty power)"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("TAPCELL", "FILLER")):
        return None
    return "other cells"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: scripts/power_classes.py SIGNOFF_RUN_FOLDER")
    folder = sys.argv[1]
    activity = {}
    with open(f"{folder}/activity/activity.tcl") as source:
        for line in source:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise SystemExit("power_classes: no activity read")

    count = defaultdict(int)
    power = defaultdict(float)
    rows = 0
    with open(f"{folder}/power/instances.tsv") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            rows += 1
            kind = classify(row["instance"], row["cell"], activity)
            if kind is None:
                continue
            count[kind] += 1
            power[kind] += float(row["total_w"])
    if rows == 0:
        raise SystemExit("power_classes: empty power table")

    print(f"{'class':42s} {'cells':>8s} {'mW':>8s}")
    for kind in sorted(power):
        print(f"{kind:42s} {count[kind]:8d} {power[kind] * 1e3:8.3f}")
    tree = sum(value for kind, value in power.items() if kind.startswith("clock tree"))
    gates = power["clock gates"]
    print(f"{'clock tree, all':42s} {'':8s} {tree * 1e3:8.3f}")
    print(f"{'clock network (tree and gates)':42s} {'':8s} {(tree + gates) * 1e3:8.3f}")


if __name__ == "__main__":
    main()
