#!/usr/bin/env python3
"""Fast grade port budgets against the nominal ones: budget_window.py NOMINAL.tsv FAST.tsv

Both tables come from sdc_budgets.tcl. Each port's fast latest delay must lie between its nominal
latest delay less the window and that delay, and its earliest delay must be the nominal one.
"""

import sys

WINDOW_PS = 50.0


def read(path):
    budgets = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            port, direction, latest, earliest, period = line.split("\t")[:5]
            budgets[port] = (direction, float(latest), float(earliest), float(period))
    if not budgets:
        sys.exit(f"FAIL: no port budgets in {path}")
    return budgets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    nominal = read(sys.argv[1])
    fast = read(sys.argv[2])
    faults = []
    for port in sorted(set(nominal) | set(fast)):
        if port not in fast or port not in nominal:
            faults.append(f"{port} has a budget in one grade only")
            continue
        direction, latest, earliest, period = nominal[port]
        fast_direction, fast_latest, fast_earliest, fast_period = fast[port]
        if fast_direction != direction:
            faults.append(f"{port} is an {direction}put at the nominal grade and an {fast_direction}put at the fast one")
        if not latest - WINDOW_PS <= fast_latest <= latest:
            faults.append(f"{port} latest delay {fast_latest:g} ps at the fast grade lies outside "
                          f"{latest - WINDOW_PS:g} to {latest:g} ps")
        if fast_earliest != earliest:
            faults.append(f"{port} earliest delay {fast_earliest:g} ps at the fast grade, {earliest:g} ps at the nominal one")
        print(f"{port:12s} {direction:3s} latest {latest:6g} -> {fast_latest:6g} ps, earliest {earliest:g} ps, "
              f"periods {period:g} and {fast_period:g} ps")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"budget window met: {len(fast)} port budgets of the fast grade within {WINDOW_PS:g} ps below the nominal ones")


if __name__ == "__main__":
    main()
