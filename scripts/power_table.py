#!/usr/bin/env python3
"""Power of a sign-off run by unit and class, from its per-instance figures.

usage: power_table.py RUN WORK OUT [LABEL]
WORK holds what scripts/power_table.tcl wrote for RUN.
"""
import collections
import json
import math
import os
import re
import sys

TOLERANCE_MW = 0.01
REGISTER_FILE = "fakeregfile_128x64"
PARTITION = "dpoa_stream"
CLASSES = [
    ("clock", "clock tree"),
    ("clock_pins", "reg clock pins"),
    ("register", "reg int+out"),
    ("combinational", "combinational"),
    ("register_files", "register files"),
    ("partitions", "partitions"),
]
LAST_ROWS = ["shared", "ports", "spares", "unloaded"]

failures = []


def fail(message):
    failures.append(message)


def stop_on_failures():
    if failures:
        for message in failures:
            print(f"FAIL: {message}")
        sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")
    with open(path) as text:
        return text.read().splitlines()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        sys.exit(f"FAIL: {where}: '{text}' is not a number")
    return value


def read_signoff_table(path):
    lines = read_lines(path)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        sys.exit(f"FAIL: {path} does not begin with its header line")
    table = {}
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL: {path}:{count}: {len(fields)} fields, 6 expected")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, total = (number(value, f"{path}:{count}") for value in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            sys.exit(f"FAIL: {path}:{count}: the parts of {name} do not add up to its total")
        if name in table:
            sys.exit(f"FAIL: {path}:{count}: {name} stands twice")
        table[name] = (cell, total)
    return table


def read_columns(path, width):
    rows = []
    for count, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if len(fields) != width:
            sys.exit(f"FAIL: {path}:{count}: {len(fields)} fields, {width} expected")
        rows.append(fields)
    return rows


def read_nets(path):
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    net = None
    for count, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if fields[0] == "N" and len(fields) == 2:
            net = fields[1]
        elif fields[0] == "P" and len(fields) == 5 and net is not None:
            _, instance, pin, direction, flag = fields
            if direction == "output":
                drivers[net].append(("cell", instance, pin))
            elif direction == "input":
                loads[net].append(("cell", instance, pin, flag))
                inputs[instance].append((pin, net, flag))
            else:
                sys.exit(f"FAIL: {path}:{count}: pin direction '{direction}'")
        elif fields[0] == "T" and len(fields) == 4:
            _, port, direction, port_net = fields
            if direction == "input":
                drivers[port_net].append(("port", port, ""))
            elif direction == "output":
                loads[port_net].append(("port", port, "", ""))
        else:
            sys.exit(f"FAIL: {path}:{count}: cannot read '{line}'")
    return loads, drivers, inputs


