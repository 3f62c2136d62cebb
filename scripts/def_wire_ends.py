#!/usr/bin/env python3
"""Rewrite router wire ends that KLayout's DEF reader would draw short of the database, so that the GDS has
the database's metal: python3 scripts/def_wire_ends.py FINAL.def

The detailed router ends some wires with a short straight piece that has no extension, such as
( 80940 * ) ( 80937 * 0 ) ; whose metal reaches 80931 by the 9 nm extension of the point before.
KLayout forms one path of the points and takes the extension of the last point for its end, so the GDS
stopped 6 nm short of the database there; such a point is dropped, since it adds no metal. A path of a
single point, such as NEW M2 ( 60990 51255 ) ; is a square patch of the wire's width in the database,
and KLayout draws nothing for it, so it becomes that square as a RECT. The file is rewritten in place,
and a second run changes nothing."""
import re
import sys

HALF_WIDTH = 9
HALF_WIDTHS = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}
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

    # single-point paths, on a line of their own
    def square(match):
        half = HALF_WIDTHS.get(match.group(2))
        if half is None:
            sys.exit(f"def_wire_ends: no wire width known for layer {match.group(2)}")
        return f"{match.group(1)} RECT ( -{half} -{half} {half} {half} )"

    single = re.compile(r"^(\s*NEW (\S+) \(\s*-?\d+\s+-?\d+\s*\))[ \t]*$", re.M)
    nets, squares = single.subn(square, nets)
    with open(path, "w") as target:
        target.write(text[:start] + nets + text[end:])
    print(f"def_wire_ends: {len(cuts)} wire ends drawn to the database's extension and {squares} single points "
          f"drawn as squares in {path}")


if __name__ == "__main__":
    main()
