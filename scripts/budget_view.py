#!/usr/bin/env python3
"""Budget view of a partition: its own Liberty view with every port arc set from the port budgets.

usage: budget_view.py VIEW BUDGETS LATENCY ROLE OUT
ROLE is setup (the slow corner's view) or hold (the fast one's). LATENCY is the partition's report of
its register clock latency, whose mean at the view's corner is where its budgets count from.
"""
import fnmatch
import re
import sys

CLOCK_SLEW = 20.0   # ps, the clock slew at which output delays are read
OUTPUT_LOAD = 4.0   # fF, the load on each output in the partition's own constraints


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_budgets(path):
    budgets = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            port, direction, latest, earliest, period, setup, hold = line.split("\t")
            budgets.append((port, direction, float(latest), float(earliest),
                            float(period), float(setup), float(hold)))
    if not budgets:
        sys.exit(f"FAIL: no budgets in {path}")
    return budgets


def budget_of(budgets, pin):
    for entry in budgets:
        if fnmatch.fnmatchcase(pin, entry[0]):
            return entry
    return None


def nearest(index, target):
    return min(range(len(index)), key=lambda at: abs(index[at] - target))


def interpolate(index, row, target):
    for at in range(len(index) - 1):
        if index[at] <= target <= index[at + 1]:
            share = (target - index[at]) / (index[at + 1] - index[at])
            return row[at] + share * (row[at + 1] - row[at])
    return row[nearest(index, target)]


def table_rows(values_text):
    return [numbers(row) for row in re.findall(r'"([^"]*)"', values_text)]


def format_rows(rows):
    text = ",\\\n".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return f" values({text});"


def main():
    view_path, budget_path, latency_path, role, out_path = sys.argv[1:6]
    if role not in ("setup", "hold"):
        sys.exit(f"FAIL: role {role} is neither setup nor hold")
    budgets = read_budgets(budget_path)
    text = open(view_path).read()

    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = dict(re.findall(r"(index_[12])\(\"([^\"]*)\"\)", body))
        templates[name] = {key: numbers(value) for key, value in indices.items()}

    # mean clock arrival at the partition's registers, behind its clk pin
    corner = "slow" if role == "setup" else "fast"
    insertion = None
    for line in open(latency_path):
        match = re.match(corner + r"\s+registers\s+\d+\s+latency min\s+\S+\s+mean\s+(\S+)", line)
        if match:
            insertion = float(match.group(1))
    if insertion is None:
        sys.exit(f"FAIL: no {corner} register latency in {latency_path}")

    lines = text.split("\n")
    out = []
    pin = None
    timing_type = None
    changed = {"setup": 0, "hold": 0, "delay": 0}
    at = 0
    while at < len(lines):
        line = lines[at]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{", line)
        budget = budget_of(budgets, pin) if pin else None
        if match and budget and timing_type in ("setup_rising", "hold_rising", "rising_edge"):
            out.append(line)
            at += 1
            block = []
            while not lines[at].rstrip().endswith(");"):
                block.append(lines[at])
                at += 1
            block.append(lines[at])
            rows = table_rows("\n".join(block))
            _, direction, latest, earliest, period, setup_margin, hold_margin = budget
            if timing_type == "setup_rising":
                value = period - setup_margin - insertion - latest
                rows = [[value] * len(row) for row in rows]
                changed["setup"] += 1
            elif timing_type == "hold_rising":
                value = insertion + earliest - hold_margin
                rows = [[value] * len(row) for row in rows]
                changed["hold"] += 1
            else:
                if role == "setup":
                    value = insertion + period - setup_margin - latest
                else:
                    value = insertion + hold_margin - earliest
                indices = templates[match.group(2)]
                row = rows[nearest(indices["index_1"], CLOCK_SLEW)]
                shift = value - interpolate(indices["index_2"], row, OUTPUT_LOAD)
                rows = [[entry + shift for entry in row] for row in rows]
                changed["delay"] += 1
            out.append(format_rows(rows))
            at += 1
            continue
        out.append(line)
        at += 1

    header = (f"/* Budget view, written by scripts/budget_view.py from {view_path} and {budget_path}:\n"
              f"   every port arc is set from the partition's port budgets for {role},\n"
              f"   with the registers' mean clock {insertion:.1f} ps behind clk. */")
    with open(out_path, "w") as view:
        view.write(header + "\n" + "\n".join(out))
    print(f"insertion {insertion:.1f} ps; {changed['setup']} setup, {changed['hold']} hold and "
          f"{changed['delay']} delay tables set for {role}")
    if not all(changed.values()):
        sys.exit("FAIL: some kind of arc was not found")


if __name__ == "__main__":
    main()
