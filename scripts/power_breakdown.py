import argparse
import collections
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--run", required=True, help="the sign-off run's folder, build/signoff/CONFIG")
parser.add_argument("--instances", help="instance report, if not the run's own")
parser.add_argument("--session", required=True, help="folder of the clock pin session")
parser.add_argument("--hold", required=True, help="folder of the hold report")
parser.add_argument("--settings", required=True, help="the configuration's sign-off TOML")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tolerance-mw", type=float, default=0.01)
parser.add_argument("--tolerance-um2", type=float, default=0.01)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD_NAME = re.compile(r"^(hold\d+|eco\d*_hold_\d+)$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
DESIGN_REPAIR = re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$")
SETUP_REPAIR = re.compile(r"^rebuffer\d+$")
FLAT_LOGIC = re.compile(r"^(_\d+_|remap\d+|eco\d+__\d+_)$")
CORNERS = ("SS", "TT", "FF")
STATES = ("extracted", "estimate", "bypassed")
HOLD_MODES = ("func", "shift")
HOLD_CLASSES = ["scan shift", "scan enable", "register to register, one unit", "register to register, two units",
                "macro pins", "input port to register", "register to output port", "clock-gate enable",
                "other checks", "untimed"]
HOLD_SHORT = {"scan shift": "HS", "scan enable": "HE", "register to register, one unit": "HR1",
              "register to register, two units": "HR2", "macro pins": "HM", "input port to register": "HI",
              "register to output port": "HO", "clock-gate enable": "HG", "other checks": "HX", "untimed": "HU"}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, columns):
    rows = []
    with open(need(path)) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path} line {number}: {len(fields)} fields, expected {columns}")
            rows.append(fields)
    return rows


# run figures
with open(need(os.path.join(arguments.run, "report.json"))) as channel:
    figures = json.load(channel).get("figures", {})
wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
          "cell_area_um2", "macro_area_um2"]
for name in wanted:
    if not isinstance(figures.get(name), (int, float)):
        fail(f"{arguments.run}/report.json has no figure {name}")

# stated macro power, through the includes of the settings
macro_mw = {}
settings = arguments.settings
seen = set()
while settings and settings not in seen:
    seen.add(settings)
    with open(need(settings), "rb") as channel:
        data = tomllib.load(channel)
    macro_mw.update(data.get("power", {}).get("macro_mw", {}))
    settings = data.get("include")
if not macro_mw:
    fail(f"no power.macro_mw in {arguments.settings} or its includes")

# cell sizes and classes from the kit's LEF
lef_area = {}
lef_class = {}
for path in arguments.lef:
    with open(need(path)) as channel:
        text = channel.read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if size is None or kind is None:
            fail(f"{path}: MACRO {name} has no SIZE or CLASS")
        lef_area[name] = float(size.group(1)) * float(size.group(2))
        lef_class[name] = kind.group(1).split()

# instance report
instances_path = arguments.instances or os.path.join(arguments.run, "power", "instances.tsv")
with open(need(instances_path)) as channel:
    header = channel.readline().rstrip("\n").split("\t")
    for column in COLUMNS:
        if column not in header:
            fail(f"{instances_path}: column {column} missing")
    index = [header.index(column) for column in COLUMNS]
    instances = {}
    for number, line in enumerate(channel, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"{instances_path} line {number}: {len(fields)} fields, expected {len(header)}")
        name, cell, *values = (fields[i] for i in index)
        try:
            values = [float(value) * 1e3 for value in values]
        except ValueError:
            fail(f"{instances_path} line {number}: a power figure is not a number")
        if cell not in lef_area:
            fail(f"{instances_path} line {number}: cell {cell} is in none of the LEF files")
        instances[name] = {"cell": cell, "internal": values[0], "switching": values[1], "leakage": values[2],
                           "total": values[3]}
if not instances:
    fail(f"{instances_path} has no instances")

