#!/usr/bin/env python3
"""A copy of a netlist in which every register's output net carries the
name that the same register's output net has in a reference netlist.

  match_register_nets.py REFERENCE.v NETLIST.v OUT.v

The equivalence checker pairs registers by the names of the nets that they
drive. Two syntheses of slightly different RTL number their nets apart, so a
change order's netlist, which keeps the first synthesis's names, is given
the second's names for its register outputs before the two are compared.
A net of the netlist that already holds a name that is needed is renamed out
of the way first. Registers are matched by instance name.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
OUTPUT = re.compile(r"\.(QN|Q)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
NAME = re.compile(r"\\\S+(?=\s)|[A-Za-z_][A-Za-z0-9_$]*")


def register_outputs(text):
    outputs = {}
    for cell, name, body in INSTANCE.findall(text):
        if not re.match(r"^(S?DFF|SDF)", cell):
            continue
        match = OUTPUT.search(body)
        if match:
            outputs[name.strip()] = match.group(2).strip()
    return outputs


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    try:
        reference = open(sys.argv[1]).read()
        netlist = open(sys.argv[2]).read()
    except OSError as error:
        print(f"FAIL register nets: {error}")
        return 1

    wanted = register_outputs(reference)
    present = register_outputs(netlist)
    if not wanted or not present:
        print("FAIL register nets: no registers found")
        return 1
    renames = {}
    for instance, net in present.items():
        if instance in wanted and wanted[instance] != net:
            renames[net] = wanted[instance]
    targets = set(renames.values())
    names = set(NAME.findall(netlist))
    for name in targets & names:
        if name not in renames:
            renames[name] = f"moved_{name.lstrip(chr(92))}"
    if len(set(renames.values())) != len(renames):
        print("FAIL register nets: two nets would take one name")
        return 1

    def rename(match):
        word = match.group(0)
        new = renames.get(word, word)
        return new + " " if new.startswith("\\") and not word.startswith("\\") else new

    out = NAME.sub(rename, netlist)
    with open(sys.argv[3], "w") as handle:
        handle.write(out)
    matched = sum(1 for instance in present if instance in wanted)
    print(f"register nets: {matched} of {len(present)} registers matched by name, {len(renames)} nets renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
