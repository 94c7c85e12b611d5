"""Compare the PLAN lines of an earlier and the current testbench for one run.

Every planned edge must be equal. A reset's accepted range may narrow from two
edges to one only where its WINDOW line puts the change exactly 50.0 ps from
the clk edge whose count the range dropped, which release 1.2 let count either
way and the current testbench holds to the count.
"""

import re
import sys

RANGE = re.compile(r"^PLAN (rst_n|presetn) (fall|rise): edge (\d+), +(entry|release) (\d+) to (\d+)$")
RESET = re.compile(r"^PLAN (?:rst_n|presetn) ")
WINDOW = re.compile(r"^WINDOW (rst_n|presetn) (fall|rise): edge (\d+), (-?\d+\.\d+) ps from p?clk edge (\d+)$")

# edges from the clk edge in the window to the early end of the accepted range
EARLY_END = {"fall": 1, "rise": 3}
EXACT_PS = 50.0
TOLERANCE_PS = 0.01


def window_lines(log_lines):
    windows = []
    for line in log_lines:
        if line.startswith("WINDOW"):
            match = WINDOW.match(line)
            if not match:
                raise ValueError(f"unparsed line {line!r}")
            windows.append(match)
    return windows


def narrowing_problem(old_match, new_match, window):
    """None where the narrowing is allowed, and else the reason."""
    domain, change, edge = old_match.group(1, 2, 3)
    old_first, old_last = int(old_match.group(5)), int(old_match.group(6))
    kept = int(new_match.group(5))
    if window is None:
        return "no WINDOW line for the reset change"
    if window.group(1, 2, 3) != (domain, change, edge):
        return f"WINDOW line {window.group(0)!r} is for another reset change"
    distance = float(window.group(4))
    if abs(distance - EXACT_PS) > TOLERANCE_PS:
        return f"the change lies {distance:.3f} ps from its nearest edge, not {EXACT_PS:.1f} ps"

    # the clk edge at the window's end moves the range by one edge, to the
    # early end where it precedes the change and to the late end where it follows
    nearest = int(window.group(5))
    low = nearest + EARLY_END[change]
    dropped = low if nearest < int(edge) else low + 1
    if (old_first, old_last) != (low, low + 1) or old_first + old_last - kept != dropped:
        return f"edge {dropped} should be dropped for a change {distance:.3f} ps from edge {nearest}"
    return None


def compare(old_lines, new_lines, log_lines):
    if not old_lines:
        return "DIFFERENT", ["the earlier testbench printed no PLAN line"]
    if len(old_lines) != len(new_lines):
        return "DIFFERENT", [f"{len(old_lines)} PLAN lines against {len(new_lines)}"]
    try:
        windows = window_lines(log_lines)
    except ValueError as error:
        return "DIFFERENT", [str(error)]
    resets = sum(1 for line in new_lines if RESET.match(line))
    if len(windows) != resets:
        return "DIFFERENT", [f"{resets} reset changes planned against {len(windows)} WINDOW lines"]

    problems = []
    narrowed = 0
    reset_number = 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        window = None
        if RESET.match(new):
            window = windows[reset_number]
            reset_number += 1
        if old == new:
            continue
        old_match = RANGE.match(old)
        new_match = RANGE.match(new)
        if old_match and new_match and old_match.group(1, 2, 3, 4) == new_match.group(1, 2, 3, 4):
            old_first, old_last = int(old_match.group(5)), int(old_match.group(6))
            new_first, new_last = int(new_match.group(5)), int(new_match.group(6))
            if old_last == old_first + 1 and new_first == new_last and new_first in (old_first, old_last):
                problem = narrowing_problem(old_match, new_match, window)
                if problem is None:
                    narrowed += 1
                    continue
                problems.append(f"line {number}: {new!r} narrowed, but {problem}")
                continue
        problems.append(f"line {number}: {old!r} against {new!r}")
    if problems:
        return "DIFFERENT", problems
    if narrowed:
        return f"equal, {narrowed} reset ranges narrowed at exactly {EXACT_PS:.1f} ps", []
    return "equal", []


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: plan_compare.py OLD.plan NEW.plan NEW.log")
    old_lines = open(sys.argv[1]).read().splitlines()
    new_lines = open(sys.argv[2]).read().splitlines()
    log_lines = open(sys.argv[3]).read().splitlines()
    result, problems = compare(old_lines, new_lines, log_lines)
    print(result)
    for problem in problems[:5]:
        print("  " + problem, file=sys.stderr)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
