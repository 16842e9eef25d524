#!/usr/bin/env python3
"""Failing setup endpoints by path class, with WNS, TNS and count.

Reads either a sign-off timing table (its 'slack max setup' rows) or flat timing's endpoint table,
and prints one row a class:

    endpoint_classes.py stream|top TABLE [SLACK_PS]

Endpoints below SLACK_PS (default 0) count. In flat timing's table the hold buffers on each path
are summed for the class too.
"""

import re
import sys

# Each class is a name and a test on (startpoint, endpoint); the first that matches takes the path.
# Names are those of the netlists, with bus indices left in.
PARTITION = [
    ("loop multipliers", lambda s, e: "u_mult_" in e),
    ("loop error, integrator and sum", lambda s, e: re.search(r"u_dpll\.(error|integ|sum|increment)\b", e)),
    ("NCO carry to the read enable", lambda s, e: "u_dpll.increment" in s or re.search(r"u_ebuf\.(rd_|r_)", e)),
    ("register file read data", lambda s, e: "u_mem/" in s or ".u_mem" in s),
    ("gated groups (gate enables)", lambda s, e: e.endswith("/ENA")),
    ("partition inputs", lambda s, e: re.match(r"(u_stream\d/)?(in_|cfg_|rst_n|out_req|scan_)", s)),
    ("partition outputs", lambda s, e: re.match(r"(u_stream\d/)?(out_|alarm|scan_out)", e)),
]

TOP = [
    ("router inputs", lambda s, e: s.startswith("rtr_")),
    ("assemblers to the PHY ports", lambda s, e: e.startswith("phy") or (s.startswith("u_link") and "u_stream" not in e)),
    ("boundary: top into a partition", lambda s, e: "u_stream" not in s and "u_stream" in e),
    ("boundary: partition into the top", lambda s, e: "u_stream" in s and "u_stream" not in e),
    ("demux to the column's ends", lambda s, e: s.startswith("u_demux") or e.startswith("u_demux")),
]


def partition_class(start, end):
    start = re.sub(r"^u_stream\d/", "", start)
    end = re.sub(r"^u_stream\d/", "", end)
    for name, test in PARTITION:
        if test(start, end):
            return "partition: " + name
    return "partition: other"


def top_class(start, end):
    if start.startswith("u_stream") and end.startswith("u_stream") and \
            start.split("/")[0] == end.split("/")[0]:
        return partition_class(start, end)
    for name, test in TOP:
        if test(start, end):
            return "top: " + name
    return "top: other"


def read_rows(path):
    rows = []
    with open(path) as table:
        lines = [line.rstrip("\n").split("\t") for line in table]
    if lines and lines[0][:3] == ["endpoint", "startpoint", "slack_ps"]:
        for fields in lines[1:]:
            rows.append((fields[1], fields[0], float(fields[2]), int(fields[3]), float(fields[4])))
    else:
        for fields in lines:
            if fields[:2] == ["slack", "max"] and fields[2] in ("setup", "output setup"):
                rows.append((fields[6], fields[5], 1e3 * float(fields[4]), 0, 0.0))
    if not rows:
        sys.exit(f"FAIL: no setup endpoints read from {path}")
    return rows


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("stream", "top"):
        sys.exit(__doc__)
    level, path = sys.argv[1], sys.argv[2]
    below = float(sys.argv[3]) if len(sys.argv) == 4 else 0.0
    classify = partition_class if level == "stream" else top_class
    classes = {}
    for start, end, slack, buffers, buffer_delay in read_rows(path):
        if slack >= below:
            continue
        entry = classes.setdefault(classify(start, end), [0.0, 0.0, 0, 0, 0.0, 0, ""])
        if slack < entry[0] or not entry[2]:
            entry[0] = slack
            entry[6] = f"{start} to {end}"
        entry[1] += min(slack, 0.0)
        entry[2] += 1
        entry[3] += buffers
        entry[4] += buffer_delay
        entry[5] += 1 if buffers else 0
    print(f"{'class':42s} {'WNS':>8s} {'TNS':>9s} {'count':>6s} {'with hold buffers':>18s}  worst path")
    for name, (wns, tns, count, buffers, buffer_delay, paths, worst) in \
            sorted(classes.items(), key=lambda item: item[1][0]):
        held = f"{paths} ({buffer_delay / max(paths, 1):.0f} ps)" if paths else "0"
        print(f"{name:42s} {wns:8.1f} {tns:9.1f} {count:6d} {held:>18s}  {worst}")
    if not classes:
        print(f"no setup endpoint below {below} ps")


if __name__ == "__main__":
    main()
