#!/usr/bin/env python3
"""python3 scripts/layout_rules.py DEF: notch keep-out and routing layers of a routed DEF."""
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

# PLL notch at the middle of the north edge, and the layers of each kind of net
NOTCH_WIDTH = 30.0
NOTCH_DEPTH = 25.0
SIGNAL_METALS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_METALS = {"M1", "M2", "M8", "M9"}
# half the widest signal wire, so that an edge inside the notch counts
WIRE_REACH = 0.1

failures = []


def fail(text):
    if len(failures) < 20:
        print("FAIL: " + text)
    failures.append(text)


def read_lefs():
    sizes = {}
    via_layers = {}
    for name in LEF_FILES:
        text = open(os.path.join(PLATFORM_DIR, "lef", name)).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
        for via, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            via_layers[via] = set(re.findall(r"LAYER (\S+) ;", body))
    return sizes, via_layers


def tokens(path):
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                yield word


def main(def_path):
    sizes, via_layers = read_lefs()
    words = tokens(def_path)
    units = 1000.0
    die = None
    section = None
    component_count = 0
    wire_count = 0
    notch = None

    def inside(x0, y0, x1, y1, reach=0.0):
        return (min(x0, x1) - reach < notch[2] and max(x0, x1) + reach > notch[0] and
                min(y0, y1) - reach < notch[3] and max(y0, y1) + reach > notch[1])

    for word in words:
        if word == "UNITS" and section is None:
            next(words), next(words)
            units = float(next(words))
        elif word == "DIEAREA":
            values = []
            for item in words:
                if item == ";":
                    break
                if item not in "()":
                    values.append(float(item) / units)
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            middle = (die[0] + die[2]) / 2
            notch = (middle - NOTCH_WIDTH / 2, die[3] - NOTCH_DEPTH, middle + NOTCH_WIDTH / 2, die[3])
        elif word == "VIAS" and section is None:
            section = "VIAS"
        elif word in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = word
            next(words)
        elif word == "END" and section is not None:
            if next(words) == section:
                section = None
        elif section == "VIAS" and word == "-":
            name = next(words)
            layers = set()
            for item in words:
                if item == ";":
                    break
                if re.fullmatch(r"[MV]\d", item):
                    layers.add(item)
            via_layers[name] = layers
        elif section == "COMPONENTS" and word == "-":
            name = next(words)
            master = next(words)
            statement = []
            for item in words:
                if item == ";":
                    break
                statement.append(item)
            if "PLACED" not in statement and "FIXED" not in statement:
                continue
            at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
            x, y = float(statement[at + 2]) / units, float(statement[at + 3]) / units
            orient = statement[at + 5]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            component_count += 1
            if inside(x, y, x + width, y + height):
                fail("cell %s (%s) lies in the notch" % (name, master))
        elif section in ("NETS", "SPECIALNETS") and word == "-":
            name = next(words)
            special = section == "SPECIALNETS"
            layer = None
            last = None
            shape = None
            expect_layer = False
            routing = False
            for item in words:
                if item == ";":
                    break
                if item in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    expect_layer = True
                    routing = True
                    last = None
                    shape = None
                    continue
                if not routing:
                    continue
                if expect_layer:
                    layer = item
                    expect_layer = False
                    if special:
                        next(words)
                    continue
                if item == "SHAPE":
                    shape = next(words)
                    continue
                if item == "+":
                    continue
                if item == "(":
                    values = []
                    for coordinate in words:
                        if coordinate == ")":
                            break
                        values.append(coordinate)
                    x = last[0] if values[0] == "*" else float(values[0]) / units
                    y = last[1] if values[1] == "*" else float(values[1]) / units
                    if last is not None and layer is not None:
                        wire_count += 1
                        if special:
                            if layer not in SUPPLY_METALS and shape != "DRCFILL":
                                fail("supply net %s has a wire on %s" % (name, layer))
                        elif layer not in SIGNAL_METALS:
                            fail("signal net %s has a wire on %s" % (name, layer))
                        if not special and inside(last[0], last[1], x, y, WIRE_REACH):
                            fail("signal net %s has %s wire in the notch at (%.2f %.2f)" % (name, layer, x, y))
                    last = (x, y)
                    continue
                if item == "RECT" and last is not None:
                    values = [next(words) for _ in range(6)]
                    box = [float(value) / units for value in values if value not in "()"]
                    if not special and inside(last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]):
                        fail("signal net %s has a patch in the notch" % name)
                    continue
                if item in via_layers and last is not None:
                    metals = {layer_name for layer_name in via_layers[item] if layer_name.startswith("M")}
                    if not special and not metals <= SIGNAL_METALS:
                        fail("signal net %s has via %s to %s" % (name, item, " ".join(sorted(metals))))
                    if not special and inside(last[0], last[1], last[0], last[1], WIRE_REACH):
                        fail("signal net %s has a via in the notch at (%.2f %.2f)" % (name, last[0], last[1]))

    if notch is None:
        fail("no die area in %s" % def_path)
    if not component_count:
        fail("no placed components in %s" % def_path)
    if not wire_count:
        fail("no routed wires in %s" % def_path)
    print("layout_rules: %d components, %d wire segments, notch %.2f..%.2f x %.2f..%.2f um" % (
        component_count, wire_count, notch[0], notch[2], notch[1], notch[3]) if notch else "layout_rules: no notch")
    if failures:
        print("layout_rules: %d failures" % len(failures))
        return 1
    print("layout_rules: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
