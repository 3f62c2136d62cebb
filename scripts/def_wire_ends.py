#!/usr/bin/env python3
"""Drop the last point of a routed path where it stops inside the extension of the point before it, so that
KLayout's DEF reader draws the wire as the database has it: python3 scripts/def_wire_ends.py FINAL.def

The detailed router ends some wires with a short straight piece that has no extension, such as
( 80940 * ) ( 80937 * 0 ) ; whose metal reaches 80931 by the 9 nm extension of the point before.
KLayout forms one path of the points and takes the extension of the last point for its end, so the GDS
stopped 6 nm short of the database there. The dropped point adds no metal, and the file is rewritten
in place; a second run changes nothing."""
import re
import sys

HALF_WIDTH = 9
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path) as source:
        text = source.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_wire_ends: {path} has no NETS section")

    nets = text[start:end]
    cuts = []
    previous = None
    candidate = None
    last_x = last_y = None
    tokens = re.finditer(r"\(\s*[^()]*\)|;|\bNEW\b|\+|\b[A-Za-z][\w\[\]\\.$/]*", nets)
    for token in tokens:
        word = token.group(0)
        point = POINT.fullmatch(word)
        if point:
            x = last_x if point.group(1) == "*" else int(point.group(1))
            y = last_y if point.group(2) == "*" else int(point.group(2))
            extension = point.group(3)
            current = (x, y, extension, token.span())
            if previous is not None and extension == "0" and previous[2] is None \
                    and previous[0] is not None and previous[1] is not None \
                    and (x == previous[0] or y == previous[1]) \
                    and 0 < abs(x - previous[0]) + abs(y - previous[1]) <= HALF_WIDTH:
                candidate = current
            else:
                candidate = None
            previous = current
            last_x, last_y = x, y
            continue
        # a path ends at ';', NEW or '+'; a via or layer name after the point keeps it
        if word in (";", "NEW", "+") and previous is not None and candidate is not None and candidate is previous:
            cuts.append(candidate[3])
        previous = None
        candidate = None
        if word in (";", "NEW", "+"):
            last_x = last_y = None

    for left, right in reversed(cuts):
        nets = nets[:left] + nets[right:]
    with open(path, "w") as target:
        target.write(text[:start] + nets + text[end:])
    print(f"def_wire_ends: {len(cuts)} wire ends in {path} drawn to the database's extension")


if __name__ == "__main__":
    main()
