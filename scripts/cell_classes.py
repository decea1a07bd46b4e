#!/usr/bin/env python3
import argparse
import os
import re
import sys

THRESHOLDS = ["L", "R", "SL"]
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BUFFER = r"^(BUF|INV|CKINV|HB)"
SYNTHESIZED = r"^_\d+_$|[.\[$]"
SPARE = r"^spare_\d+_([a-z0-9]+)"

# A component takes the first class whose name and master patterns both match.
RULES = [
    ("fill", r"^FILLER_", r"^(FILLER|DECAP)"),
    ("taps", r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_", r"^TAPCELL"),
    ("memories", r"", r"^fake(ram|regfile)"),
    ("spares", SPARE, r""),
    ("tie", r"", r"^TIE(HI|LO)"),
    ("clock_tree", r"^(clkbuf_|clkload|memory_clock)", BUFFER),
    ("hold", r"^hold\d+$", BUFFER),
    ("repair", r"^(load_slew|max_cap|max_length|fanout|wire)\d+$", BUFFER),
    ("rebuffer", r"^(rebuffer|split)\d+$", BUFFER),
    ("ports", r"^(input\d+|output\d+|\w+_port_buffer\d*)$", BUFFER),
    ("flops", SYNTHESIZED, r"^(SDF|DFF)"),
    ("gates", SYNTHESIZED, r"^ICG"),
    ("logic", SYNTHESIZED, r""),
]
RULES = [(key, re.compile(name), re.compile(master)) for key, name, master in RULES]
RULES_BY_MASTER = {}

STANDARD = ["flops", "gates", "logic", "clock_tree", "hold", "repair", "rebuffer", "ports", "tie", "spares"]
APART = ["taps", "fill", "memories"]
LABELS = {
    "flops": "synthesized logic, scan flops",
    "gates": "synthesized logic, clock gates",
    "logic": "synthesized logic, other",
    "clock_tree": "clock tree",
    "hold": "hold buffers",
    "repair": "slew, cap and fanout repair",
    "rebuffer": "timing-driven placement buffers",
    "ports": "port buffers",
    "tie": "tie cells",
    "spares": "spare cells and their ties",
    "standard": "standard cells, total",
    "taps": "taps",
    "fill": "fill",
    "memories": "memories",
    None: "no class",
}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class ParseError(Exception):
    pass


def read_sizes():
    if "FLOW_HOME" not in os.environ:
        raise ParseError("FLOW_HOME is not set, so the kit LEF files cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS]
    try:
        paths += sorted(os.path.join(folder, name) for name in os.listdir(folder)
                        if name.startswith("fakeram") and name.endswith(".lef"))
    except OSError as error:
        raise ParseError(f"cannot list {folder}: {error}")

    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        sizes[macro] = float(words[1]) * float(words[3])
                        macro = None
        except (OSError, ValueError) as error:
            raise ParseError(f"cannot read {path}: {error}")
    return sizes


def placement(words, statement):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            try:
                if words[index + 1] == "(" and words[index + 4] == ")":
                    return int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                pass
            raise ParseError(f"unparsed placement: {statement}")
    return None


def read_components(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")

    components = {}
    declared = None
    statement = ""
    with handle:
        try:
            for line in handle:
                text = line.strip()
                if declared is None:
                    words = text.split()
                    if words[:1] == ["COMPONENTS"]:
                        if len(words) < 2 or not words[1].isdigit():
                            raise ParseError(f"bad COMPONENTS line: {text}")
                        declared = int(words[1])
                    continue
                if text.startswith("END COMPONENTS"):
                    break
                if not statement and not text.startswith("-"):
                    continue
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                if len(words) < 4 or words[0] != "-" or words[2] in ("+", ";"):
                    raise ParseError(f"unparsed component: {statement}")
                name, master = words[1], words[2]
                if name in components:
                    raise ParseError(f"component {name} appears twice")
                components[name] = (master, placement(words, statement))
                statement = ""
            else:
                if declared is not None:
                    raise ParseError(f"no END COMPONENTS in {path}")
        except UnicodeDecodeError as error:
            raise ParseError(f"cannot read {path}: {error}")

    if declared is None:
        raise ParseError(f"no COMPONENTS section in {path}")
    if len(components) != declared:
        raise ParseError(f"{len(components)} components read, {declared} declared in {path}")
    return components


def read_netlist(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"cannot read {path}: {error}")

    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise ParseError(f"{path} holds {len(modules)} modules, a flat netlist is expected")

    cells = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.groups()
        cells[name.lstrip("\\")] = (master, None)
    if not cells:
        raise ParseError(f"no cell instances in {path}")
    return cells


def classify(name, master):
    if master not in RULES_BY_MASTER:
        RULES_BY_MASTER[master] = [(key, rule) for key, rule, master_rule in RULES if master_rule.search(master)]
    plain = name.replace("\\", "")
    for key, name_rule in RULES_BY_MASTER[master]:
        if name_rule.search(plain):
            return key
    return None


def tally(components, sizes, source):
    unknown = sorted({master for master, _ in components.values() if master not in sizes})
    if unknown:
        raise ParseError(f"{source} has masters that no kit LEF file holds: {' '.join(unknown[:10])}")

    totals = {key: [0, 0.0] for key in STANDARD + APART + [None]}
    unmatched = []
    slvt = 0
    for name, (master, _) in components.items():
        key = classify(name, master)
        totals[key][0] += 1
        totals[key][1] += sizes[master]
        if key is None:
            unmatched.append((name, master))
        elif key in STANDARD and master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    totals["standard"] = [sum(totals[key][0] for key in STANDARD), sum(totals[key][1] for key in STANDARD)]
    return totals, slvt, sorted(unmatched)


def spare_kinds(components):
    kinds = {}
    for name, (master, _) in components.items():
        match = re.match(SPARE, name.replace("\\", ""))
        if match:
            kinds.setdefault(match.group(1), [master, 0])[1] += 1
    return kinds


def shares(totals, slvt):
    cells, area = totals["standard"]
    hold = 100.0 * totals["hold"][1] / area if area else 0.0
    low = 100.0 * slvt / cells if cells else 0.0
    return hold, low


def render(header, rows, style):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def padded(row):
        return [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]

    if style == "markdown":
        rule = ["-" * widths[0]] + ["-" * (width - 1) + ":" for width in widths[1:]]
        return ["| " + " | ".join(padded(row)) + " |" for row in [header, rule] + rows]
    lines = ["  ".join(padded(row)).rstrip() for row in [header] + rows]
    if style == "rst":
        border = "  ".join("=" * width for width in widths)
        return [border, lines[0], border] + lines[1:] + [border]
    return lines


def table(layout, synthesis, style):
    keys = STANDARD + ["standard"] + APART
    if layout[None][0] or (synthesis and synthesis[None][0]):
        keys.append(None)
    standard_area = layout["standard"][1]

    header = ["class"]
    if synthesis:
        header += ["synthesis cells", "synthesis um2"]
    header += ["layout cells", "layout um2", "% of std area"]

    rows = []
    for key in keys:
        row = [LABELS[key]]
        if synthesis:
            row += [synthesis[key][0], f"{synthesis[key][1]:.1f}"]
        share = f"{100.0 * layout[key][1] / standard_area:.1f}" if key in STANDARD and standard_area else ""
        row += [layout[key][0], f"{layout[key][1]:.1f}", share]
        rows.append(row)
    return render(header, rows, style)


def main():
    parser = argparse.ArgumentParser(description="Instances of a DEF by class, with area.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--netlist", metavar="SYNTH.v")
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--markdown", action="store_const", const="markdown", dest="style")
    style.add_argument("--rst", action="store_const", const="rst", dest="style")
    options = parser.parse_args()

    try:
        sizes = read_sizes()
        components = read_components(options.def_path)
        layout, layout_slvt, unmatched = tally(components, sizes, options.def_path)
        synthesis = None
        if options.netlist:
            synthesis, synthesis_slvt, missed = tally(read_netlist(options.netlist), sizes, options.netlist)
            unmatched += [(f"netlist {name}", master) for name, master in missed]
    except ParseError as error:
        print(f"FAIL cell classes: {error}")
        return 1

    for line in table(layout, synthesis, options.style):
        print(line)
    print()

    kinds = spare_kinds(components)
    if kinds:
        rows = [[kind, master, count] for kind, (master, count) in sorted(kinds.items())]
        for line in render(["spare kind", "master", "cells"], rows, options.style):
            print(line)
        print()

    hold, low = shares(layout, layout_slvt)
    print(f"hold buffers: {hold:.1f}% of standard-cell area (taps and fill excluded)")
    print(f"SLVT: {layout_slvt} of {layout['standard'][0]} standard cells ({low:.1f}%)")
    if synthesis:
        _, low = shares(synthesis, synthesis_slvt)
        print(f"SLVT in synthesis: {synthesis_slvt} of {synthesis['standard'][0]} standard cells ({low:.1f}%)")

    # A long list of strays is one cause, so the first few are enough.
    if unmatched:
        for name, master in unmatched[:20]:
            print(f"FAIL cell classes: no class for {name} ({master})")
        if len(unmatched) > 20:
            print(f"FAIL cell classes: {len(unmatched) - 20} more components have no class")
        return 1
    total = sum(layout[key][0] for key in STANDARD + APART)
    print(f"PASS cell classes: {total} components classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
