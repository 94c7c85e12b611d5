"""Print the runs of the crossing matrix, one set of plusargs per line.

Each run of the design's bench list named by --runs is repeated at every clk
period, at its own pclk phase and at the two phases that put the first pclk
edge 20 ps after and 20 ps before a clk edge. In the testbench clk rises first
at half its period and pclk at the phase plus half of its 10 ns period. Each
--points entry PERIOD:PHASE adds the runs at that one period and phase.

With "table" as the first argument the script reads the logs of planted faults
run on those cells and prints the fault-by-cell table instead. Copies named by
--legal keep the interface rules in another way (a request or a reset seen
late within the window): each must pass every cell, and a fault's pass whose
outputs equal one of theirs in that cell is one that the rules allow.
"""

import argparse
import json
import math
import os
import re
import sys

PCLK_PERIOD = 10.0
NEAR = 0.02
REFERENCE = "none"
PLUSARG = r"\+(test=\w+|seed=\d+|pclk_phase=[0-9.]+|period_ns=[0-9.]+)"


def near_phases(period):
    half_pclk = PCLK_PERIOD / 2.0
    edges = math.ceil((half_pclk + 2 * NEAR - period / 2.0) / period)
    clk_edge = period / 2.0 + edges * period
    return [round(clk_edge - half_pclk + NEAR, 4), round(clk_edge - half_pclk - NEAR, 4)]


