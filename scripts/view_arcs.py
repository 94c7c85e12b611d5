import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--tolerance", type=float, default=0.05)
parser.add_argument("--show", type=int, default=12)
arguments = parser.parse_args()

PIN = re.compile(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', re.S)
TIMING = re.compile(r"timing\(\) \{(.*?)\n      \}", re.S)
TABLE = re.compile(r"(\w+)\(\w+\) \{\s*values\((.*?)\);", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def arcs(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for pin in PIN.finditer(text):
        for timing in TIMING.finditer(pin.group(2)):
            body = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r"timing_type : (\w+)", body).group(1)
            for table in TABLE.finditer(body):
                key = (pin.group(1), related.group(1) if related else "-", kind, table.group(1))
                found[key] = [float(value) for value in NUMBER.findall(table.group(2))]
    return found


before = arcs(arguments.before)
after = arcs(arguments.after)
if not before or set(before) != set(after):
    print(f"FAIL  the views hold different arcs ({len(before)} and {len(after)})")
    raise SystemExit(1)

moved = []
for key, values in before.items():
    if len(values) != len(after[key]):
        print(f"FAIL  {' '.join(key)}: tables of different sizes")
        raise SystemExit(1)
    largest = max(abs(new - old) for old, new in zip(values, after[key]))
    if largest > arguments.tolerance:
        moved.append((largest, after[key][0] - values[0], key))
moved.sort(reverse=True)

print(f"arcs: {len(before)}, {len(moved)} moved by more than {arguments.tolerance} ps")
for largest, first, key in moved[: arguments.show]:
    pin, related, kind, table = key
    print(f"  {pin:<16} {related:<5} {kind:<15} {table:<16} largest {largest:6.2f}  first entry {first:+6.2f} ps")
