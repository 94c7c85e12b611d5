import argparse
import collections
import gzip
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--data", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--stages", nargs="+", required=True, help="label=DEF, in flow order")
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--parasitics", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

CORNERS = ("SS", "TT", "FF")
STATES = ("extracted", "estimate", "bypassed")
HOLD_NAME = re.compile(r"^(hold\d+|eco\d*_hold_\d+)$")
MACRO_CLOCK = {"w": "wclk", "r": "rclk"}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path} line {number}: {len(fields)} fields, expected {columns}")
            rows.append(fields)
    return rows


# buffers, as the first mode found them
buffers = {}
for name, master, x, y, driver, ends in read_table(os.path.join(arguments.data, arguments.modes[0], "buffers.tsv"), 6):
    ends = [plain(end)[5:] if end.startswith("port:") else plain(end) for end in ends.split()]
    buffers[name] = {"master": master, "x": float(x), "y": float(y), "driver": plain(driver), "ends": ends}
if not buffers:
    fail("no hold buffers in the data")
for mode in arguments.modes[1:]:
    others = {row[0] for row in read_table(os.path.join(arguments.data, mode, "buffers.tsv"), 6)}
    if others != set(buffers):
        fail(f"the {mode} run found other hold buffers than the {arguments.modes[0]} run")

# worst hold slack of every end, by state, mode and corner
slack = collections.defaultdict(dict)
start_of = {}
labels = []
for mode in arguments.modes:
    for state, label, corner, end, start, value in read_table(os.path.join(arguments.data, mode, "ends.tsv"), 6):
        key = (state, label, corner)
        end = plain(end)
        value = float(value)
        if end not in slack[key] or value < slack[key][end]:
            slack[key][end] = value
            if state == "extracted":
                start_of[(label, end)] = plain(start)
        if label not in labels:
            labels.append(label)
for state in STATES:
    for label in labels:
        for corner in CORNERS:
            if not slack.get((state, label, corner)):
                fail(f"no ends timed in state {state}, mode {label}, corner {corner}")
signoff_labels = [label for label in labels if label in arguments.modes]

# Slack without the buffers on extracted wires is taken as the extracted
# slack moved by what the removal changed on the placement estimate, because
# the estimate alone reads some ends 20 ps away from extraction at FF.
for label in labels:
    for corner in CORNERS:
        extracted, estimate, bypassed = (slack[(state, label, corner)] for state in STATES)
        slack[("referred", label, corner)] = {end: value + bypassed[end] - estimate[end]
                                              for end, value in extracted.items() if end in estimate and end in bypassed}

# clock arrival of every leaf pin at the fast corner
arrival = {}
for pin, clock, value in read_table(os.path.join(arguments.data, "func", "leaves.tsv"), 3):
    arrival[plain(pin)] = float(value)
if not arrival:
    fail("no clock arrivals")

# cell area and leakage at the power corner
masters = sorted({buffer["master"] for buffer in buffers.values()})
cell_area = {}
cell_leakage = {}
for path in arguments.liberty:
    if not os.path.isfile(path):
        fail(f"Liberty file {path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as channel:
        text = channel.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}.get(unit.group(1) if unit else "")
    for master in masters:
        at = text.find(f"cell ({master})")
        if at < 0:
            continue
        if scale is None:
            fail(f"{path}: unknown leakage unit")
        body = text[at:re.compile(r"\n\s*pin\s*\(").search(text, at).start()]
        cell_area[master] = float(re.search(r"area\s*:\s*([0-9.eE+-]+)", body).group(1))
        groups = re.findall(r"leakage_power\s*\(\)\s*\{([^}]*)\}", body)
        plain_values = [float(re.search(r"value\s*:\s*([0-9.eE+-]+)", group).group(1))
                        for group in groups if "when" not in group]
        if not plain_values:
            fail(f"{path}: {master} has no leakage_power without a condition")
        cell_leakage[master] = sum(plain_values) * scale
for master in masters:
    if master not in cell_area:
        fail(f"{master} is in none of the Liberty files given")

