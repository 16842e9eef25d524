#!/usr/bin/env python3
"""Writes the fan-in cones of a functional change, for an ECO on a routed database.

The changed endpoints are the registers that the patched RTL adds and the endpoints that the
change names (output ports, or register input pins). Each one's cone is taken from the patched
RTL's synthesized netlist back to register outputs, input ports and constants, and written out as
a Tcl dictionary with every leaf named by its register or port, so that the layout script can copy the cone
into the routed database, where register and port names match and gate and net names do not.
Equivalence of the final netlist with the patched netlist then shows that no changed endpoint was
left out.
"""

import argparse
import re
import sys

# Cells that end a cone: registers, latches, clock gates and macros
LEAF_TYPES = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)|fakeregfile")
CLOCK_PINS = {"CLK", "clk"}


def read_lef_pins(paths):
    """Output pins of every cell in the LEF files."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path):
    """Ports and cells of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = text.index("module")
    body = text[text.index(";", start) + 1:text.index("endmodule")]
    inputs, outputs, cells, assigns = [], [], {}, []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if keyword == "input" else outputs).extend(bits)
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            assigns.append((match.group(1), match.group(2)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"unparsed statement in {path}: {statement[:120]}")
            cell_type, name, pins = match.group(1), match.group(2), match.group(3)
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                expression = expression.strip()
                if expression.startswith("{"):
                    # a bus pin of a macro, most significant bit first
                    bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = normal_net(bit)
                elif expression:
                    connections[pin] = normal_net(expression)
            cells[clean(name)] = (cell_type, connections)
    return inputs, outputs, cells, assigns


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def normal_net(net):
    net = clean(net)
    if re.fullmatch(r"1'b[01]|1'h[01]", net):
        return "const:" + net[-1]
    return net


class Netlist:
    def __init__(self, path, outputs_of):
        self.inputs, self.outputs, self.cells, assigns = read_netlist(path)
        self.alias = {left: normal_net(right) for left, right in assigns}
        self.outputs_of = outputs_of
        self.driver = {}
        self.loads = {}
        for name, (cell_type, connections) in self.cells.items():
            if cell_type not in outputs_of:
                sys.exit(f"cell type {cell_type} of {name} is in no LEF")
            for pin, net in connections.items():
                net = self.resolve(net)
                if pin in outputs_of[cell_type]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_leaf(self, name):
        return bool(LEAF_TYPES.search(self.cells[name][0]))

    def leaf_of(self, net):
        """What a net is, seen from a cone: ('port', name), ('const', v), ('reg', cell, pin) or None."""
        net = self.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        if net in self.inputs and net not in self.driver:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_leaf(name):
            return ("reg", name, pin)
        return None

    def endpoints(self):
        """Every endpoint and the net that it reads."""
        points = {}
        for port in self.outputs:
            points["port:" + port] = port
        for name, (cell_type, connections) in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, net in connections.items():
                if pin in self.outputs_of[cell_type] or pin in CLOCK_PINS:
                    continue
                points[f"pin:{name}/{pin}"] = net
        return points

    def cone(self, net):
        """Gates between a net and its leaves."""
        gates = []
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if self.leaf_of(current):
                continue
            name, _ = self.driver[current]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            cell_type, connections = self.cells[name]
            for pin, input_net in connections.items():
                if pin not in self.outputs_of[cell_type]:
                    stack.append(self.resolve(input_net))
        return gates


def tcl_value(value):
    """A value as a Tcl word: dictionaries and lists in braces, every string braced."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\]", text):
        sys.exit(f"a brace or backslash in {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--endpoint", nargs="*", default=[],
                        help="changed endpoints besides new registers: port:NAME or pin:REGISTER/PIN")
    parser.add_argument("--prefix", required=True, help="prefix of new gate and net names")
    parser.add_argument("--out", required=True, help="Tcl file that sets the dictionary 'cones'")
    args = parser.parse_args()

    outputs_of = read_lef_pins(args.lef)
    frozen = Netlist(args.frozen, outputs_of)
    patched = Netlist(args.patched, outputs_of)

    frozen_registers = {name for name in frozen.cells if frozen.is_leaf(name)}
    patched_registers = {name for name in patched.cells if patched.is_leaf(name)}
    new_registers = sorted(patched_registers - frozen_registers)
    removed = sorted(frozen_registers - patched_registers)
    if removed:
        sys.exit("registers of the frozen layout that the patched netlist lacks: " + " ".join(removed))

    patched_points = patched.endpoints()
    changed = [point for point in sorted(patched_points)
               if point.startswith("pin:") and point[4:].split("/")[0] in new_registers]
    for point in args.endpoint:
        if point not in patched_points:
            sys.exit(f"endpoint {point} is not in {args.patched}")
        changed.append(point)

    # Gates of every changed cone, and the nets that they read and drive
    gates = []
    for point in changed:
        for gate in patched.cone(patched_points[point]):
            if gate not in gates:
                gates.append(gate)

    def net_ref(net):
        net = patched.resolve(net)
        leaf = patched.leaf_of(net)
        if leaf is None:
            return {"net": args.prefix + net.strip("_")}
        if leaf[0] == "reg":
            return {"register": leaf[1], "pin": leaf[2]}
        if leaf[0] == "port":
            return {"port": leaf[1]}
        if leaf[0] == "const":
            return {"const": int(leaf[1])}
        sys.exit(f"{net} is not driven in {args.patched}")

    cells = []
    for gate in gates:
        cell_type, connections = patched.cells[gate]
        cells.append({"name": args.prefix + gate.strip("_"), "master": cell_type,
                      "pins": {pin: net_ref(net) for pin, net in sorted(connections.items())}})
    registers = []
    for register in new_registers:
        cell_type, connections = patched.cells[register]
        clock = [net for pin, net in connections.items() if pin in CLOCK_PINS]
        if len(clock) != 1 or patched.leaf_of(clock[0]) != ("port", clock[0]):
            sys.exit(f"{register} is not clocked straight from a clock port")
        registers.append({"name": register, "master": cell_type, "clock": clock[0],
                          "pins": {pin: net_ref(net) for pin, net in sorted(connections.items())
                                   if pin not in outputs_of[cell_type] and pin not in CLOCK_PINS}})
    endpoints = []
    for point in changed:
        kind, name = point.split(":", 1)
        if kind == "pin" and name.split("/")[0] in new_registers:
            continue
        entry = {"port": name} if kind == "port" else {"register": name.split("/")[0], "pin": name.split("/")[1]}
        entry["from"] = net_ref(patched_points[point])
        endpoints.append(entry)

    report = {"changed_endpoints": changed, "new_registers": registers,
              "gates": cells, "endpoints": endpoints,
              "new_nets": sorted({ref["net"] for cell in cells for ref in cell["pins"].values() if "net" in ref})}
    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_cones.py from {args.patched}\n")
        out.write("set cones " + tcl_value(report) + "\n")
    print(f"changed endpoints: {len(changed)}")
    for point in changed:
        print(f"  {point}")
    print(f"new registers: {len(registers)}")
    print(f"cone gates: {len(cells)}")
    print(f"new nets: {len(report['new_nets'])}")


if __name__ == "__main__":
    main()
