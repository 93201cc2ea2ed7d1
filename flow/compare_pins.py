#!/usr/bin/env python3
# Pins of two hand-off folders compared: abstract outline, pins, pin shapes, obstructions on the pin layers, and the pin order
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", type=pathlib.Path, help="hand-off folder of the base revision")
parser.add_argument("other", type=pathlib.Path, help="hand-off folder of the revision that must keep its pins")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read_abstract(path):
    """Outline, pins and obstructions of the one macro in a LEF file."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstructions = False
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                raise SystemExit(f"{path}:{number}: unread shape '{line.strip()}'")
            rectangle = tuple(round(float(value), 3) for value in words[1:])
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(rectangle)
            elif pin is not None:
                pin["shapes"].append((layer, rectangle))
            else:
                raise SystemExit(f"{path}:{number}: shape outside a pin or the obstructions")
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise SystemExit(f"{path}:{number}: {words[0]} shapes are not compared")
    if macro["size"] is None or not macro["pins"]:
        raise SystemExit(f"{path}: no macro outline or pins")
    return macro


def read_order(path):
    """Pin, edge, position and layer of each line of a pin order file, in file order."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not re.fullmatch(r"-?\d+(\.\d+)?", words[2]):
            raise SystemExit(f"{path}:{number}: unread line '{line}'")
        rows.append((words[0], words[1], float(words[2]), words[3]))
    if not rows:
        raise SystemExit(f"{path}: no pins")
    return rows


def shapes_text(shapes):
    return ", ".join(f"{layer} ({' '.join(f'{value:g}' for value in rectangle)})" for layer, rectangle in shapes)


def compare_names(view, base_names, other_names):
    missing = sorted(set(base_names) - set(other_names))
    added = sorted(set(other_names) - set(base_names))
    if missing:
        fail(f"{view}: {arguments.other} lacks {', '.join(missing)}")
    if added:
        fail(f"{view}: {arguments.other} adds {', '.join(added)}")


# Abstracts
base = read_abstract(arguments.base / "cfr.lef")
other = read_abstract(arguments.other / "cfr.lef")
if base["size"] != other["size"]:
    fail(f"cfr.lef: outline {other['size'][0]:g} x {other['size'][1]:g} um, the base {base['size'][0]:g} x {base['size'][1]:g} um")
compare_names("cfr.lef pins", base["pins"], other["pins"])
for name in sorted(set(base["pins"]) & set(other["pins"])):
    base_pin, other_pin = base["pins"][name], other["pins"][name]
    for key in ("direction", "use"):
        if base_pin[key] != other_pin[key]:
            fail(f"cfr.lef pin {name}: {key} {other_pin[key]}, the base {base_pin[key]}")
    if sorted(base_pin["shapes"]) != sorted(other_pin["shapes"]):
        fail(f"cfr.lef pin {name}: shapes {shapes_text(sorted(other_pin['shapes']))}, "
             f"the base {shapes_text(sorted(base_pin['shapes']))}")

# Obstructions on every layer that a pin of either abstract uses
pin_layers = sorted({layer for macro in (base, other) for pin in macro["pins"].values() for layer, _ in pin["shapes"]})
for layer in pin_layers:
    base_boxes = sorted(base["obstructions"].get(layer, []))
    other_boxes = sorted(other["obstructions"].get(layer, []))
    if base_boxes != other_boxes:
        fail(f"cfr.lef obstructions on {layer}: {len(other_boxes)} shapes, "
             f"{len(set(other_boxes) - set(base_boxes))} of them not in the base's {len(base_boxes)}")

# Pin order
base_order = read_order(arguments.base / "cfr_pins.txt")
other_order = read_order(arguments.other / "cfr_pins.txt")
compare_names("cfr_pins.txt pins", [row[0] for row in base_order], [row[0] for row in other_order])
base_rows = {row[0]: row for row in base_order}
other_rows = {row[0]: row for row in other_order}
for name in sorted(set(base_rows) & set(other_rows)):
    if base_rows[name] != other_rows[name]:
        fail(f"cfr_pins.txt pin {name}: {' '.join(str(value) for value in other_rows[name][1:])}, "
             f"the base {' '.join(str(value) for value in base_rows[name][1:])}")
common = set(base_rows) & set(other_rows)
if not failures and [row[0] for row in base_order if row[0] in common] != [row[0] for row in other_order if row[0] in common]:
    fail("cfr_pins.txt: the pins stand in another order")

signal_pins = sum(1 for pin in base["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
if failures:
    print(f"pins check: {len(failures)} differences between {arguments.base} and {arguments.other}")
    sys.exit(1)
print(f"pins check: {arguments.other} keeps the outline {base['size'][0]:g} x {base['size'][1]:g} um, "
      f"{len(base['pins'])} pins ({signal_pins} signal) with their shapes on {', '.join(pin_layers)}, "
      f"the obstructions on those layers and the order of {len(base_order)} pins of {arguments.base}")
