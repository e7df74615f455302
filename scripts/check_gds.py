#!/usr/bin/env python3
"""python3 scripts/check_gds.py GDS FACTS: the GDS against the layout's die, notch and pins."""
import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
PIN_DATATYPE = 251
LABEL_DATATYPES = (2, 251)
OUTLINE = (235, 0)
MEMORIES = ("fakeram_256x64", "fakeregfile_128x64")
TOLERANCE = 0.0005

failures = []


def fail(text):
    if len(failures) < 20:
        print("FAIL: " + text)
    failures.append(text)


def read_facts(path):
    die = notch = None
    pins = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["die"]:
            die = tuple(map(float, words[1:5]))
        elif words[:1] == ["notch"]:
            notch = tuple(map(float, words[1:5]))
        elif words[:1] == ["pin"]:
            pins.setdefault(words[1], []).append((words[3], tuple(map(float, words[4:8]))))
    if die is None or notch is None or not pins:
        sys.exit("FAIL: %s lacks the die, the notch or the pins" % path)
    return die, notch, pins


def inside(point, box):
    x, y = point
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gds_path, facts_path = sys.argv[1:]
    die, notch, pins = read_facts(facts_path)

    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "cbr_slice":
        sys.exit("FAIL: %s has top cells %s, not cbr_slice alone" % (gds_path, [cell.name for cell in tops]))
    top = tops[0]
    dbu = layout.dbu

    def index(layer, datatype):
        return layout.find_layer(layer, datatype)

    # die outline
    outline = index(*OUTLINE)
    boxes = [shape.dbbox() for shape in top.shapes(outline).each()] if outline is not None else []
    if len(boxes) != 1:
        fail("top cell has %d outline shapes on %d/%d, not 1" % (len(boxes), *OUTLINE))
    else:
        box = boxes[0]
        found = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b) > TOLERANCE for a, b in zip(found, die)):
            fail("outline %s differs from the layout's die %s" % (found, die))
    if top.dbbox().width() > die[2] - die[0] + TOLERANCE or top.dbbox().height() > die[3] - die[1] + TOLERANCE:
        fail("drawn shapes %s reach beyond the die %s" % (top.dbbox(), die))

    # pins and their labels
    pin_shapes = {}
    labels = {}
    for name, layer in METALS.items():
        pin_index = index(layer, PIN_DATATYPE)
        if pin_index is not None:
            pin_shapes[name] = [shape.dbbox() for shape in top.shapes(pin_index).each() if shape.is_box() or shape.is_polygon()]
        for datatype in LABEL_DATATYPES:
            label_index = index(layer, datatype)
            if label_index is None:
                continue
            for shape in top.shapes(label_index).each(db.Shapes.STexts):
                text = shape.dtext
                labels.setdefault(text.string, []).append((name, (text.x, text.y)))
    for name, shapes in pins.items():
        for layer, box in shapes:
            drawn = [(found.left, found.bottom, found.right, found.top) for found in pin_shapes.get(layer, [])]
            if not any(covers(found, box) for found in drawn):
                fail("pin %s has no %s pin shape over %s" % (name, layer, box))
        if not any(layer == label_layer and any(inside(point, box) for _, box in shapes)
                   for layer in {layer for layer, _ in shapes}
                   for label_layer, point in labels.get(name, [])):
            fail("pin %s has no label on its shapes" % name)
    for name in labels:
        if name not in pins:
            fail("label %s names no port of the layout" % name)

    # notch: nothing below M8, and the M9 straps across it
    notch_box = db.Box(*(round(value / dbu) for value in notch)).enlarged(-1, -1)
    for name, layer in list(METALS.items()) + list(VIAS.items()):
        shapes = 0
        for datatype in (0, PIN_DATATYPE):
            layer_index = index(layer, datatype)
            if layer_index is None:
                continue
            iterator = top.begin_shapes_rec_overlapping(layer_index, notch_box)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        if name == "M9":
            if not shapes:
                fail("no M9 strap crosses the notch")
        elif name not in ("M8", "V8") and shapes:
            fail("%d shapes on %s lie in the notch" % (shapes, name))

    # memories as outlines only
    for memory in MEMORIES:
        cell = layout.cell(memory)
        if cell is None:
            fail("memory cell %s is missing" % memory)
            continue
        drawn = [layout.get_info(layer_index) for layer_index in layout.layer_indexes() if not cell.shapes(layer_index).is_empty()]
        if [(info.layer, info.datatype) for info in drawn] != [OUTLINE]:
            fail("memory cell %s holds layers %s, not its outline alone" % (memory, [str(info) for info in drawn]))

    print("gds: die %.2f x %.2f um, %d ports with pin shapes and labels, %d labels" %
          (die[2] - die[0], die[3] - die[1], len(pins), sum(len(found) for found in labels.values())))
    if failures:
        print("check_gds: %d failures" % len(failures))
        sys.exit(1)
    print("check_gds: GDS agrees with the layout")


if __name__ == "__main__":
    main()
