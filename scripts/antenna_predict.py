#!/usr/bin/env python3
# Gate antenna ratios from a routed DEF
#
# The stricter reading of the kit's antenna deck (scripts/antenna_strict.py) counts, layer by layer from the gate's
# own layer up, the metal that the gate reaches through that layer and below, and sets a stage to zero only once a
# diffusion of over 0.16 um2 (a driver, a tie or a diode) is reached. The LEFs give each input's gate area and the
# layer where the gate joins the pin, and the SRAM kit's LEF the macro's own cumulative ratio (ANTENNAMAXAREACAR).
# A route that climbs to Metal4 or Metal5 at its driver and comes down in stages to a gate leaves the gate with all
# the lower metal before a diffusion joins. The router's own repair counts a driver's diffusion wherever it joins,
# so it does not see this. This script predicts the strict reading of every gate of every routed net and lists those
# at or over a limit. On run demod-r22's final DEF it gave the three SRAM pins that the deck flags within 1.2 of
# the deck's figures (268.6 against 267.4, 221.6 against 220.95, 205.9 against 205.2), and four unflagged ones
# within 2.4 (the prediction runs high); on a reroute of it, a port's input buffer at 234.3 against 233.8. Run
# demod-r24's deck reading flagged five gates on nets that standard cells drive, which the script did not read then.

import argparse
import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_INDEX = {name: index + 1 for index, name in enumerate(LAYERS)}
WIDTH = {1: 0.16, 2: 0.2, 3: 0.2, 4: 0.2, 5: 0.2, 6: 1.64, 7: 2.0}
VIA_LOWER = {"via1": 1, "via2": 2, "via3": 3, "via4": 4, "topvia1": 5, "topvia2": 6, "via5": 5, "via6": 6}


def progress(text):
    print(f"antenna_predict: {text}", file=sys.stderr, flush=True)


def read_lef(path, macros):
    macro = pin = name = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = macros.setdefault(words[1], {"size": None, "pins": {}})
            pin = None
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            name = words[1]
            pin = macro["pins"].setdefault(name, {"direction": None, "rects": [], "gate": None, "car": 0.0})
            layer = None
        elif pin is None:
            continue
        elif key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "ANTENNAGATEAREA" and len(words) >= 4:
            pin["gate"] = (float(words[1]), LAYER_INDEX[words[3]])
        elif key == "ANTENNAMAXAREACAR":
            pin["car"] = max(pin["car"], float(words[1]))
        elif key == "LAYER":
            layer = LAYER_INDEX.get(words[1])
        elif key == "RECT" and layer:
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif key == "END" and len(words) > 1 and words[1] == name:
            pin = None


def transform(component, macros, x, y):
    master, origin_x, origin_y, orientation = component
    width, height = macros[master]["size"]
    if orientation == "N":
        return origin_x + x, origin_y + y
    if orientation == "FS":
        return origin_x + x, origin_y + height - y
    if orientation == "S":
        return origin_x + width - x, origin_y + height - y
    if orientation == "FN":
        return origin_x + width - x, origin_y + y
    if orientation == "W":
        return origin_x + height - y, origin_y + x
    if orientation == "E":
        return origin_x + y, origin_y + width - x
    if orientation == "FW":
        return origin_x + y, origin_y + x
    if orientation == "FE":
        return origin_x + height - y, origin_y + width - x
    raise SystemExit(f"antenna_predict: orientation {orientation} not handled")


