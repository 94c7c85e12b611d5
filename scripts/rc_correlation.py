import argparse
import math
import statistics
import sys

import rc_model

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--paths", required=True)
parser.add_argument("--record", required=True)
arguments = parser.parse_args()

LAYER_LIMIT = 0.10
DELAY_LIMIT = 0.05
PATH_COUNT = 1000

lines = []
failures = 0


def say(text=""):
    lines.append(text)


def result(name, passed, detail):
    global failures
    if not passed:
        failures += 1
    say(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def error(table, extracted):
    return table / extracted - 1.0


def read_paths(path):
    paths = {}
    for line in open(path):
        endpoint, slack, delay = line.split()
        paths[endpoint] = (float(slack), float(delay))
    return paths


try:
    measured = rc_model.fit(arguments.def_path, arguments.spef)
    layers, vias, wires = rc_model.read_table(arguments.table)
    flow_layers, flow_vias = rc_model.read_layer_report(f"{arguments.paths}/flow_rc.txt")
    global_paths = read_paths(f"{arguments.paths}/paths_global.txt")
    extracted_paths = read_paths(f"{arguments.paths}/paths_extracted.txt")
except (OSError, ValueError, KeyError) as problem:
    print(f"FAIL  input                  {problem}")
    sys.exit(1)

# layers
say(f"Wires of {measured['nets']} routed signal nets longer than {rc_model.MIN_NET_LENGTH:.0f} um, table {arguments.table}")
say()
say("layer  wire um   R table  R extracted  R error   C table  C extracted  C error")
checks = []
for layer, values in measured["layers"].items():
    if layer not in layers:
        result(f"{layer}", False, "has no value in the table")
        continue
    table_r, table_c = layers[layer]
    r_error = error(table_r * 1000, values["r"])
    c_error = error(table_c, values["c"])
    say(f"{layer:<5} {values['length']:8.0f}  {table_r * 1000:8.2f}  {values['r']:11.2f}  {r_error * 100:+7.1f}%  "
        f"{table_c:8.4f}  {values['c']:11.4f}  {c_error * 100:+7.1f}%")
    checks += [(f"{layer} resistance", r_error, f"{table_r * 1000:.2f} ohm/um against {values['r']:.2f}"),
               (f"{layer} capacitance", c_error, f"{table_c:.4f} fF/um against {values['c']:.4f}")]

say()
say("via    count     R table  R extracted  R error")
for via, values in measured["vias"].items():
    if values["count"] == 0:
        continue
    if via not in vias:
        result(f"{via}", False, "has no value in the table")
        continue
    via_error = error(vias[via] * 1000, values["r"])
    say(f"{via:<5} {values['count']:8d}  {vias[via] * 1000:8.2f}  {values['r']:11.2f}  {via_error * 100:+7.1f}%")
    checks.append((f"{via} resistance", via_error, f"{vias[via] * 1000:.2f} ohm against {values['r']:.2f}"))

say()
say("wire          R table  R extracted  R error   C table  C extracted  C error")
for kind in ("signal", "clock"):
    if kind not in wires:
        result(f"{kind} wire", False, "has no set_wire_rc in the table")
        continue
    extracted_r, extracted_c = measured[kind]
    table_r, table_c = wires[kind]
    r_error = error(table_r * 1000, extracted_r)
    c_error = error(table_c, extracted_c)
    say(f"{kind:<12} {table_r * 1000:8.2f}  {extracted_r:11.2f}  {r_error * 100:+7.1f}%  "
        f"{table_c:8.4f}  {extracted_c:11.4f}  {c_error * 100:+7.1f}%")
    checks += [(f"{kind} wire resistance", r_error, f"{table_r * 1000:.2f} ohm/um against {extracted_r:.2f}"),
               (f"{kind} wire capacitance", c_error, f"{table_c:.4f} fF/um against {extracted_c:.4f}")]

say()
misses = [check for check in checks if abs(check[1]) > LAYER_LIMIT]
for name, value, detail in misses:
    result(name, False, f"{detail} extracted, {value * 100:+.1f}%")
result("layer rc", not misses, f"{len(checks) - len(misses)} of {len(checks)} values within {LAYER_LIMIT * 100:.0f}% of extraction")

# the flow's own setup must apply the table; its report holds three digits
applied = []
for layer, (table_r, table_c) in layers.items():
    flow_r, flow_c = flow_layers.get(layer, (0.0, 0.0))
    applied.append((f"{layer} R", table_r, flow_r))
    if not math.isnan(table_c):
        applied.append((f"{layer} C", table_c, flow_c))
for via, table_r in vias.items():
    applied.append((f"{via} R", table_r, flow_vias.get(via, 0.0)))
different = [item for item in applied if abs(item[2] - item[1]) > 0.01 * item[1]]
detail = ", ".join(f"{name} {flow:.3g} against {table:.3g}" for name, table, flow in different[:4])
result("flow setup", not different, f"{len(different)} of {len(applied)} values differ from the table" + (f": {detail}" if different else ""))
say()

# path delay
worst = sorted(extracted_paths.items(), key=lambda item: item[1][0])[:PATH_COUNT]
missing = [endpoint for endpoint, _ in worst if endpoint not in global_paths]
if len(worst) < PATH_COUNT or missing:
    result("path delay", False, f"{len(worst)} extracted paths, {len(missing)} without a pre-route path")
else:
    errors = sorted(error(global_paths[endpoint][1], values[1]) for endpoint, values in worst)
    median = statistics.median(errors)
    low = errors[len(errors) // 20]
    high = errors[len(errors) - 1 - len(errors) // 20]
    shift = statistics.median(global_paths[endpoint][0] - values[0] for endpoint, values in worst)
    say(f"Delay of the {PATH_COUNT} worst setup paths at SS, global-route estimate against extraction:")
    say(f"median error {median * 100:+.2f}%, 5% to 95% of paths {low * 100:+.2f}% to {high * 100:+.2f}%, "
        f"median slack shift {shift:+.1f} ps, worst extracted slack {worst[0][1][0]:.1f} ps")
    say()
    result("path delay", abs(median) <= DELAY_LIMIT, f"median {median * 100:+.2f}% over {PATH_COUNT} paths, limit {DELAY_LIMIT * 100:.0f}%")

with open(arguments.record, "w") as record:
    record.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
