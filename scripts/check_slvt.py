#!/usr/bin/env python3
import re
import sys

CAP_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL slvt: cannot read {path}: {error}")
        return 1

    inside = False
    counts = {"L": 0, "R": 0, "SL": 0}
    expected = None
    seen = 0
    for line in lines:
        text = line.strip()
        if text.startswith("COMPONENTS"):
            inside = True
            expected = int(text.split()[1])
            continue
        if text.startswith("END COMPONENTS"):
            inside = False
            continue
        if not inside or not text.startswith("-"):
            continue
        match = COMPONENT.match(text)
        if not match:
            print(f"FAIL slvt: unparsed component line: {text}")
            return 1
        seen += 1
        master = match.group(2)
        if PHYSICAL.match(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if flavour:
            counts[flavour.group(1)] += 1

    if expected is None:
        print(f"FAIL slvt: no COMPONENTS section in {path}")
        return 1
    if seen != expected:
        print(f"FAIL slvt: {seen} components read, {expected} declared")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL slvt: no standard cells found")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= CAP_PCT else "FAIL"
    print(f"{verdict} slvt: {counts['SL']} of {total} cells SLVT ({share:.1f}%, cap {CAP_PCT:.0f}%),"
          f" LVT {counts['L']}, RVT {counts['R']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_slvt.py DEF")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
