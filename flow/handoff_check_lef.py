#!/usr/bin/env python3
"""Check a block's LEF abstract against the pin order written from the same database."""

import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M8"
ABOVE_SUPPLY = ["V8", "M9", "V9", "Pad"]


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    use = None
    layer = None
    section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                section = "pin"
                macro["pins"][pin] = {"use": None, "shapes": []}
            elif keyword == "USE" and section == "pin":
                macro["pins"][pin]["use"] = words[1]
            elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if section is None:
                    raise ValueError(f"{path}:{number}: a rectangle outside a pin or obstruction")
                box = tuple(round(float(value), 3) for value in words[1:5])
                if section == "pin":
                    macro["pins"][pin]["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif keyword == "POLYGON":
                raise ValueError(f"{path}:{number}: polygons are not read")
    if "name" not in macro or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro


def read_pin_order(path):
    size = None
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                found = re.search(r"which is ([\d.]+) x ([\d.]+) um", line)
                if found:
                    size = (float(found.group(1)), float(found.group(2)))
                continue
            words = line.split()
            if words[0] == "pin":
                continue
            if len(words) != 8:
                raise ValueError(f"{path}:{number}: expected 8 fields, found {len(words)}")
            name, direction, edge, layer = words[:4]
            box = tuple(round(float(value), 3) for value in words[4:])
            pins.setdefault(name, {"direction": direction, "edge": edge, "shapes": []})["shapes"].append((layer, box))
    if size is None:
        raise ValueError(f"{path}: no die size in the header")
    return size, pins


def check(lef_path, pins_path):
    failures = []
    macro = read_lef(lef_path)
    size, pins = read_pin_order(pins_path)
    width, height = macro["size"]
    outline = (0.0, 0.0, width, height)

    if macro["size"] != size:
        failures.append(f"LEF size {width} x {height} um, die {size[0]} x {size[1]} um")

    # Obstructions
    for layer in SIGNAL_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes):
            failures.append(f"{layer} is not blocked over the whole outline {outline}")
    for layer in ABOVE_SUPPLY:
        if layer in macro["obstructions"]:
            failures.append(f"{layer} is blocked, above the supply layer {SUPPLY_LAYER}")

    # Pin layers
    for name, pin in sorted(macro["pins"].items()):
        supply = pin["use"] in ("POWER", "GROUND")
        allowed = [SUPPLY_LAYER] if supply else SIGNAL_LAYERS
        for layer, box in pin["shapes"]:
            if layer not in allowed:
                failures.append(f"pin {name} has a shape on {layer}, outside {allowed[0]} to {allowed[-1]}")
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")

    # Pins against the database
    for name in sorted(macro["pins"].keys() - pins.keys()):
        failures.append(f"pin {name} is in the LEF but not in the pin order")
    for name in sorted(pins.keys() - macro["pins"].keys()):
        failures.append(f"pin {name} is in the pin order but not in the LEF")
    for name in sorted(macro["pins"].keys() & pins.keys()):
        if sorted(macro["pins"][name]["shapes"]) != sorted(pins[name]["shapes"]):
            failures.append(f"pin {name}: LEF {sorted(macro['pins'][name]['shapes'])[:2]}, "
                            f"database {sorted(pins[name]['shapes'])[:2]}")

    layers = sorted({layer for pin in macro["pins"].values() for layer, box in pin["shapes"]})
    print(f"{lef_path}: {len(macro['pins'])} pins on {', '.join(layers)}; "
          f"blocked: {', '.join(sorted(macro['obstructions']))}")
    return failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_check_lef.py BLOCK.lef BLOCK_pins.txt")
    try:
        failures = check(sys.argv[1], sys.argv[2])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"LEF check: {len(failures)} failures")
        sys.exit(1)
    print("LEF check: pass")


if __name__ == "__main__":
    main()