def print_runs(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--periods", nargs="+", type=float, required=True)
    parser.add_argument("--points", nargs="*", default=[])
    options = parser.parse_args(arguments)

    points = []
    for point in options.points:
        try:
            period, phase = (float(value) for value in point.split(":"))
        except ValueError:
            raise SystemExit(f"point {point} is not PERIOD:PHASE")
        points.append((period, phase))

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

    for period, phase in points:
        for run in options.runs:
            words = listed[run][0]
            print(" ".join(words + [f"+pclk_phase={phase:g}", f"+period_ns={period:g}"]))


def log_name(args):
    return re.sub(r" \+", ",", args.lstrip("+")) + ".log"


# The testbench's informational lines start with "- ", and the simulator may
# close with lines of its own that start the same way.
def read_result(path):
    status_path = path[:-len(".log")] + ".status"
    if not os.path.exists(path) or not os.path.exists(status_path):
        return None, 0, "no log"
    status = open(status_path).read().strip()
    if status == "124":
        return None, 0, "timed out"
    if not status.isdigit() or int(status) > 128:
        return None, 0, f"ended with status {status or '(none)'}"
    text = open(path, errors="replace").read().splitlines()
    acted = sum(1 for line in text if line.startswith("FAULT ACTED"))
    closing = [line for line in text if line.strip() and not line.startswith(("- ", "FAULT ACTED"))]
    last = closing[-1] if closing else ""
    errors = [line for line in text if re.search(r"BENCH FAIL|%Error", line)]
    digests = [line.split()[2] for line in text if line.startswith("PORT DIGEST ")]
    if last == "BENCH PASS" and not errors:
        if len(digests) != 1:
            return None, acted, "passed without one PORT DIGEST line"
        return "pass", acted, digests[0]
    if last.startswith("BENCH FAIL"):
        return "fail", acted, re.sub(r"^.*Assertion failed in [^:]*: ", "", errors[0])
    return None, acted, f"no result, last line: {last[:100] or '(empty)'}"


def print_table(arguments):
    parser = argparse.ArgumentParser(prog="crossing_runs.py table")
    parser.add_argument("directory")
    parser.add_argument("--list", required=True)
    parser.add_argument("--faults", nargs="*", default=[])
    parser.add_argument("--marked", nargs="*", default=[])
    parser.add_argument("--legal", nargs="*", default=[])
    options = parser.parse_args(arguments)

    # the testbench ignores a plusarg that it does not know, so a misspelt one would run the wrong cell
    cells = [line.strip() for line in open(options.list) if line.strip()]
    if not cells:
        raise SystemExit(f"{options.list}: no runs")
    for cell in cells:
        unknown = [word for word in cell.split() if not re.fullmatch(PLUSARG, word)]
        if unknown:
            raise SystemExit(f"{options.list}: {cell}: unknown plusarg {' '.join(unknown)}")
    columns = [REFERENCE] + options.legal + options.faults
    entries = {}
    acted = {}
    first_error = {}
    broken = []
    for column in columns:
        for cell in cells:
            result, markers, detail = read_result(os.path.join(options.directory, column, log_name(cell)))
            acted[column, cell] = markers
            if result is None:
                broken.append(f"{column}: {cell}: {detail}")
                entries[column, cell] = "NOT RUN"
                continue
            first_error[column, cell] = detail
            entries[column, cell] = result
    # A pass whose outputs equal those of the unpatched copy at every clock edge is one that no testbench could
    # tell from it in that cell, and so is one whose outputs equal those of a rule-keeping copy there.
    for column in options.faults:
        for cell in cells:
            if entries[column, cell] != "pass" or entries[REFERENCE, cell] != "pass":
                continue
            legal_digests = [first_error[legal, cell] for legal in options.legal if entries[legal, cell] == "pass"]
            if column in options.marked and acted[column, cell] == 0:
                entries[column, cell] = "pass (fault did not act)"
            elif first_error[column, cell] == first_error[REFERENCE, cell]:
                entries[column, cell] = "pass (same outputs)"
            elif first_error[column, cell] in legal_digests:
                entries[column, cell] = "pass (rule-keeping outputs)"
            else:
                entries[column, cell] = "PASS, OUTPUTS DIFFER"

    width = max(len(cell) for cell in cells)
    widths = [max(len(column), 26) for column in columns]
    print(f"{'cell':<{width}}  " + "  ".join(f"{column:<{size}}" for column, size in zip(columns, widths)).rstrip())
    for cell in cells:
        print(f"{cell:<{width}}  " + "  ".join(f"{entries[column, cell]:<{size}}"
                                                for column, size in zip(columns, widths)).rstrip())

    print()
    print(f"Column {REFERENCE} is the ECO-patched RTL without a fault. Rule-keeping copies: "
          f"{' '.join(options.legal) or 'none'}. Faults that mark where they act: {' '.join(options.marked) or 'none'}.")
    if options.marked:
        print()
        print("FAULT ACTED lines per cell")
        marked = [column for column in columns if column in options.marked]
        print(f"{'cell':<{width}}  " + "  ".join(f"{column:>{len(column)}}" for column in marked))
        for cell in cells:
            print(f"{cell:<{width}}  " + "  ".join(f"{acted[column, cell]:>{len(column)}}" for column in marked))

    sections = [
        ("Cells that failed on the ECO-patched RTL", [
            f"{cell}: {first_error[REFERENCE, cell]}" for cell in cells if entries[REFERENCE, cell] == "fail"]),
        ("Cells that failed on a rule-keeping copy", [
            f"{legal}: {cell}: {first_error[legal, cell]}" for legal in options.legal for cell in cells
            if entries[legal, cell] == "fail"]),
        ("Passes whose outputs differ from the unpatched copy", [
            f"{column}: {cell}" + (f": {acted[column, cell]} FAULT ACTED lines" if column in options.marked else "")
            for column in options.faults for cell in cells if entries[column, cell] == "PASS, OUTPUTS DIFFER"]),
        ("Passes with the outputs of the unpatched copy", [
            f"{column}: {cell}" + (f": {acted[column, cell]} FAULT ACTED lines" if column in options.marked else "")
            for column in options.faults for cell in cells if entries[column, cell] == "pass (same outputs)"]),
        ("Passes with the outputs of a rule-keeping copy", [
            f"{column}: {cell}: " + " ".join(legal for legal in options.legal
                                              if entries[legal, cell] == "pass" and first_error[legal, cell] == first_error[column, cell])
            + (f"; {acted[column, cell]} FAULT ACTED lines" if column in options.marked else "")
            for column in options.faults for cell in cells if entries[column, cell] == "pass (rule-keeping outputs)"]),
        ("Faults with a fault-free cell whose outputs differ from every fault-free copy's", [
            f"{column}: {cell}" for column in options.faults if column in options.marked for cell in cells
            if entries[column, cell] == "pass (fault did not act)"
            and first_error[column, cell] not in [first_error[REFERENCE, cell]] + [
                first_error[legal, cell] for legal in options.legal if entries[legal, cell] == "pass"]]),
        ("Failures where the fault did not act", [
            f"{column}: {cell}: {first_error[column, cell]}" for column in options.faults
            if column in options.marked for cell in cells
            if entries[column, cell] == "fail" and acted[column, cell] == 0]),
        ("Cells without a result", broken),
    ]
    for title, lines in sections:
        print()
        print(f"{title}: {len(lines)}")
        for line in lines:
            print(f"  {line}")

    if broken or sections[-2][1] or any(entries[column, cell] == "fail"
                                        for column in [REFERENCE] + options.legal for cell in cells):
        sys.exit(1)


def main():
    if sys.argv[1:2] == ["table"]:
        print_table(sys.argv[2:])
    else:
        print_runs(sys.argv[1:])


if __name__ == "__main__":
    main()
