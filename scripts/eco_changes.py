#!/usr/bin/env python3
import argparse
import sys

from cell_classes import THRESHOLD, ParseError, classify, read_components, read_sizes, render, shares, tally

KINDS = ["added", "removed", "resized", "moved"]
CLOCK = {"clock_tree", "gates"}
APART = {"fill", "taps"}
SHOWN = 10


def compare(start, final):
    changes = {kind: [] for kind in KINDS}
    for name, (master, location) in final.items():
        before = start.get(name)
        if before is None:
            changes["added"].append(name)
            continue
        if before[0] != master:
            changes["resized"].append(name)
        if before[1] != location:
            changes["moved"].append(name)
    changes["removed"] = [name for name in start if name not in final]
    return changes


def main():
    parser = argparse.ArgumentParser(description="Instance changes between two routed DEFs.")
    parser.add_argument("start", metavar="START.def")
    parser.add_argument("final", metavar="FINAL.def")
    parser.add_argument("--max-changed", type=int, metavar="N")
    parser.add_argument("--max-hold-share", type=float, metavar="PCT")
    parser.add_argument("--max-slvt-share", type=float, metavar="PCT")
    options = parser.parse_args()

    failures = []
    try:
        sizes = read_sizes()
        start = read_components(options.start)
        final = read_components(options.final)
        _, _, strays = tally(start, sizes, options.start)
        totals, slvt, final_strays = tally(final, sizes, options.final)
    except ParseError as error:
        print(f"FAIL eco changes: {error}")
        return 1
    for label, names in (("START", strays), ("FINAL", final_strays)):
        for name, master in names[:SHOWN]:
            failures.append(f"{label}: no class for {name} ({master})")
        if len(names) > SHOWN:
            failures.append(f"{label}: {len(names) - SHOWN} more components have no class")

    # COUNT BY MASTER TYPE
    # Removed cells take their class and type from START, all others from FINAL.
    changes = compare(start, final)
    counts = {}
    apart = {key: dict.fromkeys(KINDS, 0) for key in sorted(APART)}
    flagged = {"clock tree cell": [], "macro": []}
    for kind in KINDS:
        for name in changes[kind]:
            master = (start if kind == "removed" else final)[name][0]
            key = classify(name, master)
            keys = {key}
            if kind == "resized":
                keys.add(classify(name, start[name][0]))
            if key in APART:
                apart[key][kind] += 1
                continue
            family = THRESHOLD.sub("", master)
            counts.setdefault(family, dict.fromkeys(KINDS, 0))[kind] += 1
            if keys & CLOCK:
                flagged["clock tree cell"].append(f"{kind}: {name} ({master})")
            if "memories" in keys:
                flagged["macro"].append(f"{kind}: {name} ({master})")

    rows = [[family] + [counts[family][kind] for kind in KINDS] for family in sorted(counts)]
    changed = {kind: sum(row[KINDS.index(kind) + 1] for row in rows) for kind in KINDS}
    rows.append(["total"] + [changed[kind] for kind in KINDS])
    for line in render(["master type"] + KINDS, rows, "plain"):
        print(line)
    print()
    for key, kinds in apart.items():
        print(f"{key}: " + ", ".join(f"{kinds[kind]} {kind}" for kind in KINDS) + " (not in the table)")

    hold, low = shares(totals, slvt)
    print(f"hold buffers in FINAL: {hold:.1f}% of standard-cell area (taps and fill excluded)")
    print(f"SLVT in FINAL: {slvt} of {totals['standard'][0]} standard cells ({low:.1f}%)")

    # LIMITS
    edits = changed["added"] + changed["resized"]
    if options.max_changed is not None and edits > options.max_changed:
        failures.append(f"{edits} cells added or resized, limit {options.max_changed}")
    if options.max_hold_share is not None and hold > options.max_hold_share:
        failures.append(f"hold buffers {hold:.1f}% of standard-cell area, limit {options.max_hold_share:g}%")
    if options.max_slvt_share is not None and low > options.max_slvt_share:
        failures.append(f"SLVT {low:.1f}% of standard cells, limit {options.max_slvt_share:g}%")
    for label, lines in flagged.items():
        failures += [f"{label} {line}" for line in lines[:SHOWN]]
        if len(lines) > SHOWN:
            failures.append(f"{len(lines) - SHOWN} more {label} changes")

    for failure in failures:
        print(f"FAIL eco changes: {failure}")
    if failures:
        return 1
    print("PASS eco changes: " + ", ".join(f"{changed[kind]} {kind}" for kind in KINDS)
          + f", fill {sum(apart['fill'].values())} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
