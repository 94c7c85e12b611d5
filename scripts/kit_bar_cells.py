"""Check that the technology setup bars every cell that the kit's don't-use list bars.

The requirements let the technology setup only tighten the kit's cell lists.
This check reads the patterns of DONT_USE_CELLS and the fill cells from the
installed platform's flow configuration, the standard cells and their sizes
from its LEF files, and the barred cells, tech(dont_use), from the setup
(sourced in tclsh). A cell that a pattern matches and that no exception below
covers must be barred by the setup and placed in no layout. The check prints,
for each threshold, the cell types of that class that the setup leaves usable,
and for each DEF the standard cells placed, those of that class and the delay
cells HB* among all, with their LEF area. Taps, fillers, decaps and macros are
left out of the cell counts, as in the sign-off command's cell area.

Exit 0 with a PASS line, 1 with a FAIL line when a cell of the class is usable
or placed, and 2 when an input cannot be read: a missing file, a DEF without
components, a master that no LEF names, a configuration without patterns or a
setup without a barred list.

    python3 scripts/kit_bar_cells.py --setup build/tech/asap7.tcl [NAME=DEF ...]
"""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
THRESHOLDS = (("LVT", "_ASAP7_75t_L"), ("SLVT", "_ASAP7_75t_SL"), ("RVT", "_ASAP7_75t_R"))

# cells that the kit's list bars and the setup keeps usable, with the reason
EXCEPTIONS = (
    ("SDF*", "scan flops: full scan puts one in place of every flop"),
    ("ICG*", "integrated clock gates: clock gating throughout needs them"),
)


def stop(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def make_list(path, name):
    """Words of a make variable of the platform's configuration, continuation lines included."""
    words = []
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        match = re.match(r"\s*export\s+" + name + r"\s*[+?:]?=\s*(.*)$", line)
        if match:
            words += match.group(1).split()
    return words


def lef_cells(platform):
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


def setup_bar(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    result = subprocess.run(
        ["tclsh"], input=f"source {{{path}}}\nputs [join $tech(dont_use) \\n]\n",
        capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"{path} does not give tech(dont_use): {result.stderr.strip()}")
    barred = set(result.stdout.split())
    if not barred:
        stop(f"{path} bars no cell")
    return barred


def placed(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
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
    parser.add_argument("--setup", required=True)
    parser.add_argument("layouts", nargs="*")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    config = os.path.join(platform, "config.mk")
    if not os.path.isfile(config):
        stop(f"{config} is missing")
    patterns = make_list(config, "DONT_USE_CELLS")
    if not patterns:
        stop(f"no DONT_USE_CELLS in {config}")
    fill = make_list(config, "FILL_CELLS_T")
    if not fill:
        stop(f"no FILL_CELLS_T in {config}")
    sizes, macros = lef_cells(platform)
    # a fill cell that the kit's list bars, such as FILLERxp5, is one that the
    # kit itself places
    fill = [f"{cell}*" for cell in fill
            if any(fnmatch.fnmatchcase(c, f"{cell}*") and fnmatch.fnmatchcase(c, p)
                   for c in sizes for p in patterns)]
    exceptions = list(EXCEPTIONS) + [(cell, "in the kit's own fill list") for cell in fill]
    barred = setup_bar(arguments.setup)

    def in_class(cell):
        return (any(fnmatch.fnmatchcase(cell, p) for p in patterns)
                and not any(fnmatch.fnmatchcase(cell, e) for e, _ in exceptions))

    print(f"kit's don't-use list: {' '.join(patterns)} ({config})")
    for pattern, reason in exceptions:
        print(f"exception {pattern}: {reason}")
    print(f"setup {arguments.setup}: {len(barred)} cells barred")
    usable = 0
    for name, suffix in THRESHOLDS:
        cells = sorted(c for c in sizes if c.endswith(suffix) and c not in macros)
        if not cells:
            stop(f"no {name} cell in {platform}/lef")
        open_cells = [c for c in cells if in_class(c) and c not in barred]
        usable += len(open_cells)
        names = " ".join(c[:-len(suffix)] for c in open_cells)
        print(f"{name:5} {len(open_cells)} let back in" + (f": {names}" if names else ""))

    placed_class = 0
    figures = []
    if arguments.layouts:
        print("configuration\tcells\tcell_area_um2\tclass cells\tclass um2\tHB* cells\tHB* um2")
    for argument in arguments.layouts:
        name, _, path = argument.partition("=")
        if not path:
            stop(f"{argument}: expected NAME=DEF")
        cells = 0
        area = 0.0
        delay = [0, 0.0]
        chosen = [0, 0.0]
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
            if in_class(master):
                chosen[0] += count
                chosen[1] += count * sizes[master]
        placed_class += chosen[0]
        figures.append(f"{name} {chosen[0]} ({chosen[1]:.1f} um2)")
        print(f"{name}\t{cells}\t{area:.1f}\t{chosen[0]}\t{chosen[1]:.1f}\t{delay[0]}\t{delay[1]:.1f}")

    placed_text = f"; placed: {', '.join(figures)}" if figures else ""
    if usable or placed_class:
        print(f"FAIL  kit_bar  cell types usable that the kit's list bars: {usable}{placed_text}")
        sys.exit(1)
    print(f"PASS  kit_bar  every cell that the kit's list bars is barred, but the exceptions{placed_text}")


if __name__ == "__main__":
    main()