# the stage whose database first holds each buffer
stage_of = {}
stage_order = []
for entry in arguments.stages:
    label, path = entry.split("=", 1)
    if not os.path.isfile(path):
        fail(f"stage layout {path} is missing")
    stage_order.append(label)
    with open(path) as channel:
        text = channel.read()
    components = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    for name in re.findall(r"^\s*- (\S+) ", components, re.M):
        if HOLD_NAME.match(name) and name not in stage_of:
            stage_of[name] = label
for name in buffers:
    stage_of.setdefault(name, "final")
if "final" in stage_of.values():
    stage_order.append("final")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def pin_of(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else None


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


def is_macro_pin(pin):
    return "/" in pin and ".u_macro/" in pin


def clock_leaf(pin, start):
    inst = instance(pin)
    if inst is None:
        return None
    if is_macro_pin(pin):
        return arrival.get(f"{inst}/{MACRO_CLOCK['r' if start else pin_of(pin)[0]]}")
    return arrival.get(f"{inst}/CLK")


def path_class(end, start):
    end_pin = pin_of(end)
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
    if unit(instance(start)) == unit(instance(end)):
        return "register to register, one unit"
    return "register to register, two units"


CLASSES = ["scan shift", "scan enable", "register to register, one unit", "register to register, two units",
           "macro pins", "input port to register", "register to output port", "clock-gate enable",
           "other checks", "untimed"]


def worst(state, labels_used, ends, corners=CORNERS):
    found = None
    for label in labels_used:
        for corner in corners:
            for end in ends:
                value = slack[(state, label, corner)].get(end)
                if value is not None and (found is None or value < found[0]):
                    found = (value, label, corner, end)
    return found


# each buffer: its worst end without the buffers, the mode and corner, the class
def judge(state, timed):
    signoff = worst(state, signoff_labels, timed)
    released = worst(state, [label for label in labels if label not in signoff_labels], timed)
    if signoff is not None and signoff[0] < arguments.margin:
        failing = sorted({label for label in signoff_labels for corner in CORNERS
                          if any(slack[(state, label, corner)].get(end, 1e9) < arguments.margin for end in timed)})
        return ("below 0" if signoff[0] < 0 else "0 to margin"), ("+".join(failing), signoff[2]), signoff
    if released is not None and released[0] < arguments.margin:
        return "scan_en free only", ("func, scan_en free", released[2]), released
    found = signoff or released
    return ("up to 5 ps above margin" if found[0] < arguments.margin + 5 else "more than 5 ps above margin"), None, found


for name, buffer in buffers.items():
    timed = [end for end in buffer["ends"] if any(end in slack[("extracted", label, "FF")] for label in labels)]
    buffer["timed"] = timed
    if not timed:
        buffer["class"] = "untimed"
        buffer["need"] = buffer["raw need"] = "untimed"
        buffer["scene"] = None
        continue
    buffer["need"], buffer["scene"], (value, label, corner, end) = judge("referred", timed)
    buffer["raw need"] = judge("bypassed", timed)[0]
    buffer["end"] = end
    buffer["start"] = start_of.get((label, end)) or start_of.get((signoff_labels[0], end))
    buffer["class"] = path_class(end, buffer["start"])

lines = []


def say(text=""):
    lines.append(text)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    say("  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}" for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        say("  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}" for index, (cell, width) in enumerate(zip(row, widths))))


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


by_class = collections.defaultdict(list)
for name, buffer in buffers.items():
    by_class[buffer["class"]].append(name)
names_by_rule = collections.Counter("ECO" if name.startswith("eco") else "repair" for name in buffers)

say(f"configuration {arguments.config}, layout {arguments.layout}, parasitics {arguments.parasitics}/*_{{SS,TT,FF}}.spef")
say(f"hold margin {arguments.margin:g} ps, {len(buffers)} hold buffers "
    f"({names_by_rule['repair']} named by the repair, {names_by_rule['ECO']} by the ECO)")
for label in labels:
    say(f"mode {label}: " + ", ".join(f"{corner} {len(slack[('extracted', label, corner)])} ends, worst "
                                     f"{min(slack[('extracted', label, corner)].values()):.1f}" for corner in CORNERS))
say("slack in ps, worst over the corners and sign-off modes: with = extracted hand-off SPEF, est = placement estimate with the buffers, "
    "without = placement estimate with the buffers removed, referred = with + (without - est)")
say("area in um2, leakage in nW at TT (Liberty, conditions left out), skew = capture minus launch leaf at FF")
say()

say("buffers by stage and cell")
stage_counts = collections.Counter(stage_of[name] for name in buffers)
master_counts = collections.Counter(buffer["master"] for buffer in buffers.values())
table(["stage", "buffers"], [[stage, stage_counts[stage]] for stage in stage_order if stage_counts[stage]])
say()
table(["cell", "buffers", "area", "leakage"],
      [[master, count, f"{count * cell_area[master]:.2f}", f"{count * cell_leakage[master]:.1f}"]
       for master, count in sorted(master_counts.items())])
say()

say("classes")
rows = []
for cls in CLASSES:
    members = by_class.get(cls, [])
    if not members:
        continue
    ends = sorted({buffers[name].get("end") for name in members if buffers[name].get("end")})
    area = sum(cell_area[buffers[name]["master"]] for name in members)
    leakage = sum(cell_leakage[buffers[name]["master"]] for name in members)
    used = signoff_labels if cls != "scan enable" else labels
    with_extracted = worst("extracted", used, ends)
    with_estimate = worst("estimate", used, ends)
    without = worst("bypassed", used, ends)
    referred = worst("referred", used, ends)
    skews = []
    for end in ends:
        start = start_of.get((used[0], end))
        launch = clock_leaf(start, True) if start else None
        capture = clock_leaf(end, False)
        if launch is not None and capture is not None:
            skews.append(capture - launch)
    rows.append([cls, len(members), len(ends), f"{area:.2f}", f"{leakage:.1f}",
                 figure(with_extracted and with_extracted[0]), figure(with_estimate and with_estimate[0]),
                 figure(without and without[0]), figure(referred and referred[0]),
                 figure(statistics.mean(skews) if skews else None), figure(max(skews) if skews else None)])
total_area = sum(cell_area[buffer["master"]] for buffer in buffers.values())
total_leakage = sum(cell_leakage[buffer["master"]] for buffer in buffers.values())
rows.append(["all", len(buffers), len({b.get("end") for b in buffers.values() if b.get("end")}),
             f"{total_area:.2f}", f"{total_leakage:.1f}", "", "", "", "", "", ""])
table(["class", "buffers", "ends", "area", "leakage", "with", "est", "without", "referred", "skew mean", "skew max"],
      rows)
say()

needs = ["below 0", "0 to margin", "scan_en free only", "up to 5 ps above margin", "more than 5 ps above margin", "untimed"]
for key, title in (("need", "referred"), ("raw need", "placement estimate alone")):
    say(f"buffers by the slack of their worst end without the buffers, {title}")
    table(["class"] + needs,
          [[cls] + [sum(1 for name in by_class[cls] if buffers[name][key] == need) for need in needs]
           for cls in CLASSES if by_class.get(cls)])
    say()

say("mode and corner that each needed buffer fixes")
scenes = sorted({buffer["scene"] for buffer in buffers.values() if buffer["scene"]})
table(["class"] + [f"{mode} {corner}" for mode, corner in scenes],
      [[cls] + [sum(1 for name in by_class[cls] if buffers[name]["scene"] == scene) for scene in scenes]
       for cls in CLASSES if by_class.get(cls)])
say()

say(f"buffers whose ends fall below {arguments.margin:g} ps without them (referred), at each mode and corner, counted in each")
columns = [(label, corner) for label in labels for corner in CORNERS]
rows = []
for cls in CLASSES:
    if not by_class.get(cls):
        continue
    row = [cls]
    for label, corner in columns:
        below = slack[("referred", label, corner)]
        row.append(sum(1 for name in by_class[cls]
                       if any(below.get(end, 1e9) < arguments.margin for end in buffers[name]["timed"])))
    rows.append(row)
table(["class"] + [f"{label} {corner}" for label, corner in columns], rows)
say()

say("stage that inserted each buffer, by class")
table(["class"] + [stage for stage in stage_order if stage_counts[stage]],
      [[cls] + [sum(1 for name in by_class[cls] if stage_of[name] == stage) for stage in stage_order if stage_counts[stage]]
       for cls in CLASSES if by_class.get(cls)])
say()

say("buffers by referred need and inserting stage")
shown = [stage for stage in stage_order if stage_counts[stage]]
rows = []
for need in needs:
    members = [name for name in buffers if buffers[name]["need"] == need]
    if members:
        rows.append([need] + [sum(1 for name in members if stage_of[name] == stage) for stage in shown]
                    + [f"{sum(cell_area[buffers[name]['master']] for name in members):.2f}",
                       f"{sum(cell_leakage[buffers[name]['master']] for name in members):.1f}"])
table(["need"] + shown + ["area", "leakage"], rows)
say()

say("units of the register to register buffers between units, most buffers first")
pairs = collections.Counter()
for name in by_class.get("register to register, two units", []):
    buffer = buffers[name]
    pairs[(unit(instance(buffer["start"])), unit(instance(buffer["end"])))] += 1
table(["launch unit -> capture unit", "buffers"], [[f"{a} -> {b}", count] for (a, b), count in pairs.most_common(8)])
say()

# scan chains: consecutive flops and the clock arrival between them
chain_flops = collections.defaultdict(list)
for chain, position, flop in read_table(arguments.chains, 3):
    chain_flops[int(chain)].append(plain(flop))
if not chain_flops:
    fail("no scan chain traced")
shift_buffers = collections.Counter()
for name in by_class.get("scan shift", []):
    end = buffers[name]["end"]
    shift_buffers[instance(end) if "/" in end else end] += 1
say("scan chains at FF: step = capture minus launch leaf of consecutive flops, in chain order")
rows = []
all_steps = []
for chain in sorted(chain_flops):
    flops = chain_flops[chain]
    steps = []
    for launch, capture in zip(flops, flops[1:]):
        a = arrival.get(f"{launch}/CLK")
        b = arrival.get(f"{capture}/CLK")
        if a is None or b is None:
            fail(f"chain {chain}: no clock arrival at {launch if a is None else capture}")
        steps.append(b - a)
    all_steps.extend(steps)
    late = sum(1 for step in steps if step > 0)
    held = sum(shift_buffers[flop] for flop in flops)
    rows.append([chain, len(flops), held, f"{statistics.mean(steps):+.1f}", f"{statistics.mean(abs(s) for s in steps):.1f}",
                 f"{max(steps):+.1f}", f"{min(steps):+.1f}", late])
table(["chain", "flops", "hold buffers", "step mean", "|step| mean", "step max", "step min", "capture later"], rows)
say(f"all chains: {len(all_steps)} links, |step| mean {statistics.mean(abs(s) for s in all_steps):.1f} ps, "
    f"capture later on {sum(1 for s in all_steps if s > 0)}")

# buffers per link against the step
linked = collections.defaultdict(list)
for chain in sorted(chain_flops):
    flops = chain_flops[chain]
    for launch, capture in zip(flops, flops[1:]):
        linked[shift_buffers[capture]].append(arrival[f"{capture}/CLK"] - arrival[f"{launch}/CLK"])
say()
table(["hold buffers on a link", "links", "step mean"],
      [[count, len(values), f"{statistics.mean(values):+.1f}"] for count, values in sorted(linked.items())])

with open(arguments.out, "w") as channel:
    channel.write("\n".join(lines) + "\n")

# every buffer on a class, and every buffer counted once
counted = sum(len(members) for members in by_class.values())
if counted != len(buffers):
    fail(f"{counted} buffers in the classes, {len(buffers)} found")
print(f"hold report: {len(buffers)} buffers in {len([c for c in CLASSES if by_class.get(c)])} classes, {arguments.out}")
