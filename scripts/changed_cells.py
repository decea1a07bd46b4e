#!/usr/bin/env python3
import sys

from cell_classes import ParseError, read_components
from eco_changes import compare


def main(start_path, final_path, output):
    try:
        start = read_components(start_path)
        final = read_components(final_path)
    except ParseError as error:
        sys.exit(f"changed_cells: {error}")

    # One marker a changed cell, 3 um wide, in the router's report format, so
    # that the layout viewer draws them over the die.
    changes = compare(start, final)
    count = 0
    with open(output, "w") as handle:
        for kind in ("added", "resized", "moved"):
            for name in changes[kind]:
                master, location = final[name]
                if master.startswith(("FILLER", "TAPCELL")):
                    continue
                x, y = location[0] / 1000.0, location[1] / 1000.0
                handle.write(f"violation type: {kind} cell\n\tsrcs: inst:{name}\n\tcomment: {master}\n"
                             f"\tbbox = ({x - 1.5:.4f}, {y - 1.5:.4f}) - ({x + 1.5:.4f}, {y + 1.5:.4f}) on Layer -\n")
                count += 1
    print(f"changed_cells: {count} markers in {output}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
