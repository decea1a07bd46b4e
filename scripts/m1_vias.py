#!/usr/bin/env python3
"""The M1 shapes that a metal change adds or removes through its vias.

It also counts the signal routing parts that differ, by the masks that they
draw on, which names the masks that the change touches (M1 through the M1-M2
vias' enclosures, which must stay inside the pins), and fails on any such
part on V6 or above, where the supply straps lie.

Every M1-M2 via that FINAL adds to or removes from START, by net, must have
its M1 enclosure inside the M1 shapes of a pin of that net, so that the M1
mask, which holds the cells' pins, stays as it is. An M1 wire or patch in
either layout that the other lacks fails at once.
"""
import argparse
import os
import re
import sys


class LayoutError(Exception):
    pass


def read_lefs(paths):
    """Cell sizes and the M1 rectangles of each pin, and the M1 enclosure of
    each M1-M2 via, in microns."""
    sizes = {}
    pins = {}
    vias = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    layer = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER" and len(words) >= 2:
                    layer = words[1]
                elif words[0] == "RECT" and layer == "M1":
                    box = tuple(float(value) for value in words[1:5])
                    if via:
                        vias.setdefault(via, []).append(box)
                    elif macro and pin:
                        pins.setdefault((macro, pin), []).append(box)
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == via:
                        via = None
                    layer = None if words[1] in (pin, macro, via) else layer
    return sizes, pins, vias


def statements(path, section):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise LayoutError(f"no {section} section in {path}")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_components(path):
    components = {}
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise LayoutError(f"unparsed component: {statement[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
    return components


def read_wiring(path):
    """Per net: its pins, its M1-M2 vias, any other M1 shape, and every
    routing part (a wire or a via) with the layer that it is on."""
    nets = {}
    for statement in statements(path, "NETS"):
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0])
        vias = set()
        other = set()
        parts = set()
        for part in re.split(r"\bNEW\b", routing):
            words = part.split()
            if words:
                parts.add(" ".join(words))
            if not words or words[0] != "M1":
                continue
            match = re.match(r"M1 (?:\S+ )?\( (-?\d+) (-?\d+) \) (\S+)$", " ".join(words))
            if match and match.group(3) != "RECT":
                vias.add((int(match.group(1)), int(match.group(2)), match.group(3)))
            else:
                other.add(" ".join(words))
        nets[name] = (pins, vias, other, parts)
    return nets


def part_layers(part):
    """The masks that a routing part draws on: its layer for a wire, the cut
    layer and both metals for a via (VIAmn joins Mm and Mn through Vm)."""
    words = part.split()
    via = words[-1] if not words[-1].endswith(")") and words[-1] != "RECT" else None
    if via is None or "RECT" in words:
        return {words[0]}
    match = re.match(r"VIA(\d)(\d)$", via, re.I)
    if not match:
        raise LayoutError(f"via {via} on {words[0]} has no layers that this script knows")
    low, high = match.groups()
    return {f"M{low}", f"V{low}", f"M{high}"}


def transform(box, origin, orient, size, units):
    x0, y0 = origin
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    else:
        raise LayoutError(f"orientation {orient} is not handled")
    return tuple(round(value * units) + (x0 if index % 2 == 0 else y0) for index, value in enumerate(corners))


def covered(enclosure, shapes):
    x1, y1, x2, y2 = enclosure
    for x in range(x1, x2):
        for y in range(y1, y2):
            if not any(a <= x and x + 1 <= c and b <= y and y + 1 <= d for a, b, c, d in shapes):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description="M1 shapes that a metal change adds or removes.")
    parser.add_argument("start")
    parser.add_argument("final")
    options = parser.parse_args()

    try:
        if "FLOW_HOME" not in os.environ:
            raise LayoutError("FLOW_HOME is not set, so the kit LEF files cannot be found")
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
        sizes, pin_shapes, via_shapes = read_lefs(lefs)
        with open(options.final) as handle:
            units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read(4000)).group(1))
        components = read_components(options.final)
        start = read_wiring(options.start)
        final = read_wiring(options.final)
    except (LayoutError, OSError, AttributeError, ValueError, IndexError) as error:
        print(f"FAIL m1 vias: {error}")
        return 1

    changes = []
    faults = []
    layers = {}
    for name in sorted(set(start) | set(final)):
        old = start.get(name, ([], set(), set(), set()))
        new = final.get(name, ([], set(), set(), set()))
        try:
            for part in old[3] ^ new[3]:
                for layer in part_layers(part):
                    layers[layer] = layers.get(layer, 0) + 1
        except LayoutError as error:
            faults.append(f"{name}: {error}")
        for shape in sorted(old[2] ^ new[2]):
            faults.append(f"{name}: M1 shape other than a via changed: {shape}")
        for via, pins, kind in [(v, new[0], "added") for v in sorted(new[1] - old[1])] + \
                               [(v, old[0], "removed") for v in sorted(old[1] - new[1])]:
            x, y, via_name = via
            if via_name not in via_shapes:
                faults.append(f"{name}: via {via_name} at ({x}, {y}) has no M1 enclosure in the LEF")
                continue
            shapes = []
            for inst, pin in pins:
                if inst == "PIN" or inst not in components:
                    continue
                master, cx, cy, orient = components[inst]
                for box in pin_shapes.get((master, pin), []):
                    shapes.append(transform(box, (cx, cy), orient, sizes[master], units))
            enclosures = [tuple(round(value * units) + (x if index % 2 == 0 else y) for index, value in enumerate(box))
                          for box in via_shapes[via_name]]
            inside = all(covered(enclosure, shapes) for enclosure in enclosures)
            changes.append((name, kind, x, y, inside))
            if not inside:
                faults.append(f"{name}: {kind} {via_name} at ({x / units:.3f}, {y / units:.3f}) reaches past the net's pins on M1")

    # The supply straps' layers and above keep every signal shape.
    for layer in sorted(layers):
        if layer[0] == "V" and int(layer[1:]) >= 6 or layer[0] == "M" and int(layer[1:]) >= 7:
            faults.append(f"{layers[layer]} signal routing parts added or removed on {layer}, where none may change")
    added = sum(1 for change in changes if change[1] == "added")
    removed = len(changes) - added
    print(f"m1 vias: {added} added and {removed} removed M1-M2 vias on {len({c[0] for c in changes})} nets")
    order = sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print("m1 vias: signal routing parts added or removed, by the mask that they draw on: "
          + (", ".join(f"{layer} {layers[layer]}" for layer in order) or "none"))
    for fault in faults[:20]:
        print(f"FAIL m1 vias: {fault}")
    if len(faults) > 20:
        print(f"FAIL m1 vias: {len(faults) - 20} more")
    if faults:
        return 1
    print("PASS m1 vias: every added or removed M1-M2 via lies inside its net's pin shapes on M1, and no signal part changed on V6 or above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
