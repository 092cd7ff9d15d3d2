import argparse
import fnmatch
import sys

import klayout.db as db

METALS = {f"M{index}": number for index, number in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], 1)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
TOLERANCE = 0.0005

# pin sides as flow/pins.tcl places them
SIDES = [
    ("west", ["tone_*"]),
    ("east", ["res_*", "apb_*", "pclk", "presetn"]),
    ("north", ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
]


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "PORT", "LIBRARY"):
            continue
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "FOREIGN":
            macro["foreign"] = words[1:]
        elif keyword == "CLASS":
            macro["class"] = words[1]
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = macro["pins"].setdefault(words[1], {"shapes": []})
            section = "pin"
        elif keyword in ("DIRECTION", "USE") and section == "pin":
            pin[keyword.lower()] = words[1]
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5:
            box = tuple(float(word) for word in words[1:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obstruction":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                raise SystemExit(f"FAIL {path}:{number}: RECT outside a pin or obstruction")
        elif keyword == "END":
            if len(words) == 1 and section == "obstruction":
                section = None
            elif len(words) == 2 and section == "pin" and words[1] == next(reversed(macro["pins"])):
                section = None
        else:
            raise SystemExit(f"FAIL {path}:{number}: unread line {raw.strip()!r}")
    if "size" not in macro or not macro["pins"]:
        raise SystemExit(f"FAIL {path}: no macro size or pins")
    return macro


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu
    shapes = {}
    labels = []
    for layer, number in METALS.items():
        for datatype, kind in ((0, "drawn"), (PIN_DATATYPE, "pin")):
            index = layout.find_layer(number, datatype)
            found = []
            if index is not None and (kind == "pin" or layer in SUPPLY_LAYERS):
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    shape = iterator.shape()
                    if shape.is_box() or shape.is_polygon() or shape.is_path():
                        box = shape.bbox().transformed(iterator.trans())
                        found.append((box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
                    iterator.next()
            shapes[layer, kind] = found
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text_trans.disp
                    labels.append((shape.text_string, layer, point.x * scale, point.y * scale))
    box = top.bbox()
    return top.name, (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale), shapes, labels


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def inside(point, box):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
arguments = parser.parse_args()

macro = read_lef(arguments.lef)
cell, extent, shapes, labels = read_gds(arguments.gds)
failures = []
width, height = macro["size"]

# outline
if macro.get("name") != cell or macro.get("foreign", [None])[0] != cell:
    failures.append(f"FAIL outline: LEF macro {macro.get('name')} against GDS cell {cell}")
if macro.get("class") != "BLOCK":
    failures.append(f"FAIL outline: class {macro.get('class')}")
if not same((0, 0, width, height), extent):
    failures.append(f"FAIL outline: LEF size {width} x {height} against GDS extent {extent}")

# signal pins against the GDS pin shapes and labels
signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
labelled = {}
for text, layer, x, y in labels:
    if text in SUPPLIES:
        continue
    owner = [box for box in shapes[layer, "pin"] if inside((x, y), box)]
    if len(owner) != 1:
        failures.append(f"FAIL pin {text}: its GDS label on {layer} lies in {len(owner)} pin shapes")
        continue
    labelled.setdefault(text, []).append((layer, owner[0]))
for name in sorted(set(labelled) - set(signals)):
    failures.append(f"FAIL pin {name}: in the GDS, not in the LEF")
for name, pin in sorted(signals.items()):
    if pin.get("use") != "SIGNAL" or pin.get("direction") not in ("INPUT", "OUTPUT"):
        failures.append(f"FAIL pin {name}: use {pin.get('use')}, direction {pin.get('direction')}")
    drawn = labelled.get(name, [])
    if not drawn:
        failures.append(f"FAIL pin {name}: in the LEF, not in the GDS")
        continue
    for layer, box in pin["shapes"]:
        if not any(layer == other and same(box, shape) for other, shape in drawn):
            failures.append(f"FAIL pin {name}: LEF shape {box} on {layer} has no GDS pin shape")
    for layer, shape in drawn:
        if not any(layer == other and same(box, shape) for other, box in pin["shapes"]):
            failures.append(f"FAIL pin {name}: GDS pin shape {shape} on {layer} is not in the LEF")
    for side, patterns in SIDES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            break
    else:
        failures.append(f"FAIL pin {name}: no side in the floorplan")
        continue
    for layer, box in pin["shapes"]:
        edge = {"west": abs(box[0]), "east": abs(box[2] - width), "north": abs(box[3] - height)}[side]
        if edge > TOLERANCE:
            failures.append(f"FAIL pin {name}: not on the {side} edge ({box} on {layer})")

# supply pins on the M8 and M9 straps
straps = []
for name, use in SUPPLIES.items():
    pin = macro["pins"].get(name)
    if pin is None:
        failures.append(f"FAIL supply {name}: not in the LEF")
        continue
    if pin.get("use") != use:
        failures.append(f"FAIL supply {name}: use {pin.get('use')}")
    layers = {layer for layer, _ in pin["shapes"]}
    if layers != SUPPLY_LAYERS:
        failures.append(f"FAIL supply {name}: on {sorted(layers)}, not on M8 and M9")
    straps += [(name, layer, box) for layer, box in pin["shapes"]]
for layer in sorted(SUPPLY_LAYERS):
    for shape in shapes[layer, "pin"]:
        if not any(layer == other and same(box, shape) for _, other, box in straps):
            failures.append(f"FAIL supply: GDS pin shape {shape} on {layer} is in neither LEF supply pin")
    for shape in shapes[layer, "drawn"]:
        if not any(layer == other and covers(box, shape) for _, other, box in straps):
            failures.append(f"FAIL supply: GDS shape {shape} on {layer} lies outside the LEF supply pins")
for _, layer, box in straps:
    if not any(same(box, shape) for shape in shapes[layer, "pin"]):
        failures.append(f"FAIL supply: LEF strap {box} on {layer} has no GDS pin shape")
for text, layer, x, y in labels:
    if text in SUPPLIES and not any(name == text and other == layer and inside((x, y), box) for name, other, box in straps):
        failures.append(f"FAIL supply {text}: GDS label on {layer} at {x}, {y} is not on a LEF strap of {text}")

# obstructions
for layer in ROUTING_LAYERS:
    if not any(covers(box, (0, 0, width, height)) for box in macro["obstructions"].get(layer, [])):
        failures.append(f"FAIL obstruction: {layer} is not obstructed over the whole outline")
for layer in sorted(SUPPLY_LAYERS & set(macro["obstructions"])):
    failures.append(f"FAIL obstruction: {layer} is obstructed, so the chip's mesh cannot reach the straps")

for failure in failures:
    print(failure)
if failures:
    sys.exit(1)
supplies = ", ".join(f"{name} {sum(1 for owner, _, _ in straps if owner == name)} straps" for name in SUPPLIES)
print(f"LEF agrees with the GDS: {len(signals)} signal pins on their floorplan sides, {supplies} on M8 and M9, "
      f"M1 to M7 obstructed")
