import argparse
import hashlib
import json
import math
import os
import sys


def stop(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def read_ends(path):
    if not os.path.isfile(path):
        stop(f"no sign-off timing at {path}")
    with open(path) as lines:
        rows = [line.rstrip("\n").split("\t") for line in lines]
    inputs = {fields[1] for fields in rows if fields[0] == "port" and fields[2:3] == ["input"]}

    ends = {"register": [], "port": []}
    for number, fields in enumerate(rows, 1):
        if fields[0] != "slack" or fields[1:2] == ["max"]:
            continue
        where = f"{path} line {number}"
        if len(fields) != 7:
            stop(f"{where}: {len(fields)} fields, expected 7")
        kind, end, start = " ".join(fields[1:3]), fields[5], fields[6]
        try:
            # sign-off reports in ns
            slack = float(fields[4]) * 1000.0
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            stop(f"{where}: slack {fields[4]!r} is not a number")
        if not end:
            stop(f"{where}: no endpoint")

        # a port has no pin, a register or macro start has one
        if kind == "min output hold" or (kind == "min hold" and start in inputs):
            group = "port"
        elif kind == "min hold" and "/" in start:
            group = "register"
        else:
            stop(f"{where}: {kind} from {start!r} is neither between registers nor from a port")
        ends[group].append((slack, end, start))

    if not ends["register"]:
        stop(f"{path} holds no hold ends between registers")
    return ends


# the run must have timed this layout, not an earlier one
def check_layout(run, layout):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        stop(f"no {report}")
    if not os.path.isfile(layout):
        stop(f"no layout at {layout}")
    with open(report) as text:
        inputs = json.load(text).get("inputs", {})
    key = os.path.relpath(layout)
    if key not in inputs:
        stop(f"{report} names no input {key}")
    with open(layout, "rb") as data:
        digest = hashlib.sha256(data.read()).hexdigest()
    if digest != inputs[key]:
        print(f"FAIL layout {key} is not the one that {report} timed")
        sys.exit(1)
    print(f"layout {key} is the one that the run timed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", nargs="+", default=[])
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--min-ps", type=float)
    parser.add_argument("--layout")
    parser.add_argument("--layout-only", action="store_true")
    arguments = parser.parse_args()

    if arguments.layout:
        check_layout(arguments.run, arguments.layout)
    if arguments.layout_only:
        return
    if arguments.min_ps is None or not arguments.modes:
        stop("--modes and --min-ps are needed unless --layout-only")
    worst = {}
    port_worst = {}
    for mode in arguments.modes:
        ends = read_ends(os.path.join(arguments.run, "timing", mode, arguments.corner, "sta.tsv"))
        for group in ("register", "port"):
            if not ends[group]:
                print(f"{mode:6} {group:9} none")
                continue
            slack, end, start = min(ends[group])
            print(f"{mode:6} {group:9} {slack:+7.1f} ps  to {end}  from {start}  {len(ends[group])} ends")
        worst[mode] = min(ends["register"])[0]
        if ends["port"]:
            port_worst[mode] = min(ends["port"])[0]

    failed = 0
    for group, figures in (("register", worst), ("port", port_worst)):
        low = [mode for mode in arguments.modes if mode in figures and figures[mode] < arguments.min_ps]
        for mode in low:
            print(f"FAIL {group} hold {mode} {figures[mode]:+.1f} ps below {arguments.min_ps:.1f} ps")
        failed += len(low)
        if figures and not low:
            mode = min(figures, key=figures.get)
            print(f"PASS {group} hold {mode} {figures[mode]:+.1f} ps, at least {arguments.min_ps:.1f} ps")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