# the report must be the run's, column by column
stated = {name: macro_mw[item["cell"]] for name, item in instances.items() if item["cell"] in macro_mw}
sums = {key: sum(item[key] for item in instances.values()) for key in ("internal", "switching", "leakage", "total")}
for key, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                    ("leakage", "leakage_power_mw")):
    if abs(sums[key] - figures[figure]) > arguments.tolerance_mw:
        fail(f"{key}_w adds up to {sums[key]:.4f} mW, report.json {figure} is {figures[figure]:.4f} mW")
run_total = sums["total"] + sum(stated.values())
if abs(run_total - figures["power_mw"]) > arguments.tolerance_mw:
    fail(f"total_w with {sum(stated.values()):g} mW stated for the macros adds up to {run_total:.4f} mW, "
         f"report.json power_mw is {figures['power_mw']:.4f} mW")

# clock network and registers as the run's clock session grouped them
groups = collections.defaultdict(set)
with open(need(os.path.join(arguments.run, "power", "clocks.log"))) as channel:
    for line in channel:
        if line.startswith("GROUP "):
            _, group, name = line.rstrip("\n").split(" ", 2)
            groups[group].add(name)
if not groups["clock"] or not groups["sequential"]:
    fail(f"{arguments.run}/power/clocks.log has no clock or no sequential group")

# clock pin session: registers in full, then with only their clock pins moving
full = {row[0]: row for row in read_tsv(os.path.join(arguments.session, "registers_full.tsv"), 6)}
clock_only = {row[0]: row for row in read_tsv(os.path.join(arguments.session, "registers_clock.tsv"), 6)}
if set(full) != set(clock_only) or not full:
    fail(f"{arguments.session}: the two register tables name other registers")
flops = {name for name in full if instances.get(name, {}).get("cell") not in macro_mw}
expected = {name for name in groups["sequential"] if instances.get(name, {}).get("cell") not in macro_mw}
if flops != expected:
    fail(f"the clock pin session found {len(flops)} flops, the run's clock session {len(expected)}")
drift = 0.0
for name in flops:
    if name not in instances:
        fail(f"register {name} is not in the instance report")
    drift += abs(float(full[name][5]) * 1e3 - instances[name]["total"])
if drift > arguments.tolerance_mw / 10:
    fail(f"the clock pin session differs from the instance report by {drift:.4f} mW over the flops")
# A flop whose data hardly moves can read up to 0.2 nW more with its data
# still, from the state tables, so 1 nW is allowed above its full figure.
for name in flops:
    clock_internal = float(clock_only[name][2]) * 1e3
    if clock_internal > instances[name]["internal"] + 1e-6 or clock_internal < 0:
        fail(f"flop {name}: clock pin internal power {clock_internal:.6f} mW outside its full figure")
    instances[name]["clock pin"] = clock_internal
    instances[name]["still switching"] = float(clock_only[name][3]) * 1e3
still_switching = sum(instances[name]["still switching"] for name in flops)


# a lane's units are the blocks inside it, every other unit is at the top
def unit(inst):
    parts = inst.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_lane") and len(parts) > 3 and parts[2].startswith("u_"):
        return ".".join(parts[:3])
    if parts[0].startswith("g_lane"):
        return ".".join(parts[:2])
    return parts[0]


# hold buffer classes, as the hold report sorts them
hold_report = need(os.path.join(arguments.hold, "hold_report.txt"))
with open(hold_report) as channel:
    report_text = channel.read()
margin = re.search(r"^hold margin ([0-9.]+) ps", report_text, re.M)
class_rows = re.search(r"^classes\n.*?\n(.*?)^all ", report_text, re.M | re.S)
if margin is None or class_rows is None:
    fail(f"{hold_report}: no hold margin or no class table")
margin = float(margin.group(1))
report_classes = {}
for line in class_rows.group(1).splitlines():
    found = re.match(r"^(\S.*?)\s{2,}(\d+)\s+\d+\s+([0-9.]+)\s", line)
    if not found:
        fail(f"{hold_report}: class line not read: {line}")
    report_classes[found.group(1)] = (int(found.group(2)), float(found.group(3)))

