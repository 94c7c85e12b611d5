"""Liberty arc differences of eco/lib_compare.py, summed up by port group
and arc type, so that the differences a top must know stand in a few lines."""

import collections
import re
import sys

ARC = re.compile(r"^arc (\S+) <- (\S+) (\w+)(?: \S+)? (\w+): ([+-][\d.]+) ps")

def main():
    groups = collections.defaultdict(list)
    compared = None
    for path in sys.argv[1:]:
        with open(path) as lines:
            for line in lines:
                if line.startswith("arcs:"):
                    compared = line.strip()
                match = ARC.match(line)
                if not match:
                    continue
                port, clock, kind, _, delta = match.groups()
                group = re.sub(r"\[\d+\]$", "[*]", port)
                group = re.sub(r"^(cor_data|pk_data|apb_prdata|apb_pwdata|apb_paddr|scan_in|scan_out)\[\*\]$", r"\1[*]", group)
                groups[(group, clock, kind)].append(float(delta))
        if compared is None:
            print(f"ERROR: {path} has no arcs line")
            sys.exit(1)
        compared = None
    print(f"{'port':<16} {'clock':<6} {'arc':<14} {'arcs':>5} {'min ps':>8} {'max ps':>8}")
    for (group, clock, kind), deltas in sorted(groups.items()):
        print(f"{group:<16} {clock:<6} {kind:<14} {len(deltas):>5} {min(deltas):>+8.2f} {max(deltas):>+8.2f}")


if __name__ == "__main__":
    main()
