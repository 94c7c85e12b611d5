"""Cells of a placed DEF that the kit's don't-use list bars.

Reads the patterns of DONT_USE_CELLS from the installed platform's flow
configuration and the cell sizes from its LEF files, and prints, for each DEF,
the standard cells placed and those that match each pattern, with their LEF
area, the cells that match a pattern but no exception given with --except,
and the delay cells HB* among all. Taps, fillers, decaps and macros are left out, as in the sign-off
command's cell area. Stops on a DEF without components, on a master that no
LEF names, and when the configuration has no pattern.

    python3 scripts/kit_bar_cells.py [--except PATTERN ...] NAME=DEF [NAME=DEF ...]
"""

import argparse

import fnmatch
import glob
import os
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def stop(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def kit_patterns(platform):
    path = os.path.join(platform, "config.mk")
    patterns = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+DONT_USE_CELLS\s*[+?:]?=\s*(.*)$", line)
            if match:
                patterns += match.group(1).split()
    if not patterns:
        stop(f"no DONT_USE_CELLS in {path}")
    return patterns


def lef_sizes(platform):
    sizes = {}
    macros = set()
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        text = open(path).read()
        for match in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1\b", text, re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
            if re.search(r"CLASS\s+BLOCK", body):
                macros.add(match.group(1))
    if not sizes:
        stop(f"no cell sizes in {platform}/lef")
    return sizes, macros


def placed(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        stop(f"{path} has no COMPONENTS section")
    counts = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)", text[start:end]):
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    if not counts:
        stop(f"{path} places no component")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--except", dest="exceptions", nargs="*", default=[])
    parser.add_argument("layouts", nargs="+")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    patterns = kit_patterns(platform)
    sizes, macros = lef_sizes(platform)
    print("configuration\tcells\tcell_area_um2\t" + "\t".join(f"{p} cells\t{p} um2" for p in patterns)
          + "\tunexcepted cells\tunexcepted um2\tHB* cells\tHB* um2")
    for argument in arguments.layouts:
        name, _, path = argument.partition("=")
        if not path:
            stop(f"{argument}: expected NAME=DEF")
        cells = 0
        area = 0.0
        barred = {pattern: [0, 0.0] for pattern in patterns}
        delay = [0, 0.0]
        unexcepted = [0, 0.0]
        for master, count in placed(path).items():
            if master in macros or master.startswith(PHYSICAL):
                continue
            if master not in sizes:
                stop(f"{path}: master {master} is in no LEF of the kit")
            cells += count
            area += count * sizes[master]
            if master.startswith("HB"):
                delay[0] += count
                delay[1] += count * sizes[master]
            for pattern in patterns:
                if fnmatch.fnmatchcase(master, pattern):
                    barred[pattern][0] += count
                    barred[pattern][1] += count * sizes[master]
                    if not any(fnmatch.fnmatchcase(master, e) for e in arguments.exceptions):
                        unexcepted[0] += count
                        unexcepted[1] += count * sizes[master]
                    break
        columns = "\t".join(f"{barred[p][0]}\t{barred[p][1]:.1f}" for p in patterns)
        print(f"{name}\t{cells}\t{area:.1f}\t{columns}\t{unexcepted[0]}\t{unexcepted[1]:.1f}\t{delay[0]}\t{delay[1]:.1f}")


if __name__ == "__main__":
    main()
