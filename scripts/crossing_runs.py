"""Print the runs of the crossing matrix, one set of plusargs per line.

Each run of the design's bench list named by --runs is repeated at every clk
period, at its own pclk phase and at the two phases that put the first pclk
edge 20 ps after and 20 ps before a clk edge. In the testbench clk rises first
at half its period and pclk at the phase plus half of its 10 ns period.
"""

import argparse
import json
import math

PCLK_PERIOD = 10.0
NEAR = 0.02


def near_phases(period):
    half_pclk = PCLK_PERIOD / 2.0
    edges = math.ceil((half_pclk + 2 * NEAR - period / 2.0) / period)
    clk_edge = period / 2.0 + edges * period
    return [round(clk_edge - half_pclk + NEAR, 4), round(clk_edge - half_pclk - NEAR, 4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--periods", nargs="+", type=float, required=True)
    options = parser.parse_args()

    listed = {}
    for entry in json.load(open(options.design))["bench"]["plusargs"]:
        words = entry.split()
        test = dict(word.lstrip("+").split("=", 1) for word in words)["test"]
        listed[test] = [word for word in words if not word.startswith("+pclk_phase=")], entry
    missing = [run for run in options.runs if run not in listed]
    if missing:
        raise SystemExit(f"runs not in the bench list: {' '.join(missing)}")

    for period in options.periods:
        for run in options.runs:
            words, entry = listed[run]
            own = entry.split()
            print(" ".join(own + [f"+period_ns={period:g}"]))
            for phase in near_phases(period):
                print(" ".join(words + [f"+pclk_phase={phase:g}", f"+period_ns={period:g}"]))


if __name__ == "__main__":
    main()