hold_buffers = {}
for name, master, x, y, driver, ends in read_tsv(os.path.join(arguments.hold, HOLD_MODES[0], "buffers.tsv"), 6):
    hold_buffers[name] = [plain(end)[5:] if end.startswith("port:") else plain(end) for end in ends.split()]
slack = collections.defaultdict(dict)
start_of = {}
labels = []
for mode in HOLD_MODES:
    for state, label, corner, end, start, value in read_tsv(os.path.join(arguments.hold, mode, "ends.tsv"), 6):
        key = (state, label, corner)
        end = plain(end)
        value = float(value)
        if end not in slack[key] or value < slack[key][end]:
            slack[key][end] = value
            if state == "extracted":
                start_of[(label, end)] = plain(start)
        if label not in labels:
            labels.append(label)
for label in labels:
    for corner in CORNERS:
        extracted, estimate, bypassed = (slack[(state, label, corner)] for state in STATES)
        slack[("referred", label, corner)] = {end: value + bypassed[end] - estimate[end]
                                              for end, value in extracted.items() if end in estimate and end in bypassed}
signoff_labels = [label for label in labels if label in HOLD_MODES]


def worst(state, labels_used, ends):
    found = None
    for label in labels_used:
        for corner in CORNERS:
            for end in ends:
                value = slack[(state, label, corner)].get(end)
                if value is not None and (found is None or value < found[0]):
                    found = (value, label, corner, end)
    return found


def is_macro_pin(pin):
    return "/" in pin and ".u_macro/" in pin


def path_class(end, start):
    end_pin = end.rsplit("/", 1)[1] if "/" in end else None
    if end_pin == "SI" or end.startswith("scan_out"):
        return "scan shift"
    if start == "scan_en":
        return "scan enable"
    if end_pin == "ENA":
        return "clock-gate enable"
    if is_macro_pin(end) or (start and is_macro_pin(start)):
        return "macro pins"
    if start and "/" not in start:
        return "input port to register"
    if "/" not in end:
        return "register to output port"
    if end_pin not in ("D", "SE"):
        return "other checks"
    if unit(start.rsplit("/", 1)[0]) == unit(end.rsplit("/", 1)[0]):
        return "register to register, one unit"
    return "register to register, two units"


hold_class = {}
for name, ends in hold_buffers.items():
    timed = [end for end in ends if any(end in slack[("extracted", label, "FF")] for label in labels)]
    if not timed:
        hold_class[name] = "untimed"
        continue
    signoff = worst("referred", signoff_labels, timed)
    released = worst("referred", [label for label in labels if label not in signoff_labels], timed)
    if signoff is not None and signoff[0] < margin:
        found = signoff
    elif released is not None and released[0] < margin:
        found = released
    else:
        found = signoff or released
    _, label, _, end = found
    start = start_of.get((label, end)) or start_of.get((signoff_labels[0], end))
    hold_class[name] = path_class(end, start)
counted = collections.Counter(hold_class.values())
if dict(counted) != {cls: count for cls, (count, area) in report_classes.items()}:
    fail(f"hold classes {dict(counted)} differ from the table of {hold_report}")

# connectivity for the units of cells without a hierarchical name
drivers = {}
loads = collections.defaultdict(list)
for inst, pin, direction, net in read_tsv(os.path.join(arguments.session, "pins.tsv"), 4):
    if inst == "port":
        if direction == "input":
            drivers[net] = "port"
        else:
            loads[net].append("port")
    elif direction == "output":
        drivers[net] = inst
    else:
        loads[net].append(inst)
fanout = collections.defaultdict(set)
fanin = collections.defaultdict(set)
for net, members in loads.items():
    source = drivers.get(net)
    for member in members:
        if source is not None:
            fanout[source].add(member)
            fanin[member].add(source)

# classes
rows = collections.OrderedDict()


