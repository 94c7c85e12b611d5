import collections
import re

import numpy

MIN_NET_LENGTH = 20.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]


class NetWiring:
    def __init__(self):
        self.use = "SIGNAL"
        self.length = collections.Counter()
        self.vias = collections.Counter()

    def total_length(self):
        return sum(self.length.values())


def unescape(name):
    return name.replace("\\", "")


def cut_layer(via_name):
    match = re.match(r"(?i)via(\d)", via_name)
    if not match:
        raise ValueError(f"via {via_name} names no cut layer")
    return "V" + match.group(1)


def read_def_wiring(path):
    nets = {}
    units = None
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
                continue
            elif line.startswith("END NETS"):
                break
            if not inside:
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "-":
                net = NetWiring()
                nets[unescape(fields[1])] = net
            use = re.search(r"\+ USE (\w+)", line)
            if use:
                net.use = use.group(1)
            route = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (M\d+)\b(.*)", line)
            if route:
                add_route(net, route.group(1), route.group(2), units)
    if units is None:
        raise ValueError(f"{path} gives no distance units")
    if not nets:
        raise ValueError(f"{path} holds no nets")
    return nets


def add_route(net, layer, text, units):
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", text)
    previous = None
    virtual = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "RECT":
            index += 1
        elif token == "VIRTUAL":
            virtual = True
        elif token in ("MASK", "STYLE", "SHAPE"):
            index += 1
        elif token.startswith("("):
            values = token.strip("()").split()
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual:
                net.length[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
            virtual = False
        elif token in ("TAPER", ";", "+"):
            continue
        else:
            cut = cut_layer(token)
            net.vias[cut] += 1
            lower = int(cut[1:])
            layer = f"M{lower + 1}" if layer == f"M{lower}" else f"M{lower}"


def read_spef_totals(path):
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    scale_c = None
    scale_r = None
    section = None
    net = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale_c = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                scale_r = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = names.get(fields[1], unescape(fields[1]))
                capacitance[net] = float(fields[2]) * scale_c
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END", "*PORTS"):
                section = None
            elif section == "names" and len(fields) == 2:
                names[key] = unescape(fields[1])
            elif section == "res" and len(fields) == 4:
                resistance[net] += float(fields[3]) * scale_r
    if not capacitance:
        raise ValueError(f"{path} holds no nets")
    return capacitance, resistance


def rules_resistance(path):
    values = {}
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0\s*$", line)
        if match:
            values[f"M{match.group(1)}"] = float(lines[index + 2].split()[3])
    return values


def read_layer_report(path):
    layers = {}
    vias = {}
    for line in open(path):
        fields = [field.strip() for field in line.split("|")]
        if len(fields) == 3 and re.fullmatch(r"M\d+", fields[0]):
            layers[fields[0]] = (float(fields[1]), float(fields[2]))
        elif len(fields) == 2 and re.fullmatch(r"V\d+", fields[0]):
            vias[fields[0]] = float(fields[1])
    if not layers or not vias:
        raise ValueError(f"{path} holds no layer table")
    return layers, vias


def standard_errors(matrix, values, solution):
    residual = values - matrix @ solution
    variance = residual @ residual / (len(values) - matrix.shape[1])
    return numpy.sqrt(numpy.diag(variance * numpy.linalg.inv(matrix.T @ matrix)))


# ohm/um and fF/um for each layer and ohm for each via, by least squares over
# the layer lengths and via counts of every signal net longer than 20 um
def fit(def_path, spef_path):
    wiring = read_def_wiring(def_path)
    capacitance, resistance = read_spef_totals(spef_path)
    missing = [name for name, net in wiring.items() if net.use == "SIGNAL" and net.total_length() > 0 and name not in capacitance]
    if missing:
        raise ValueError(f"{len(missing)} routed nets have no extracted parasitics, {missing[0]} first")
    chosen = [name for name, net in wiring.items() if net.use == "SIGNAL" and net.total_length() > MIN_NET_LENGTH]
    lengths = numpy.array([[wiring[name].length[layer] for layer in SIGNAL_LAYERS] for name in chosen])
    cuts = numpy.array([[wiring[name].vias[via] for via in CUT_LAYERS] for name in chosen])
    total_r = numpy.array([resistance[name] for name in chosen])
    total_c = numpy.array([capacitance[name] for name in chosen])
    matrix_r = numpy.hstack([lengths, cuts])
    solution_r = numpy.linalg.lstsq(matrix_r, total_r, rcond=None)[0]
    solution_c = numpy.linalg.lstsq(lengths, total_c, rcond=None)[0]
    error_r = standard_errors(matrix_r, total_r, solution_r)
    error_c = standard_errors(lengths, total_c, solution_c)
    result = {
        "nets": len(chosen),
        "layers": {},
        "vias": {},
    }
    for index, layer in enumerate(SIGNAL_LAYERS):
        result["layers"][layer] = {
            "length": lengths[:, index].sum(),
            "r": solution_r[index],
            "r_error": error_r[index],
            "c": solution_c[index],
            "c_error": error_c[index],
        }
    for index, via in enumerate(CUT_LAYERS):
        offset = len(SIGNAL_LAYERS) + index
        result["vias"][via] = {
            "count": int(cuts[:, index].sum()),
            "r": solution_r[offset],
            "r_error": error_r[offset],
        }
    result["signal"] = (total_r.sum() / lengths.sum(), total_c.sum() / lengths.sum())
    clocks = [name for name, net in wiring.items() if net.use == "CLOCK" and name in capacitance and net.total_length() > 0]
    clock_length = sum(wiring[name].total_length() for name in clocks)
    if clock_length == 0:
        raise ValueError("no routed clock net")
    result["clock"] = (
        sum(resistance[name] for name in clocks) / clock_length,
        sum(capacitance[name] for name in clocks) / clock_length,
    )
    return result


# set_layer_rc and set_wire_rc values of a table, in kohm and fF
def read_table(path):
    layers = {}
    vias = {}
    wires = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        options = dict(zip(fields[1::2], fields[2::2]))
        if fields[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options.get("-capacitance", "nan")))
        elif fields[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif fields[0] == "set_wire_rc":
            kind = "signal" if "-signal" in fields else "clock"
            values = dict(zip(fields[2::2], fields[3::2]))
            wires[kind] = (float(values["-resistance"]), float(values["-capacitance"]))
        else:
            raise ValueError(f"{path}: unexpected line: {line.strip()}")
    return layers, vias, wires
