"""Hold slack of the flow's finished layout against sign-off's, at the hold
corner, on the worst endpoints of sign-off's own timing, output ports included."""

import argparse
import sys


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read_flow(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path} line {number}: {len(fields)} fields, expected 2")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                fail(f"{path} line {number}: slack {fields[1]!r} is not a number")
    if not slacks:
        fail(f"{path} holds no ends")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            # register and macro ends, and output ports
            if fields[0] != "slack" or fields[1:3] not in (["min", "hold"], ["min", "output hold"]):
                continue
            if len(fields) != 7:
                fail(f"{path} line {number}: {len(fields)} fields, expected 7")
            try:
                # sign-off reports in ns
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path} line {number}: slack {fields[4]!r} is not a number")
            end = fields[5]
            if end not in slacks or slack < slacks[end][0]:
                slacks[end] = (slack, fields[6])
    if not slacks:
        fail(f"{path} holds no hold ends")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--ends", type=int, default=1000)
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    paths = read_signoff(arguments.signoff)
    signoff = {end: slack for end, (slack, _) in paths.items()}
    # a start or end without a pin is a port
    from_port = {end for end, (_, start) in paths.items() if "/" not in start or "/" not in end}
    worst = sorted(signoff, key=lambda end: signoff[end])[: arguments.ends]
    missing = [end for end in worst if end not in flow]
    if missing:
        fail(f"{len(missing)} of the {len(worst)} worst sign-off ends are not in the flow's timing, first {missing[0]}")
    if len(worst) < arguments.ends:
        fail(f"sign-off has {len(worst)} hold ends, fewer than {arguments.ends}")

    # flow less sign-off: above zero the flow reads more hold than sign-off
    gaps = sorted((flow[end] - signoff[end], end) for end in worst)
    values = [gap for gap, _ in gaps]
    median = values[len(values) // 2]
    print(f"ends {len(values)}, sign-off worst {signoff[worst[0]]:.1f} ps, flow worst {min(flow[end] for end in worst):.1f} ps")
    print(f"flow less sign-off: min {values[0]:+.2f} ps, median {median:+.2f} ps, max {values[-1]:+.2f} ps")
    print(f"largest optimism at {gaps[-1][1]}: flow {flow[gaps[-1][1]]:.2f} ps, sign-off {signoff[gaps[-1][1]]:.2f} ps")
    for name, ends in (("register", [end for end in worst if end not in from_port]),
                       ("port", [end for end in worst if end in from_port])):
        if not ends:
            print(f"{name} paths: none among the worst")
            continue
        part = sorted(flow[end] - signoff[end] for end in ends)
        print(f"{name} paths: {len(ends)} ends, sign-off worst {min(signoff[end] for end in ends):.1f} ps, "
              f"flow less sign-off median {part[len(part) // 2]:+.2f} ps, max {part[-1]:+.2f} ps")
    print(f"margin needed {max(values[-1], 0.0):.2f} ps")


if __name__ == "__main__":
    main()
