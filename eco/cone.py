#!/usr/bin/env python3

import argparse
import gzip
import os
import subprocess
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def pin_bits(pin, expression):
    if not expression:
        return []
    if not expression.startswith("{"):
        return [(pin, clean(expression))]
    nets = [clean(net.strip()) for net in expression[1:-1].split(",")]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def read_outputs(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as verilog:
            text = re.sub(r"/\*.*?\*/", "", verilog.read(), flags=re.S)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            port = PORT.match(statement)
            if port:
                kind, _, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) == "wire":
                continue
            cell, name, connections = match.groups()
            name = clean(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin_name, expression in CONNECTION.findall(connections):
                for pin, net in pin_bits(pin_name, expression):
                    self.pins[name][pin] = net
                    if pin in outputs[cell]:
                        if net in self.driver:
                            sys.exit(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.outputs_of = outputs

    def is_boundary(self, name):
        pins = self.pins[name]
        return "CLK" in pins or not self.outputs_of[self.cells[name]] & set(pins) or self.cells[name].startswith("fakeregfile")

    def endpoints(self):
        points = {}
        for name, pins in self.pins.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if pin != "CLK" and pin not in self.outputs_of[self.cells[name]]:
                    points[f"{name}/{pin}"] = net
        for port in self.outputs:
            points[port] = port
        return points

    def source(self, net):
        if net in self.inputs:
            return net
        if net not in self.driver:
            return f"undriven {net}"
        name, pin = self.driver[net]
        return f"{name}/{pin}" if self.is_boundary(name) else net

    def cone(self, net, gates, support):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.inputs:
                support.add(net)
                continue
            if net not in self.driver:
                support.add(f"undriven {net}")
                continue
            name, pin = self.driver[net]
            if self.is_boundary(name):
                support.add(f"{name}/{pin}")
                continue
            if name in gates:
                continue
            gates.add(name)
            for in_pin, in_net in self.pins[name].items():
                if in_pin not in self.outputs_of[self.cells[name]]:
                    stack.append(in_net)


def cone_module(netlist, module, net, support):
    gates = set()
    netlist.cone(net, gates, set())
    wires = {}

    def wire(name):
        if name in support:
            return f"in{support.index(name)}"
        if name not in wires:
            wires[name] = f"w{len(wires)}"
        return wires[name]

    lines = []
    for gate in sorted(gates):
        cell = netlist.cells[gate]
        pins = []
        for pin, pin_net in sorted(netlist.pins[gate].items()):
            if pin in netlist.outputs_of[cell]:
                pins.append(f".{pin}({wire(pin_net)})")
            else:
                pins.append(f".{pin}({wire(netlist.source(pin_net))})")
        lines.append(f"  {cell} g{len(lines)} ({', '.join(pins)});")
    ports = ", ".join(f"input in{index}" for index in range(len(support)))
    declared = "".join(f"  wire {name};\n" for name in wires.values())
    return (f"module {module}({ports}, output out);\n{declared}" + "\n".join(lines)
            + f"\n  assign out = {wire(netlist.source(net))};\nendmodule\n")


def prove_same(pairs, libs, folder):
    verilog = []
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libs if "_SEQ_" not in lib]
    script.append(f"read_verilog {folder}/cones.v")
    for index, (old, old_net, new, new_net, support) in enumerate(pairs):
        verilog.append(cone_module(old, f"old{index}", old_net, support))
        verilog.append(cone_module(new, f"new{index}", new_net, support))
    for index in range(len(pairs)):
        script += [f"miter -equiv -flatten -make_outputs old{index} new{index} miter{index}",
                   f"log CHECK {index}", f"sat -prove trigger 0 miter{index}"]
    with open(f"{folder}/cones.v", "w") as file:
        file.write("".join(verilog))
    with open(f"{folder}/cones.ys", "w") as file:
        file.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-s", f"{folder}/cones.ys"], capture_output=True, text=True)
    with open(f"{folder}/cones.log", "w") as file:
        file.write(result.stdout + result.stderr)
    verdicts = {}
    check = None
    for line in result.stdout.splitlines():
        if line.startswith("CHECK "):
            check = int(line.split()[1])
        elif "SAT proof finished" in line and check is not None:
            verdicts[check] = line.endswith("SUCCESS!")
        elif "SAT temporal induction" in line or "found a model" in line:
            pass
    if result.returncode != 0 or len(verdicts) != len(pairs):
        sys.exit(f"the cone proof did not finish, see {folder}/cones.log")
    return [verdicts[index] for index in range(len(pairs))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="cone for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    outputs = read_outputs(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)

    old_points = old.endpoints()
    new_points = new.endpoints()
    lost = sorted(set(old_points) - set(new_points))
    if lost:
        sys.exit("endpoints that the new netlist lacks: " + " ".join(lost[:20]))

    # An endpoint is changed when it is new, or when its fan-in differs and a
    # SAT proof finds an input on which the old and new cones differ. A new
    # synthesis reshapes other cones too, so a differing fan-in alone is no change.
    changed = []
    support_differs = []
    pairs = []
    for point, net in sorted(new_points.items()):
        new_support = set()
        new.cone(net, set(), new_support)
        if point not in old_points:
            changed.append(point)
            continue
        old_support = set()
        old.cone(old_points[point], set(), old_support)
        if new_support != old_support:
            support_differs.append(point)
            pairs.append((old, old_points[point], new, net, sorted(old_support | new_support)))
    folder = os.path.dirname(os.path.abspath(args.report))
    for point, same in zip(support_differs, prove_same(pairs, args.lib, folder)):
        if not same:
            changed.append(point)
    changed.sort()
    new_registers = sorted(name for name in new.cells if name not in old.cells and new.is_boundary(name))

    # gates to copy
    gates = set()
    support = set()
    for point in changed:
        new.cone(new_points[point], gates, support)

    # old gates that only the changed endpoints read
    old_gates = set()
    for point in changed:
        if point in old_points:
            old.cone(old_points[point], old_gates, set())
    kept = set()
    for point, net in old_points.items():
        if point not in changed:
            old.cone(net, kept, set())
    swept = sorted(old_gates - kept)

    # nets of the copied gates and the new registers, and of the swept gates
    nets = set()
    for name in list(gates) + new_registers:
        nets.update(net for pin, net in new.pins[name].items() if pin != "CLK")
    old_nets = set()
    for name in swept:
        old_nets.update(old.pins[name].values())

    # Each pin is tied to a net of the cone, to a register's output or to a
    # port. Only the cone's own nets keep their synthesized names.
    def connection(pin, net, cell):
        if pin in new.outputs_of[cell]:
            return f"{pin} net {{{net}}}"
        source = new.source(net)
        if source in new.inputs:
            return f"{pin} port {{{source}}}"
        if source == net:
            return f"{pin} net {{{net}}}"
        if source.startswith("undriven"):
            sys.exit(f"cone pin {pin} reads an undriven net {net}")
        register, register_pin = source.rsplit("/", 1)
        if register in new_registers:
            return f"{pin} net {{{net}}}"
        return f"{pin} register {{{register}}} {register_pin}"

    predicted_nets = len(nets) + len(old_nets) + 3
    with open(args.tcl, "w") as tcl:
        tcl.write(f"set cone_registers [list {' '.join('{' + name + '}' for name in new_registers)}]\n")
        tcl.write("set cone_endpoints {}\n")
        for name in sorted(gates) + new_registers:
            cell = new.cells[name]
            pins = " ".join(f"{{{connection(pin, net, cell)}}}" for pin, net in sorted(new.pins[name].items()) if pin != "CLK")
            tcl.write(f"lappend cone_cells [list {{{name}}} {cell} [list {pins}]]\n")
        for point in changed:
            register, pin = point.rsplit("/", 1)
            if register in new_registers:
                continue
            if register not in new.cells:
                sys.exit(f"changed output port {point}: the ECO stage rewires registers only")
            tcl.write(f"lappend cone_endpoints [list {{{register}}} {pin} {{{new.pins[register][pin]}}}]\n")
        tcl.write(f"set cone_predicted {{added {len(gates) + len(new_registers)} removed {len(swept)} "
                  f"nets {predicted_nets}}}\n")

    with open(args.report, "w") as report:
        report.write(f"changed endpoints {len(changed)}: {' '.join(changed)}\n")
        report.write(f"endpoints whose fan-in differs, proved of the same function: "
                     f"{' '.join(sorted(set(support_differs) - set(changed)))}\n")
        report.write(f"new registers {len(new_registers)}: {' '.join(new_registers)}\n")
        report.write(f"cone gates {len(gates)}\n")
        report.write(f"cone support {len(support)}: {' '.join(sorted(support))}\n")
        report.write(f"old gates read only by changed endpoints {len(swept)}\n")
        report.write(f"nets of the cone {len(nets)}, nets of the swept gates {len(old_nets)}\n")
        report.write(f"predicted: cells added {len(gates) + len(new_registers)}, cells removed {len(swept)}, "
                     f"nets rerouted {predicted_nets} (the cone's and the swept gates' nets, the scan input, "
                     f"the clock leaf and the scan enable)\n")
        report.write("cells by type in the cone:\n")
        count = defaultdict(int)
        for name in list(gates) + new_registers:
            count[new.cells[name]] += 1
        for cell, number in sorted(count.items()):
            report.write(f"  {cell} {number}\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