def add(key, title, name, item, **parts):
    row = rows.setdefault(key, {"title": title, "cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                "stated": 0.0, "area": 0.0, "in area": True})
    row["cells"] += 1
    for part in ("internal", "switching", "leakage", "stated"):
        row[part] += parts.get(part, item[part] if part != "stated" else 0.0)
    row["area"] += lef_area[item["cell"]] if parts.get("area", True) else 0.0


for key, title in (("CT", "clock tree buffers and inverters"), ("CG", "clock gates"),
                   ("FC", "flops, clock pin internal power"), ("FD", "flops, data, outputs and leakage")):
    rows[key] = {"title": title, "cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "stated": 0.0,
                 "area": 0.0, "in area": True}
for cls in HOLD_CLASSES:
    if counted[cls]:
        add_key = HOLD_SHORT[cls]
        rows[add_key] = {"title": f"hold buffers, {cls}", "cells": 0, "internal": 0.0, "switching": 0.0,
                         "leakage": 0.0, "stated": 0.0, "area": 0.0, "in area": True}

datapath = {}
found_hold = set()
for name, item in instances.items():
    cell = item["cell"]
    kind = lef_class[cell]
    if cell in macro_mw:
        add("RF", "register files", name, item, stated=macro_mw[cell])
    elif kind[0] == "BLOCK":
        fail(f"macro {name} ({cell}) has no stated power in {arguments.settings}")
    elif kind[:2] == ["CORE", "SPACER"] or cell.startswith("FILLER") or cell.startswith("DECAP"):
        add("FILL", "fill cells", name, item)
        rows["FILL"]["in area"] = False
    elif kind[:2] == ["CORE", "WELLTAP"]:
        add("TAP", "tap cells", name, item)
        rows["TAP"]["in area"] = False
    elif name in groups["clock"]:
        if cell.startswith("ICG"):
            add("CG", None, name, item)
        elif re.match(r"^(BUF|INV|CKINV|HB)", cell):
            add("CT", None, name, item)
        else:
            fail(f"clock network cell {name} ({cell}) is neither a buffer, an inverter nor a clock gate")
    elif name in flops:
        add("FC", None, name, item, internal=item["clock pin"], switching=0.0, leakage=0.0, area=False)
        add("FD", None, name, item, internal=item["internal"] - item["clock pin"])
    elif HOLD_NAME.match(name):
        if name not in hold_class:
            fail(f"hold buffer {name} is not in the hold data of {arguments.hold}")
        found_hold.add(name)
        add(HOLD_SHORT[hold_class[name]], None, name, item)
    elif kind[:2] in (["CORE", "TIEHIGH"], ["CORE", "TIELOW"]):
        add("TIE", "tie cells", name, item)
    elif PORT_BUFFER.match(name):
        add("PB", "port buffers", name, item)
    elif DESIGN_REPAIR.match(name):
        add("DR", "design-repair buffers", name, item)
    elif SETUP_REPAIR.match(name):
        add("SR", "setup-repair buffers", name, item)
    elif "." in name or FLAT_LOGIC.match(name):
        datapath[name] = item
    else:
        fail(f"instance {name} ({cell}) is of no known class")
missing = set(hold_class) - found_hold
if missing:
    fail(f"{len(missing)} hold buffers of {arguments.hold} are not in the instance report, {sorted(missing)[0]} first")

# A cell without a hierarchical name belongs to the units that its fan-out
# reaches first. Where those are several, it goes to their common parent,
# so logic shared by two lanes counts at the top.
anchors = {}
for name in instances:
    if "." in name or name in flops or instances[name]["cell"] in macro_mw or name in groups["clock"]:
        anchors[name] = frozenset([unit(name)])
anchors["port"] = frozenset(["top"])
reached = {}


def reach(start, graph):
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in reached:
            continue
        if expanded:
            found = set()
            for other in graph[name]:
                found |= anchors.get(other) or reached.get(other, frozenset())
            reached[name] = frozenset(found)
            continue
        stack.append((name, True))
        for other in graph[name]:
            if other not in anchors and other not in reached:
                stack.append((other, False))
    return reached[start]


def common(units):
    split = [name.split(".") for name in units]
    shared = []
    for parts in zip(*split):
        if len(set(parts)) > 1:
            break
        shared.append(parts[0])
    return ".".join(shared) or "top"


unit_of = {}
for name in datapath:
    if "." in name:
        unit_of[name] = unit(name)
        continue
    units = reach(name, fanout)
    if not units:
        units = reach(name, fanin)
    unit_of[name] = common(units) if units else "top"
# the enable logic of a clock gate counts in the unit that the gate serves
for name, unit_name in unit_of.items():
    unit_of[name] = re.sub(r"\.u_\w+_gate$", "", unit_name)
lanes = sorted({re.sub(r"^g_lane\[\d+\]", "g_lane[*]", unit_name) for unit_name in unit_of.values()},
               key=lambda text: (not text.startswith("g_lane"), text))
for lane_unit in lanes:
    short = "D" + lane_unit.split(".")[-1].removeprefix("u_")
    rows[f"D:{lane_unit}"] = {"title": f"datapath, {lane_unit}", "short": short, "cells": 0, "internal": 0.0,
                              "switching": 0.0, "leakage": 0.0, "stated": 0.0, "area": 0.0, "in area": True}
per_lane = collections.defaultdict(lambda: collections.Counter())
for name, item in datapath.items():
    lane_unit = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", unit_of[name])
    add(f"D:{lane_unit}", None, name, item)
    per_lane[unit_of[name]]["cells"] += 1
    per_lane[unit_of[name]]["total"] += item["internal"] + item["switching"] + item["leakage"]
    per_lane[unit_of[name]]["area"] += lef_area[item["cell"]]

# add up against the run
ordered = [key for key in ["CT", "CG", "FC", "FD"] + [HOLD_SHORT[c] for c in HOLD_CLASSES]
           + sorted(key for key in rows if key.startswith("D:")) + ["PB", "DR", "SR", "TIE", "RF", "TAP", "FILL"]
           if key in rows]
rows["FC"]["cells"] = rows["FD"]["cells"]
power_sum = sum(row["internal"] + row["switching"] + row["leakage"] + row["stated"] for row in rows.values())
if abs(power_sum - figures["power_mw"]) > arguments.tolerance_mw:
    fail(f"classes add up to {power_sum:.4f} mW, report.json power_mw is {figures['power_mw']:.4f} mW")
area_sum = sum(row["area"] for key, row in rows.items() if row["in area"] and key != "RF")
if abs(area_sum - figures["cell_area_um2"]) > arguments.tolerance_um2:
    fail(f"class areas add up to {area_sum:.3f} um2, report.json cell_area_um2 is {figures['cell_area_um2']:.3f} um2")
if abs(rows["RF"]["area"] - figures["macro_area_um2"]) > arguments.tolerance_um2:
    fail(f"register files take {rows['RF']['area']:.3f} um2, report.json macro_area_um2 is {figures['macro_area_um2']:.3f}")
if abs(rows["RF"]["internal"] + rows["RF"]["switching"] + rows["RF"]["leakage"] + rows["RF"]["stated"]
       - figures["macro_power_mw"]) > arguments.tolerance_mw:
    fail(f"register files take other than report.json macro_power_mw {figures['macro_power_mw']:.4f} mW")

# leakage by threshold voltage
vt = collections.defaultdict(lambda: collections.Counter())
for name, item in instances.items():
    suffix = item["cell"].rsplit("_", 1)[-1]
    group = "macros" if item["cell"] in macro_mw else {"L": "LVT (_L)", "R": "RVT (_R)", "SL": "SLVT (_SL)"}.get(suffix)
    if group is None:
        fail(f"cell {item['cell']} has no threshold suffix")
    vt[group]["cells"] += 1
    vt[group]["leakage"] += item["leakage"]
    vt[group]["area"] += lef_area[item["cell"]]
if abs(sum(entry["leakage"] for entry in vt.values()) - figures["leakage_power_mw"]) > arguments.tolerance_mw:
    fail("leakage by threshold does not add up to report.json leakage_power_mw")

lines = []


def say(text=""):
    lines.append(text)


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    for row in [header] + body:
        say("  ".join(f"{cell:<{width}}" if index < 2 else f"{cell:>{width}}"
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip())


def short_name(key):
    return rows[key].get("short", key)


say(f"configuration {arguments.config}, instance report {instances_path}, hold report {hold_report}")
say(f"power in mW at the run's corner and workload, area in um2 from the kit's LEF; stated = power.macro_mw "
    f"({', '.join(f'{cell} {value:g} mW' for cell, value in macro_mw.items())})")
say(f"flop clock pins: a second session with every other flop pin set still, "
    f"{still_switching:.4f} mW still switching there")
say()
body = []
for key in ordered:
    row = rows[key]
    total = row["internal"] + row["switching"] + row["leakage"] + row["stated"]
    area = f"{row['area']:.2f}" if row["in area"] or key in ("TAP", "FILL") else "-"
    if key == "FC":
        area = "-"
    body.append([short_name(key), row["title"], row["cells"], f"{row['internal']:.3f}", f"{row['switching']:.3f}",
                 f"{row['leakage']:.3f}", f"{row['stated']:.3f}", f"{total:.3f}", area])
body.append(["all", "classes, tap and fill included", len(instances),
             f"{sum(r['internal'] for r in rows.values()):.3f}", f"{sum(r['switching'] for r in rows.values()):.3f}",
             f"{sum(r['leakage'] for r in rows.values()):.3f}", f"{sum(r['stated'] for r in rows.values()):.3f}",
             f"{power_sum:.3f}", f"{area_sum:.2f}"])
body.append(["run", "report.json", figures.get("placed_cells", "-"), f"{figures['internal_power_mw']:.3f}",
             f"{figures['switching_power_mw']:.3f}", f"{figures['leakage_power_mw']:.3f}",
             f"{figures['macro_power_mw'] - rows['RF']['internal'] - rows['RF']['switching'] - rows['RF']['leakage']:.3f}",
             f"{figures['power_mw']:.3f}", f"{figures['cell_area_um2']:.2f}"])
table(["line", "class", "cells", "internal", "switching", "leakage", "stated", "total", "area"], body)
say(f"the area of 'all' and 'run' is cell_area_um2: standard cells without tap and fill; register files "
    f"{rows['RF']['area']:.2f} um2 apart (macro_area_um2)")
say(f"classes add up to the run within {arguments.tolerance_mw:g} mW and {arguments.tolerance_um2:g} um2: "
    f"{power_sum - figures['power_mw']:+.6f} mW, {area_sum - figures['cell_area_um2']:+.6f} um2")
say()
say("leakage by threshold voltage")
table(["vt", "", "cells", "leakage", "area"],
      [[group, "", vt[group]["cells"], f"{vt[group]['leakage']:.4f}", f"{vt[group]['area']:.2f}"]
       for group in ("LVT (_L)", "RVT (_R)", "SLVT (_SL)", "macros") if group in vt])
say()
say("register files by bank, summed over the lanes")
banks = collections.OrderedDict()
for name, item in instances.items():
    if item["cell"] not in macro_mw:
        continue
    bank = ".".join(part for part in plain(name).split(".") if not part.startswith("g_lane"))
    row = banks.setdefault(bank, {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "stated": 0.0})
    row["cells"] += 1
    for part in ("internal", "switching", "leakage"):
        row[part] += item[part]
    row["stated"] += macro_mw[item["cell"]]
table(["bank", "", "cells", "internal", "switching", "leakage", "stated", "total"],
      [[bank, "", row["cells"], f"{row['internal']:.3f}", f"{row['switching']:.3f}", f"{row['leakage']:.3f}",
        f"{row['stated']:.3f}", f"{row['internal'] + row['switching'] + row['leakage'] + row['stated']:.3f}"]
       for bank, row in sorted(banks.items())])
say()
say("datapath by unit and lane")
table(["unit", "", "cells", "total", "area"],
      [[name, "", per_lane[name]["cells"], f"{per_lane[name]['total']:.3f}", f"{per_lane[name]['area']:.2f}"]
       for name in sorted(per_lane)])

os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"power breakdown: {len(ordered)} classes, {power_sum:.3f} mW of {figures['power_mw']:.3f}, "
      f"{area_sum:.2f} um2 of {figures['cell_area_um2']:.2f}")