def majority(counts):
    total = sum(counts.values())
    if not total:
        return None
    unit, most = counts.most_common(1)[0]
    return unit if most * 2 > total else "shared"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    run, work, out = sys.argv[1:4]

    report = json.loads("\n".join(read_lines(os.path.join(run, "report.json"))))
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            sys.exit(f"FAIL: {run}/report.json has no {key}")
        number(str(figures[key]), f"{run}/report.json {key}")
    top = report["top"]
    label = sys.argv[4] if len(sys.argv) == 5 else f"the sign-off run {os.path.basename(run.rstrip('/'))} of {top}"

    signoff = read_signoff_table(os.path.join(run, "power", "instances.tsv"))
    cells = {name: (cell, kind) for name, cell, kind in read_columns(os.path.join(work, "cells.tsv"), 3)}
    recomputed = {fields[0]: number(fields[4], "power.tsv") for fields in read_columns(os.path.join(work, "power.tsv"), 5)}
    clock_pins = {fields[0]: number(fields[3], "clock_pins.tsv")
                  for fields in read_columns(os.path.join(work, "clock_pins.tsv"), 4)}
    loads, drivers, inputs = read_nets(os.path.join(work, "nets.tsv"))

    # sign-off's table against the layout
    missing = sorted(set(cells) - set(signoff))
    extra = sorted(set(signoff) - set(cells))
    if missing:
        fail(f"{len(missing)} instances of the layout are not in instances.tsv, first {missing[0]}")
    if extra:
        fail(f"{len(extra)} instances of instances.tsv are not in the layout, first {extra[0]}")
    for name in set(cells) & set(signoff):
        if cells[name][0] != signoff[name][0]:
            fail(f"{name} is {signoff[name][0]} in instances.tsv and {cells[name][0]} in the layout")
    stop_on_failures()

    # The recomputed power must reproduce sign-off's before its clock pin split is used.
    drift = sum(abs(recomputed.get(name, 0.0) - total) for name, (cell, total) in signoff.items()
                if cells[name][1] not in ("physical", "macro"))
    if drift * 1e3 > TOLERANCE_MW:
        fail(f"recomputed cell power differs from instances.tsv by {drift * 1e3:.4f} mW in all")
    for name, (cell, kind) in cells.items():
        if kind == "physical" and signoff[name][1] != 0.0:
            fail(f"{name} ({cell}) has no Liberty view but draws {signoff[name][1]} W")
        if kind == "register" and not 0.0 <= clock_pins.get(name, -1.0) <= signoff[name][1] * (1 + 1e-6):
            fail(f"register {name}: clock pin share {clock_pins.get(name)} W outside its power {signoff[name][1]} W")
    stop_on_failures()

    outputs = collections.defaultdict(list)
    for net, found in drivers.items():
        for item in found:
            if item[0] == "cell":
                outputs[item[1]].append(net)

    # clock network: buffers, inverters and gates behind any clock pin
    clock_cells = {name for name, (cell, kind) in cells.items() if kind == "clock_gate"}
    pending = [net for net, pins in loads.items()
               if any(item[0] == "cell" and item[3] in ("register_clock", "clock") for item in pins)]
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        found = drivers.get(net, [])
        if len(found) != 1 or found[0][0] != "cell":
            continue
        name = found[0][1]
        kind = cells[name][1]
        if kind in ("buffer", "inverter"):
            clock_cells.add(name)
            pending.extend(net_in for pin, net_in, flag in inputs[name])
        elif kind == "clock_gate":
            pending.extend(net_in for pin, net_in, flag in inputs[name] if flag == "clock")

    def clock_sinks(name, counts):
        for net in outputs[name]:
            for item in loads.get(net, []):
                if item[0] != "cell":
                    continue
                load, flag = item[1], item[3]
                load_kind = cells[load][1]
                if load in clock_cells and (load_kind != "clock_gate" or flag == "clock"):
                    clock_sinks(load, counts)
                elif flag == "register_clock" or (flag == "clock" and load_kind == "macro"):
                    unit = unit_of(load)
                    if unit is not None:
                        counts[unit] += 1

    endpoints = {}

    def reached(name):
        if name in endpoints:
            return endpoints[name]
        found = set()
        endpoints[name] = found
        for net in outputs[name]:
            for item in loads.get(net, []):
                if item[0] == "port":
                    found.add(("port", item[1]))
                elif cells[item[1]][1] in ("register", "macro", "clock_gate"):
                    found.add(("cell", item[1]))
                else:
                    found |= reached(item[1])
        return found

    def tied(name):
        for pin, net, flag in inputs[name]:
            if pin == "D":
                found = drivers.get(net, [])
                return len(found) == 1 and found[0][0] == "cell" and not inputs[found[0][1]]
        return False

    units = {}

    def unit_of(name):
        if name in units:
            return units[name]
        # A unit still being found (a loop through registers) casts no vote.
        units[name] = None
        kind = cells[name][1]
        match = re.match(r"(u_[A-Za-z0-9_]+)(\.|$)", name)
        if match:
            unit = match.group(1)
        elif kind == "register" and name.startswith("spare_") and tied(name):
            unit = "spares"
        elif name in clock_cells:
            counts = collections.Counter()
            clock_sinks(name, counts)
            unit = majority(counts) or "unloaded"
        else:
            found = reached(name)
            counts = collections.Counter(unit_of(item[1]) for item in found if item[0] == "cell")
            del counts[None]
            unit = majority(counts) or ("ports" if found else "unloaded")
            if name.startswith("spare_") and unit == "unloaded":
                unit = "spares"
        units[name] = unit
        return unit

    sys.setrecursionlimit(100000)
    for name, (cell, kind) in cells.items():
        if kind != "physical":
            unit_of(name)
        if kind == "macro" and not name.startswith("u_"):
            fail(f"macro {name} carries no unit in its name")
    stop_on_failures()

    # power by unit and class, in mW
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.Counter()
    macro_signoff = 0.0
    partitions = []
    for name, (cell, kind) in cells.items():
        total = signoff[name][1] * 1e3
        if kind == "physical":
            continue
        unit = units[name]
        if kind == "macro":
            macro_signoff += total
            if cell == REGISTER_FILE:
                table[unit]["register_files"] += total
            elif cell == PARTITION:
                table[unit]["partitions"] += total
                partitions.append(name)
            else:
                fail(f"macro {name} is {cell}, neither a register file nor a partition")
        elif kind == "register":
            share = clock_pins[name] * 1e3
            table[unit]["clock_pins"] += share
            table[unit]["register"] += total - share
            registers[unit] += 1
        elif name in clock_cells:
            table[unit]["clock"] += total
        else:
            table[unit]["combinational"] += total
    stop_on_failures()

    # Sign-off gives each partition of the top no figure of its own in instances.tsv and adds the
    # partitions' power as macro_power_mw, so that figure is shared evenly among them here.
    macro_report = figures["macro_power_mw"]
    unassigned = macro_report - macro_signoff
    if abs(unassigned) > TOLERANCE_MW:
        silent = [name for name in partitions if signoff[name][1] == 0.0]
        if not silent:
            fail(f"macro_power_mw is {macro_report:.3f} mW, instances.tsv gives its macros {macro_signoff:.3f} mW")
        for name in silent:
            table[units[name]]["partitions"] += unassigned / len(silent)
    stop_on_failures()

    total = sum(sum(row.values()) for row in table.values())
    difference = total - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        fail(f"the table adds up to {total:.4f} mW, report.json gives power_mw {figures['power_mw']:.4f} mW")
    stop_on_failures()

    present = {key for row in table.values() for key in row}
    columns = [(key, title) for key, title in CLASSES if key in present or key not in ("register_files", "partitions")]
    rtl_rows = sorted(unit for unit in table if unit not in LAST_ROWS)
    rows = rtl_rows + [unit for unit in LAST_ROWS if unit in table]
    width = max(len(unit) for unit in rows + ["total"]) + 2
    text = [
        f"generated by scripts/power_table.tcl and scripts/power_table.py from {label}",
        "",
        f"Power of {top} in mW, from the run's own per-instance figures (power/instances.tsv: TT corner,",
        "the bench's workload activity, extracted parasitics). Fill, decap and tap cells draw nothing.",
        "",
        "Classes:",
        "  clock tree      buffers and inverters behind any clock pin, and every clock gate",
        "  reg clock pins  the internal power that each register's clock pin draws, found by computing",
        "                  the register again at half its clock pin's activity",
        "  reg int+out     the rest of each register's power (data, scan and output pins, leakage)",
        "  combinational   every other standard cell, repair and hold buffers and ties included",
    ]
    if "register_files" in present:
        text.append(f"  register files  the {REGISTER_FILE} instances at their Liberty figure")
    if partitions:
        text.append(f"  partitions      the {PARTITION} instances, at the run's macro_power_mw shared evenly")
    text += [
        "",
        "Units: a cell whose name begins with an RTL unit (u_dpll.error[3], u_link0._1234_) takes that",
        "unit. Of the cells with flat names, a clock tree cell takes the unit that owns more than half",
        "of the clock pins below it, and any other cell the unit that owns more than half of the",
        "registers, clock gates and macros that its output cone reaches first (scan inputs included).",
        "Where no unit owns more than half the cell is shared, and a cell that reaches only output",
        "ports is counted as ports. Spare cells that are not in use (a spare register with its D",
        "input tied, a spare gate that reaches nothing else) are counted as spares.",
        "",
    ]
    header = "unit".ljust(width) + "".join(title.rjust(16) for key, title in columns) + "total".rjust(10) + "registers".rjust(11)
    text.append(header)
    text.append("-" * len(header))
    sums = collections.defaultdict(float)
    for unit in rows:
        line = unit.ljust(width)
        for key, title in columns:
            line += f"{table[unit][key]:16.3f}"
            sums[key] += table[unit][key]
        line += f"{sum(table[unit].values()):10.3f}{registers[unit]:11d}"
        text.append(line)
    text.append("-" * len(header))
    line = "total".ljust(width) + "".join(f"{sums[key]:16.3f}" for key, title in columns)
    line += f"{total:10.3f}{sum(registers.values()):11d}"
    text.append(line)
    text += [
        "",
        f"Own cells, the total less its macros: {total - sums['register_files'] - sums['partitions']:.3f} mW.",
        f"report.json gives power_mw {figures['power_mw']:.3f} mW and macro_power_mw {macro_report:.3f} mW.",
        f"The table differs from power_mw by {abs(difference):.4f} mW (at most {TOLERANCE_MW} mW).",
        f"The recomputed cell power differs from instances.tsv by {drift * 1e3:.4f} mW in all.",
    ]
    with open(out, "w") as table_file:
        table_file.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
