#!/usr/bin/env python3
import re
import sys

pending_path = sys.argv[1]
logs = sys.argv[2:]

# Items that must be zero, and items that signoff/pending may list
STRICT = ["unconstrained", "sdc_unmatched", "illegal_macros", "unconnected_supplies", "unrouted_nets"]
LISTED = {
    "router_violations": "routed_drc",
    "setup_slack_slow": "routed_setup_slack",
    "hold_slack_fast": "routed_hold_slack",
    "hold_slack_slow": "routed_hold_slack",
}
EXPECTED = {
    "func": STRICT + ["macros_found"] + list(LISTED),
    "shift": ["unconstrained", "sdc_unmatched"],
}

pending = {}
try:
    for line in open(pending_path):
        words = line.split(None, 1)
        if words and not line.startswith("#"):
            pending[words[0]] = line.strip()
except OSError:
    pass

failures = 0
used = set()


def report(state, text):
    global failures
    if state == "FAIL":
        failures += 1
    print(f"{state} {text}")


for log in logs:
    try:
        text = open(log).read()
    except OSError as error:
        report("FAIL", f"cannot read {log}: {error}")
        continue
    figures = {}
    mode = None
    for mode, name, value in re.findall(r"^CHECK (\S+) (\S+) (\S+)$", text, re.M):
        figures[name] = float(value)
    if mode is None:
        report("FAIL", f"{log}: no CHECK lines")
        continue

    # Constraints that match nothing are warnings while the SDC is read.
    sdc_part = text.split("read constraints/", 1)
    unmatched = re.findall(r"^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$", sdc_part[1] if len(sdc_part) > 1 else "", re.M)
    if len(sdc_part) < 2:
        report("FAIL", f"{log}: no line shows the constraints being read")
    figures["sdc_unmatched"] = len(unmatched)
    for line in unmatched:
        print(f"    {line}")

    for name in EXPECTED[mode]:
        if name not in figures:
            report("FAIL", f"{mode} {name}: no figure in {log}")
            continue
        value = figures[name]
        if name == "macros_found":
            report("PASS" if value > 0 else "FAIL", f"{mode} {name}: {value:.0f}")
        elif name in STRICT:
            report("PASS" if value == 0 else "FAIL", f"{mode} {name}: {value:.0f}")
        else:
            key = LISTED[name]
            bad = value > 0 if name == "router_violations" else value < 0
            if not bad:
                report("PASS", f"{mode} {name}: {value:g}")
            elif key in pending:
                used.add(key)
                report("PENDING", f"{mode} {name}: {value:g}, listed: {pending[key]}")
            else:
                report("FAIL", f"{mode} {name}: {value:g}, not listed in {pending_path} as {key}")

# A listed row with nothing left under it must go.
for key in sorted(set(LISTED.values())):
    if key in pending and key not in used:
        report("FAIL", f"{key} is met, but {pending_path} still lists it")

print(f"{'FAIL' if failures else 'PASS'} route checks: {failures} failing")
sys.exit(1 if failures else 0)