def place_rect(component, macros, rect):
    layer, x1, y1, x2, y2 = rect
    a = transform(component, macros, x1, y1)
    b = transform(component, macros, x2, y2)
    return (layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def inside(point, rect):
    return rect[1] <= point[0] <= rect[3] and rect[2] <= point[1] <= rect[4]


def route_shapes(block, units):
    """Wire rectangles and via points {lower layer, x, y} of one DEF net"""
    shapes = []
    vias = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        match = re.match(r"\s*(\S+)", segment)
        layer = LAYER_INDEX.get(match.group(1)) if match else None
        if layer is None:
            continue
        points = []
        for x, y, extension in re.findall(r"\( (\S+) (\S+)(?: (\S+))? \)", segment):
            px = points[-1][0] if x == "*" else int(x) / units
            py = points[-1][1] if y == "*" else int(y) / units
            points.append((px, py, WIDTH[layer] / 2 if not extension else int(extension) / units))
        if not points:
            continue
        rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", segment)
        if rect:
            x, y = points[0][0], points[0][1]
            d = [int(value) / units for value in rect.groups()]
            shapes.append((layer, x + d[0], y + d[1], x + d[2], y + d[3]))
            continue
        rest = segment[segment.rfind(")") + 1:].split()
        if len(points) == 1 and rest:
            lower = VIA_LOWER.get(rest[0].split("_")[0].lower())
            if lower:
                vias.append((lower, points[0][0], points[0][1]))
            continue
        half = WIDTH[layer] / 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = sorted([(y1, e1), (y2, e2)])
                shapes.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                low, high = sorted([(x1, e1), (x2, e2)])
                shapes.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
    # Via pads on both layers
    for lower, x, y in vias:
        for layer in (lower, lower + 1):
            shapes.append((layer, x - 0.1, y - 0.1, x + 0.1, y + 0.1))
    return shapes, vias


def connections(shapes, vias):
    """Pairs of shapes that touch on one layer or meet at a via between two layers"""
    by_layer = {}
    for index, shape in enumerate(shapes):
        by_layer.setdefault(shape[0], []).append(index)
    pairs = []
    for members in by_layer.values():
        members.sort(key=lambda index: shapes[index][1])
        for position, a in enumerate(members):
            for b in members[position + 1:]:
                if shapes[b][1] > shapes[a][3]:
                    break
                if touch(shapes[a], shapes[b]):
                    pairs.append((a, b))
    for lower, x, y in vias:
        below = [index for index in by_layer.get(lower, []) if inside((x, y), shapes[index])]
        above = [index for index in by_layer.get(lower + 1, []) if inside((x, y), shapes[index])]
        pairs.extend((a, b) for a in below for b in above)
    return pairs


def labels_up_to(shapes, pairs, top):
    """Component label of each shape on layers up to top, joined only through such layers"""
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for a, b in pairs:
        if shapes[a][0] <= top and shapes[b][0] <= top:
            parent[root(a)] = root(b)
    return [root(index) if shape[0] <= top else None for index, shape in enumerate(shapes)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                      match.group(5))
    missing = {master for master, *rest in components.values() if master not in macros}
    if missing:
        raise SystemExit(f"antenna_predict: no LEF for {', '.join(sorted(missing)[:5])}")

    # Predict each input of each routed net
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    inputs = 0
    over = []
    for block in nets.split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match:
            continue
        pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]) if inst in components]
        gate_pins = [(inst, pin) for inst, pin in pins if macros[components[inst][0]]["pins"][pin]["direction"] == "INPUT"
                     and macros[components[inst][0]]["pins"][pin]["gate"]]
        if not gate_pins:
            continue
        protectors = [(inst, pin) for inst, pin in pins if macros[components[inst][0]]["pins"][pin]["direction"] == "OUTPUT"
                      or components[inst][0].startswith("sg13g2_antenna")]
        shapes, vias = route_shapes(block, units)
        if not shapes:
            continue
        protector_rects = [place_rect(components[inst], macros, rect) for inst, pin in protectors
                           for rect in macros[components[inst][0]]["pins"][pin]["rects"]]
        gates = []
        for inst, pin in gate_pins:
            figures = macros[components[inst][0]]["pins"][pin]
            rects = [place_rect(components[inst], macros, rect) for rect in figures["rects"]]
            gates.append((inst, pin, figures, rects))

        # Shapes that join a protector, and the gates whose pins each shape touches
        protected = [any(touch(shape, rect) for rect in protector_rects) for shape in shapes]
        touched = [[number for number, gate in enumerate(gates) if any(touch(shape, rect) for rect in gate[3])]
                   for shape in shapes]
        pairs = connections(shapes, vias)
        labels = [labels_up_to(shapes, pairs, top) for top in range(1, len(LAYERS) + 1)]

        for number, (inst, pin, figures, pin_rects) in enumerate(gates):
            inputs += 1
            gate, gate_layer = figures["gate"]
            ratio = figures["car"]
            join = None
            for top in range(gate_layer, len(LAYERS) + 1):
                label = labels[top - 1]
                reach = {label[index] for index in range(len(shapes)) if label[index] is not None and number in touched[index]}
                found = [index for index in range(len(shapes)) if label[index] in reach]
                if any(protected[index] for index in found):
                    join = top
                    break
                # Every gate that the same metal reaches shares it
                sharing = {other for index in found for other in touched[index] if gates[other][2]["gate"][1] <= top}
                area = sum(gates[other][2]["gate"][0] for other in sharing)
                metal = sum((shapes[index][3] - shapes[index][1]) * (shapes[index][4] - shapes[index][2])
                            for index in found if shapes[index][0] == top)
                ratio += metal / max(area, gate)
            if ratio >= args.limit:
                over.append((ratio, match.group(1), inst, pin, LAYERS[join - 1] if join else "none"))
    if not inputs:
        raise SystemExit("antenna_predict: no routed input in the DEF")
    for ratio, net, inst, pin, join in sorted(over, reverse=True):
        print(f"{ratio:.1f} {net} {inst} {pin} {join}")
    progress(f"{inputs} inputs read, {len(over)} at or over a ratio of {args.limit:.0f}")


if __name__ == "__main__":
    main()
