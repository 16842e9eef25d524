"""Takes the wiring of the nets that a metal-only ECO routed again from the router's DEF, in which
every other net was held as a special net, into the DEF of the changed layout, whose other nets
keep their own entries word for word.

python3 flow/def_splice.py EDIT_DEF ROUTED_DEF NETS_LIST OUT_DEF
"""
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            raise SystemExit(f"line {index + 1} opens no net entry: {lines[index]!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        entries[name] = (first, index + 1)
        index += 1
    return start, end, entries


def supply_pins_last(lines):
    """The PINS section with the supply pins moved after the signal pins. The DEF writer puts them
    first, but the level's database holds them after its ports, since they come with the grid,
    and the abstract lists pins in the database's order, so that a database read back from the DEF
    would otherwise write another abstract."""
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    supply = []
    signal = []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entry = lines[first:index + 1]
        (supply if "+ SPECIAL" in entry[0] else signal).append(entry)
        index += 1
    pins = [line for entry in signal + supply for line in entry]
    return lines[:start + 1] + pins + lines[end:]


def main():
    edit_path, routed_path, nets_path, out_path = sys.argv[1:5]
    edit = open(edit_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = [name for name in open(nets_path).read().split() if name]

    _, _, edit_entries = net_entries(edit)
    _, _, routed_entries = net_entries(routed)

    replacement = {}
    for name in changed:
        if name not in edit_entries:
            raise SystemExit(f"changed net {name} is not in {edit_path}")
        if name not in routed_entries:
            raise SystemExit(f"changed net {name} is not among the routed nets of {routed_path}")
        first, last = routed_entries[name]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            raise SystemExit(f"changed net {name} has no wiring in {routed_path}")
        replacement[edit_entries[name][0]] = (edit_entries[name][1], entry)

    # Entries of the routed DEF that are not changed nets must be unrouted, as in the edited DEF
    for name, (first, last) in routed_entries.items():
        if name in replacement or name in changed:
            continue
        if any("ROUTED" in line for line in routed[first:last]):
            raise SystemExit(f"net {name} was routed although the ECO does not change it")

    edit = supply_pins_last(edit)

    out = []
    index = 0
    while index < len(edit):
        if index in replacement:
            last, entry = replacement[index]
            out.extend(entry)
            index = last
            continue
        out.append(edit[index])
        index += 1
    open(out_path, "w").write("".join(out))
    print(f"spliced {len(replacement)} routed nets into {out_path}")


if __name__ == "__main__":
    main()
