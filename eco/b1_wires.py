#!/usr/bin/env python3
"""Hold the wires of every net that a change order leaves alone, and splice
the routes of the changed nets back into the patched layout.

  b1_wires.py hold PATCHED.def ROUTED.txt BRANCHES.tsv TECH.lef SCRATCH.def
  b1_wires.py splice PATCHED.def SCRATCH_ROUTED.def BRANCHES.tsv FINAL.def

In the scratch layout every held net is a special net whose wires and vias
are fixed shapes, so the router can neither move nor remove them. The nets
in ROUTED.txt stay regular and unrouted. A net in BRANCHES.tsv keeps its
wires too: its new pins and one anchor pin go to a regular branch net of
their own, and the branch's route is added to the net's wires afterwards.
"""
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


class WireError(Exception):
    pass


def read_sections(path):
    """The DEF as text before NETS, the NETS entries and the text after."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise WireError(f"no NETS section in {path}")
    entries = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        raise WireError(f"unterminated net in {path}: {current[0].strip()}")
    declared = int(lines[start].split()[1])
    if declared != len(entries):
        raise WireError(f"{path} declares {declared} nets and holds {len(entries)}")
    return lines[:start], entries, lines[end + 1:]


def net_name(entry):
    match = NET_START.match(entry)
    if not match:
        raise WireError(f"unparsed net: {entry[:80]}")
    return match.group(1)


def split_entry(entry):
    """Name, pins (as '( inst pin )' strings), the text of other options and
    the routing text that follows '+ ROUTED'."""
    body = entry.strip()
    if not body.endswith(";"):
        raise WireError(f"net without ';': {body[:80]}")
    body = body[:-1]
    routed = body.find("+ ROUTED")
    routing = body[routed + len("+ ROUTED"):] if routed >= 0 else ""
    head = body[:routed] if routed >= 0 else body
    name = net_name(head)
    pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split(" + ")[0][len(name) + 3:])
    options = " + ".join(head.split(" + ")[1:])
    return name, pins, options, routing


def read_tech(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return widths, vias


def read_def_vias(lines, vias):
    for line in lines:
        match = re.match(r"^\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            vias[match.group(1)] = [match.group(2), match.group(3), match.group(4)]
            continue
        match = re.match(r"^\s*- (\S+) (\+ RECT .*);", line)
        if match:
            vias[match.group(1)] = re.findall(r"\+ RECT (\S+)", match.group(2))


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def special_wiring(routing, widths, vias, units):
    """Regular routing text as special paths: each segment on its own, its
    ends carried half a width past the points as regular wires are, each
    patch as a path of its height, each via at its point."""
    parts = []
    words = tokens(routing)
    index = 0
    layer = None
    last = None

    def point(at):
        if words[at] != "(":
            raise WireError(f"expected a point at '{' '.join(words[at:at + 6])}'")
        close = words.index(")", at)
        values = words[at + 1:close]
        return values, close + 1

    while index < len(words):
        word = words[index]
        if word in ("NEW",) or (index == 0 and word not in ("(",)):
            if word == "NEW":
                index += 1
            layer = words[index]
            index += 1
            last = None
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 2 if words[index] != "TAPER" else 1
            continue
        if word == "(":
            values, index = point(index)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer in widths:
                width = int(round(widths[layer] * units))
                half = width // 2
                x1, y1, x2, y2 = last[0], last[1], x, y
                if x1 == x2:
                    lo, hi = sorted((y1, y2))
                    parts.append(f"{layer} {width} ( {x1} {lo - half} ) ( {x1} {hi + half} )")
                elif y1 == y2:
                    lo, hi = sorted((x1, x2))
                    parts.append(f"{layer} {width} ( {lo - half} {y1} ) ( {hi + half} {y1} )")
                else:
                    raise WireError(f"diagonal segment on {layer}: {last} {x, y}")
            last = (x, y)
            continue
        if word == "RECT":
            values, index = point(index + 1)
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
            # A special wire's width must be even, so an odd patch grows by one.
            if x2 - x1 >= y2 - y1:
                width = y2 - y1 + (y2 - y1) % 2
                parts.append(f"{layer} {width} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
            else:
                width = x2 - x1 + (x2 - x1) % 2
                parts.append(f"{layer} {width} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
            continue
        if word == "VIRTUAL":
            values, index = point(index + 1)
            last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
            continue
        if word in vias:
            metals = [name for name in vias[word] if name.startswith("M")]
            parts.append(f"{layer} 0 ( {last[0]} {last[1]} ) {word}")
            if len(metals) >= 2:
                layer = metals[-1] if layer == metals[0] else metals[0]
            index += 1
            continue
        raise WireError(f"unparsed routing word '{word}' near '{' '.join(words[max(0, index - 4):index + 4])}'")
    return parts


def on_pin(part, box, vias):
    # A shape with a point on the anchor pin or just beside it: the via down
    # to the pin and the wires and vias stacked on it
    margin = 60
    points = re.findall(r"\( (-?\d+) (-?\d+) \)", part)
    return any(box[0] - margin <= int(x) <= box[2] + margin and box[1] - margin <= int(y) <= box[3] + margin
               for x, y in points)


def read_branches(path):
    branches = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 7:
                raise WireError(f"unparsed branch line: {line.strip()}")
            box = tuple(int(value) for value in fields[2:6])
            branches[fields[0]] = (fields[1], box, fields[6:])
    return branches


def pin_text(pin):
    inst, name = pin.rsplit("/", 1)
    return f"( {inst} {name} )"


def hold(patched, routed_list, branches_path, tech, scratch):
    head, entries, tail = read_sections(patched)
    units_match = next((re.match(r"UNITS DISTANCE MICRONS (\d+)", line) for line in head
                        if line.startswith("UNITS DISTANCE")), None)
    if not units_match:
        raise WireError(f"no UNITS line in {patched}")
    units = int(units_match.group(1))
    widths, vias = read_tech(tech)
    read_def_vias(head, vias)
    with open(routed_list) as handle:
        routed = {line.strip() for line in handle if line.strip()}
    branches = read_branches(branches_path)

    regular = []
    special = []
    found = set()
    for entry in entries:
        name, pins, options, routing = split_entry(entry)
        found.add(name)
        if name in routed:
            if routing.strip():
                raise WireError(f"net {name} is to be routed but still has wires")
            regular.append(entry)
            continue
        clear = None
        if name in branches:
            anchor, clear, new_pins = branches[name]
            moved = {pin_text(pin) for pin in [anchor] + new_pins}
            keep = [pin for pin in pins if re.sub(r"\s+", " ", pin) not in moved]
            if len(keep) != len(pins) - len(moved):
                raise WireError(f"branch pins of {name} are not all on it")
            pins = keep
            regular.append(f"    - {name}__branch {' '.join(sorted(moved))} + USE SIGNAL ;\n")
        wiring = special_wiring(routing, widths, vias, units) if routing.strip() else []
        if clear:
            wiring = [part for part in wiring if not on_pin(part, clear, vias)]
        text = f"    - {name} {' '.join(pins)} + USE SIGNAL"
        if wiring:
            text += "\n      + ROUTED " + "\n      NEW ".join(wiring)
        special.append(text + " ;\n")
    missing = (routed | set(branches)) - found
    if missing:
        raise WireError(f"nets not in {patched}: {' '.join(sorted(missing)[:5])}")

    # The held nets join the existing special nets.
    out = []
    index = 0
    while index < len(head):
        line = head[index]
        match = re.match(r"^SPECIALNETS (\d+) ;", line)
        if match:
            end = next(i for i in range(index, len(head)) if head[i].startswith("END SPECIALNETS"))
            out.append(f"SPECIALNETS {int(match.group(1)) + len(special)} ;\n")
            out.extend(head[index + 1:end])
            out.extend(special)
            out.append(head[end])
            index = end + 1
            continue
        out.append(line)
        index += 1
    if not any(line.startswith("SPECIALNETS") for line in out):
        raise WireError(f"no SPECIALNETS section in {patched}")
    out.append(f"NETS {len(regular)} ;\n")
    out.extend(regular)
    out.append("END NETS\n")
    out.extend(tail)
    with open(scratch, "w") as handle:
        handle.writelines(out)
    print(f"hold: {len(special)} nets held, {len(regular)} nets to route")


def splice(patched, scratch_routed, branches_path, final):
    head, entries, tail = read_sections(patched)
    _, scratch_entries, _ = read_sections(scratch_routed)
    branches = read_branches(branches_path)
    routes = {}
    for entry in scratch_entries:
        name, pins, options, routing = split_entry(entry)
        if not routing.strip():
            raise WireError(f"net {name} was not routed in {scratch_routed}")
        routes[name] = routing.strip()
    out = []
    spliced = 0
    doubled = 0
    for entry in entries:
        name = net_name(entry)
        body = entry.rstrip()
        if name in routes:
            if "+ ROUTED" in body:
                raise WireError(f"net {name} has wires in {patched} and in {scratch_routed}")
            body = body[:-1].rstrip() + "\n      + ROUTED " + routes.pop(name) + " ;"
            spliced += 1
        elif name in branches:
            branch = routes.pop(f"{name}__branch", None)
            if branch is None:
                raise WireError(f"no branch route for {name}")
            # A via that the net has already at the same point (the one on
            # the anchor pin, left out of the scratch layout) is not drawn
            # twice: two cuts in one place read as a cut short.
            # The held wiring's last part ends with the net's ';', which is
            # not part of the shape.
            held_wiring = body[:-1].rstrip().partition("+ ROUTED")[2]
            held = {" ".join(part.split()) for part in re.split(r"\bNEW\b", held_wiring)}
            parts = [" ".join(part.split()) for part in re.split(r"\bNEW\b", branch)]
            kept = [part for part in parts if not (part in held and not part.endswith(")"))]
            doubled += len(parts) - len(kept)
            joiner = "\n      NEW " if "+ ROUTED" in body else "\n      + ROUTED "
            body = body[:-1].rstrip() + joiner + "\n      NEW ".join(kept) + " ;"
            spliced += 1
        out.append(body + "\n")
    if routes:
        raise WireError(f"routes without a net: {' '.join(sorted(routes)[:5])}")
    with open(final, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(out)} ;\n")
        handle.writelines(out)
        handle.write("END NETS\n")
        handle.writelines(tail)
    print(f"splice: {spliced} nets take the scratch routes, {doubled} vias already there left out")


def main():
    try:
        if sys.argv[1:2] == ["hold"] and len(sys.argv) == 7:
            hold(*sys.argv[2:])
        elif sys.argv[1:2] == ["splice"] and len(sys.argv) == 6:
            splice(*sys.argv[2:])
        else:
            print(__doc__)
            return 2
    except (WireError, OSError, ValueError, StopIteration) as error:
        print(f"FAIL wires: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
