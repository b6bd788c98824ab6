#!/usr/bin/env python3
# Pin table from the block LEF

import argparse
import re
import sys

BEGIN_MARK = ".. begin pin table"
END_MARK = ".. end pin table"
SIDE_ORDER = ["west", "east", "north", "south"]


def fail(message):
    print(f"pin_table: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, macro_name):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    in_obs = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]

        # Skip everything outside the macro and its obstructions
        if not in_macro:
            if key == "MACRO" and len(words) > 1 and words[1] == macro_name:
                in_macro = True
            continue
        if in_obs:
            if key == "END" and len(words) == 1:
                in_obs = False
            continue
        if key == "OBS":
            in_obs = True
            continue

        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "antenna": {}}
            pins[words[1]] = pin
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
            # One value a pin, without a LAYER qualifier (the abstract's form)
            if len(words) != 3 or words[2] != ";" or not re.fullmatch(r"\d+(\.\d+)?", words[1]):
                fail(f"line {number}: unparsed antenna area in pin {pin['name']}: {raw.strip()}")
            if key in pin["antenna"]:
                fail(f"line {number}: second {key} in pin {pin['name']}")
            pin["antenna"][key] = float(words[1])
        elif key == "LAYER" and pin:
            layer = words[1]
        elif key == "RECT" and pin:
            values = [float(word) for word in words[1:5]]
            if layer is None:
                fail(f"line {number}: RECT of {pin['name']} without a layer")
            pin["shapes"].append((layer, values))
        elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            pin = None
            layer = None
        elif key == "END" and len(words) > 1 and words[1] == macro_name:
            break
        elif key in ("PORT", "END", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE"):
            continue
        elif pin is not None:
            fail(f"line {number}: unparsed line in pin {pin['name']}: {raw.strip()}")

    if not in_macro:
        fail(f"{path} has no MACRO {macro_name}")
    if size is None:
        fail(f"MACRO {macro_name} has no SIZE")
    if not pins:
        fail(f"MACRO {macro_name} has no pins")
    for entry in pins.values():
        if not entry["shapes"]:
            fail(f"pin {entry['name']} has no shape")
        if entry["direction"] is None:
            fail(f"pin {entry['name']} has no direction")
    return size, pins


def side_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    tolerance = 0.001
    if abs(x0) < tolerance:
        return "west"
    if abs(x1 - width) < tolerance:
        return "east"
    if abs(y0) < tolerance:
        return "south"
    if abs(y1 - height) < tolerance:
        return "north"
    return None


def area_text(entry, key):
    value = entry["antenna"].get(key)
    return "--" if value is None else f"{value:.4f}"


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def format_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def build_table(path, macro_name):
    size, pins = read_lef(path, macro_name)
    print(f"pin_table: {len(pins)} pins on a {size[0]:g} x {size[1]:g} um macro", file=sys.stderr)

    # Place every signal pin on its side
    signal_rows = []
    shapes_by_layer = {}
    for entry in pins.values():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if len(entry["shapes"]) != 1:
            fail(f"signal pin {entry['name']} has {len(entry['shapes'])} shapes, one expected")
        layer, rect = entry["shapes"][0]
        side = side_of(rect, size)
        if side is None:
            fail(f"pin {entry['name']} does not touch the boundary")
        x = (rect[0] + rect[2]) / 2
        y = (rect[1] + rect[3]) / 2
        along = y if side in ("west", "east") else x
        shapes_by_layer[layer] = (rect[2] - rect[0], rect[3] - rect[1])
        signal_rows.append((SIDE_ORDER.index(side), along, bit_key(entry["name"]),
                            [entry["name"], entry["direction"].lower(), side, layer, f"{x:.3f}", f"{y:.3f}",
                             area_text(entry, "ANTENNAGATEAREA"), area_text(entry, "ANTENNADIFFAREA")]))
    signal_rows.sort(key=lambda row: (row[0], row[1], row[2]))

    # Sum the supply pins of each net and side
    supply_rows = []
    for entry in sorted(pins.values(), key=lambda item: item["name"]):
        if entry["use"] not in ("POWER", "GROUND"):
            continue
        by_side = {}
        for layer, rect in entry["shapes"]:
            side = side_of(rect, size)
            if side is None:
                fail(f"supply shape of {entry['name']} does not touch the boundary")
            by_side.setdefault((side, layer), []).append(rect)
        for (side, layer), rects in sorted(by_side.items(), key=lambda item: SIDE_ORDER.index(item[0][0])):
            centres = sorted((rect[1] + rect[3]) / 2 for rect in rects)
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            pitch = ", ".join(f"{value:g}" for value in sorted(pitches)) if pitches else "--"
            strap = rects[0][3] - rects[0][1]
            supply_rows.append([entry["name"], side, layer, str(len(rects)), f"{strap:g}",
                                f"{centres[0]:.3f}", f"{centres[-1]:.3f}", pitch])

    print(f"pin_table: {len(signal_rows)} signal pins, {len(supply_rows)} supply groups", file=sys.stderr)

    # Write the tables
    lines = [BEGIN_MARK, "", f"Generated by scripts/pin_table.py from the LEF of {macro_name}. Do not edit.", ""]
    lines += format_table(["Pin", "Dir", "Side", "Layer", "x (um)", "y (um)", "Gate (um2)", "Diff. (um2)"],
                          [row[3] for row in signal_rows])
    lines.append("")
    shape_text = ", ".join(f"{layer} {width:g} by {height:g} um"
                           for layer, (width, height) in sorted(shapes_by_layer.items()))
    lines.append(f"Positions are pin centres from the lower left corner of the "
                 f"{size[0]:g} x {size[1]:g} um outline. Pin shapes: {shape_text}. "
                 f"Gate and Diff. are the pin's ANTENNAGATEAREA and ANTENNADIFFAREA (-- where the LEF gives none).")
    lines.append("")
    lines += format_table(["Net", "Side", "Layer", "Pins", "Width (um)", "First y (um)", "Last y (um)", "Pitch (um)"],
                          supply_rows)
    lines += ["", END_MARK]
    return lines


def update_document(path, lines):
    text = open(path).read()
    begin = text.find(BEGIN_MARK)
    end = text.find(END_MARK)
    if begin < 0 or end < begin:
        fail(f"{path} has no '{BEGIN_MARK}' ... '{END_MARK}' section")
    text = text[:begin] + "\n".join(lines) + text[end + len(END_MARK):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"pin_table: wrote the table into {path}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="Make the pin table of the integration notes from the block LEF")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="fec_decoder")
    parser.add_argument("--update", metavar="RST", help="replace the marked pin table section of this document")
    arguments = parser.parse_args()

    lines = build_table(arguments.lef, arguments.macro)
    if arguments.update:
        update_document(arguments.update, lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
