#!/usr/bin/env python3
"""python3 scripts/lef_notch.py LEF NOTCH OUT: cut the notch out of the abstract's obstructions below M8."""
import sys

KEPT_LAYERS = {"M8", "M9"}


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    h0, h1 = max(x0, hole[0]), min(x1, hole[2])
    v0, v1 = max(y0, hole[1]), min(y1, hole[3])
    if h0 >= h1 or v0 >= v1:
        return [rect]
    pieces = [
        (x0, y0, x1, v0),
        (x0, v1, x1, y1),
        (x0, v0, h0, v1),
        (h1, v0, x1, v1),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, notch_path, out_path = sys.argv[1:]
    notch = tuple(float(word) for word in open(notch_path).read().split())
    if len(notch) != 4 or notch[0] >= notch[2] or notch[1] >= notch[3]:
        sys.exit("lef_notch: %s holds no box" % notch_path)

    lines = open(lef_path).read().splitlines()
    output = []
    in_obstruction = False
    layer = None
    cut_layers = set()
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstruction and layer not in KEPT_LAYERS and words[:1] == ["POLYGON"]:
            sys.exit("lef_notch: a polygon on %s can't be cut" % layer)
        elif in_obstruction and layer not in KEPT_LAYERS and words[:1] == ["RECT"]:
            if words[1] == "MASK":
                sys.exit("lef_notch: a masked rectangle on %s can't be cut" % layer)
            rect = tuple(float(word) for word in words[1:5])
            pieces = subtract(rect, notch)
            if pieces != [rect]:
                cut_layers.add(layer)
            indent = line[: len(line) - len(line.lstrip())]
            for piece in pieces:
                output.append("%sRECT  %s ;" % (indent, " ".join(number(value) for value in piece)))
            continue
        output.append(line)

    with open(out_path, "w") as out:
        out.write("\n".join(output) + "\n")
    print("lef_notch: cut %s out of %s" % (" ".join(number(value) for value in notch), " ".join(sorted(cut_layers))))


if __name__ == "__main__":
    main()
