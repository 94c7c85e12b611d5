import os
import re
import sys

import klayout.db as db

lef_file = os.environ["ABSTRACT_LEF"]
def_file = os.environ["ABSTRACT_DEF"]
gds_file = os.environ["ABSTRACT_GDS"]

metal_layers = {f"M{index}": (index * 10 if index > 2 else 18 + index, 0) for index in range(1, 10)}
failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}")
    if not ok:
        failures += 1


def finish():
    print(f"abstract: {failures} failed")
    sys.exit(1 if failures else 0)


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


# obstructions and size of the abstract
size = None
obstructions = {}
rule_widths = {}
in_obs = False
layer = None
unparsed = []
with open(lef_file) as lef:
    for number, line in enumerate(lef, 1):
        words = line.split()
        if not words:
            continue
        if not in_obs:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words == ["OBS"]:
                in_obs = True
            continue
        if words == ["END"]:
            in_obs = False
        elif words[0] == "LAYER" and words[-1] == ";" and len(words) in (3, 5):
            if len(words) == 5 and words[2] != "DESIGNRULEWIDTH":
                unparsed.append(f"line {number}: {line.strip()}")
            layer = words[1]
            obstructions.setdefault(layer, [])
            if len(words) == 5:
                rule_widths[layer] = float(words[3])
        elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer is not None:
            obstructions[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            unparsed.append(f"line {number}: {line.strip()}")

if size is None or not obstructions or unparsed:
    result("lef", False, f"no SIZE or OBS, or {len(unparsed)} lines not understood {unparsed[:3]}")
    finish()
result("lef", True, f"{size[0]} x {size[1]} um, obstructions on {len(obstructions)} layers")

# reserved bands of the layout
with open(def_file) as layout_def:
    text = layout_def.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
if units is None or blockages is None:
    result("bands", False, "no UNITS or BLOCKAGES in the layout")
    finish()
def_units = int(units.group(1))
bands = []
for line in blockages.group(1).splitlines():
    match = re.fullmatch(r"\s*- LAYER M7 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
    if match:
        bands.append(tuple(int(value) / def_units for value in match.groups()))
    elif line.strip():
        result("bands", False, f"blockage not understood: {line.strip()}")
        finish()
bands.sort()
if not bands:
    result("bands", False, "no M7 bands in the layout")
    finish()
lefts = [band[0] for band in bands]
periods = sorted({round(right - left, 3) for left, right in zip(lefts[1:], lefts[2:])})
widths = sorted({round(band[2] - band[0], 3) for band in bands})
result("bands", len(periods) == 1,
       f"{len(bands)} bands, first {bands[0][0]:.3f} to {bands[0][2]:.3f} um, period {periods} um, widths {widths} um")

layout = db.Layout()
layout.read(gds_file)
dbu = layout.dbu
top = layout.top_cell()


def region_of(rects):
    region = db.Region()
    for x_low, y_low, x_high, y_high in rects:
        region.insert(db.Box(round(x_low / dbu), round(y_low / dbu), round(x_high / dbu), round(y_high / dbu)))
    return region.merged()


die = region_of([(0.0, 0.0, size[0], size[1])])
band_region = region_of(bands)

# m7 kept clear over the bands
m7_obstruction = region_of(obstructions.get("M7", []))
overlap = m7_obstruction & band_region
result("m7_bands_clear", overlap.is_empty(),
       "no M7 obstruction over a band" if overlap.is_empty()
       else f"{overlap.count()} overlaps, first {box_text(overlap.bbox(), dbu)}")

# every m7 shape of the block obstructed
m7_shapes = db.Region(top.begin_shapes_rec(layout.layer(*metal_layers["M7"]))).merged()
uncovered = m7_shapes - m7_obstruction
result("m7_covered", not m7_shapes.is_empty() and uncovered.is_empty(),
       f"{m7_shapes.count()} M7 shapes, {uncovered.count()} outside the obstructions"
       + ("" if uncovered.is_empty() else f", first {box_text(uncovered.bbox(), dbu)}"))

# wide m7 metal far enough from the bands for the strips' design rule width
wide_spacing = 0.072
rule_width = rule_widths.get("M7")
wide = m7_shapes.sized(-round(0.0165 / dbu)).sized(round(0.0165 / dbu))
near = wide.sized(round(wide_spacing / dbu)) & band_region
result("m7_rule_width", rule_width is not None and rule_width <= 0.032 and near.is_empty(),
       f"design rule width {rule_width} um, {wide.count()} wide M7 shapes, {near.count()} within {wide_spacing} um of a band")

# every other used layer obstructed in full
partial = []
for name, (number, datatype) in metal_layers.items():
    if name == "M7" or top.bbox_per_layer(layout.layer(number, datatype)).empty():
        continue
    missing = die - region_of(obstructions.get(name, []))
    if not missing.is_empty():
        partial.append(name)
result("other_layers", not partial,
       "every other used metal obstructed over the whole block" if not partial
       else f"not obstructed in full: {' '.join(partial)}")

finish()
