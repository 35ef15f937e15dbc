#!/usr/bin/env python3
import re
import sys

lef_path, def_path, tech_path = sys.argv[1:4]
failures = []

# abstract
lef = open(lef_path).read()
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
lef_pins = {}
for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S):
    name, body = match.groups()
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = None
    for line in body.split("\n"):
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        if words and words[0] == "RECT":
            lef_pins[name] = (layer, tuple(round(float(v), 3) for v in words[1:5]))
obstructions = []
layer = None
for line in lef[lef.index("\n  OBS"):].split("\n"):
    words = line.split()
    if words and words[0] == "LAYER":
        layer = words[1]
    if words and words[0] == "RECT":
        obstructions.append((layer, tuple(float(v) for v in words[1:5])))

# layout
layout = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout).groups()]
def_pins = {}
def_nets = {}
section = layout[layout.index("\nPINS"):layout.index("END PINS")]
for entry in section.split("\n    - ")[1:]:
    name = entry.split()[0].replace("\\", "")
    if "+ SPECIAL" in entry:
        continue
    shape = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    layer, x0, y0, x1, y1 = shape.groups()
    x, y = int(place.group(1)), int(place.group(2))
    if place.group(3) != "N":
        failures.append(f"{name}: pin orientation {place.group(3)} is not read here")
    box = tuple(round(v / units, 3) for v in (x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    def_pins[name] = (layer, box)
    def_nets[re.search(r"\+ NET (\S+)", entry).group(1)] = name

def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]

# size and pins
if (width, height) != (round(die[2] - die[0], 3), round(die[3] - die[1], 3)):
    failures.append(f"size {width} x {height} against the die {die}")
for name in sorted(set(lef_pins) ^ set(def_pins)):
    failures.append(f"{name}: pin in only one of abstract and layout")
for name in sorted(set(lef_pins) & set(def_pins)):
    if lef_pins[name] != def_pins[name]:
        failures.append(f"{name}: {lef_pins[name]} in the abstract, {def_pins[name]} in the layout")

# every pin free of obstructions on its own layer
south = [name for name, (layer, box) in lef_pins.items() if box[1] == 0.0]
if len(south) != len(lef_pins):
    failures.append(f"{len(lef_pins) - len(south)} signal pins off the south edge")
for name, (layer, box) in lef_pins.items():
    for obstruction_layer, obstruction in obstructions:
        if obstruction_layer == layer and overlaps(box, obstruction):
            failures.append(f"{name}: {layer} obstruction {obstruction} covers the pin")
            break

def subtract(box, cut):
    if not overlaps(box, cut):
        return [box]
    pieces = []
    x0, y0, x1, y1 = box
    if cut[0] > x0:
        pieces.append((x0, y0, cut[0], y1))
    if cut[2] < x1:
        pieces.append((cut[2], y0, x1, y1))
    mid0, mid1 = max(x0, cut[0]), min(x1, cut[2])
    if cut[1] > y0:
        pieces.append((mid0, y0, mid1, cut[1]))
    if cut[3] < y1:
        pieces.append((mid0, cut[3], mid1, y1))
    return pieces


# metal in the open part of a pin layer, other than a pin's own wire
pin_layers = {layer for layer, box in lef_pins.values()}
half_width = {}
vias = {}
tech = open(tech_path).read()
for match in re.finditer(r"\nLAYER (M\d+)\n(.*?)\nEND \1", tech, re.S):
    half_width[match.group(1)] = float(re.search(r"\n\s*WIDTH ([\d.]+)", match.group(2)).group(1)) / 2
for match in re.finditer(r"\nVIA (\S+) DEFAULT(.*?)\nEND \1", tech, re.S | re.I):
    layer = None
    for line in match.group(2).split("\n"):
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        if words and words[0] == "RECT" and layer.startswith("M"):
            vias.setdefault(match.group(1), []).append((layer, tuple(float(v) for v in words[1:5])))


def shapes(line):
    match = re.search(r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (\d+) (\d+) \)(.*)", line)
    if not match:
        return []
    layer, rest = match.group(1), match.group(4)
    x0, y0 = int(match.group(2)) / units, int(match.group(3)) / units
    patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
    if patch:
        dx0, dy0, dx1, dy1 = (int(v) / units for v in patch.groups())
        return [(layer, (x0 + dx0, y0 + dy0, x0 + dx1, y0 + dy1))]
    end = re.match(r" \( ([\d*]+) ([\d*]+) \)", rest)
    if end:
        x1 = x0 if end.group(1) == "*" else int(end.group(1)) / units
        y1 = y0 if end.group(2) == "*" else int(end.group(2)) / units
        w = half_width[layer]
        return [(layer, (min(x0, x1) - w, min(y0, y1) - w, max(x0, x1) + w, max(y0, y1) + w))]
    via = re.match(r" (\S+)", rest)
    if via and via.group(1) in vias:
        return [(layer, (x0 + a, y0 + b, x0 + c, y0 + d)) for layer, (a, b, c, d) in vias[via.group(1)]]
    return []


section = layout[layout.index("\nNETS"):layout.index("END NETS")]
exposed = 0
for entry in section.split("\n    - ")[1:]:
    net = entry.split()[0]
    own = def_pins.get(def_nets.get(net, ""), (None, None))
    for line in entry.split("\n"):
        for layer, box in shapes(line):
            if layer not in pin_layers:
                continue
            left = [box]
            for obstruction_layer, obstruction in obstructions:
                if obstruction_layer == layer:
                    left = [piece for part in left for piece in subtract(part, obstruction)]
            left = [part for part in left if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]
            if not left:
                continue
            if own[0] == layer and all(part[0] < own[1][2] + 0.001 and part[2] > own[1][0] - 0.001 for part in left):
                continue
            exposed += 1
            if exposed <= 5:
                failures.append(f"{net}: {layer} shape {box} lies outside every obstruction")

print(f"abstract {width} x {height} um, {len(lef_pins)} signal pins, {len(south)} on the south edge, "
      f"{len(obstructions)} obstructions, {exposed} exposed shapes")
for failure in failures[:40]:
    print("fail:", failure)
print("abstract:", "PASS" if not failures else f"FAIL ({len(failures)})")
sys.exit(1 if failures else 0)
