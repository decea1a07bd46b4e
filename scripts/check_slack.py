#!/usr/bin/env python3
import re
import sys

log, pending, key = sys.argv[1], sys.argv[2], sys.argv[3]

try:
    text = open(log).read()
except OSError as error:
    sys.exit(f"FAIL {key}: cannot read {log}: {error}")
values = re.findall(r"^worst slack max (\S+)", text, re.M)
if not values:
    sys.exit(f"FAIL {key}: no 'worst slack max' line in {log}")
slack = float(values[-1])

rows = []
try:
    for line in open(pending):
        words = line.split()
        if words and not line.startswith("#") and words[0] == key:
            rows.append(line.strip())
except OSError:
    pass

if slack >= 0.0:
    if rows:
        sys.exit(f"FAIL {key}: slack {slack:.1f} ps is met, but {pending} still lists it")
    print(f"PASS {key}: worst setup slack {slack:.1f} ps")
elif rows:
    print(f"PENDING {key}: worst setup slack {slack:.1f} ps, listed: {rows[0]}")
else:
    sys.exit(f"FAIL {key}: worst setup slack {slack:.1f} ps is not listed in {pending}")
