#!/usr/bin/env python3
"""Hand-off timing models against the clock period of each grade that they serve.

usage: check_min_period.py NOTES GRADE=SDC... -- LEVEL=VIEWS_DIR... [-- MODEL=COPY...]
"""
import re
import sys

CORNERS = ("slow", "typical", "fast")


def fail(message):
    print(f"FAIL: {message}")
    return 1


def clock_period(sdc_path):
    periods = re.findall(r"^create_clock\s.*-name\s+clk\s.*-period\s+([0-9.]+)", open(sdc_path).read(), re.M)
    if len(periods) != 1:
        sys.exit(f"FAIL: {sdc_path} must create clk once with a period, found {len(periods)}")
    return float(periods[0])


def listed_models(notes_path, grades):
    """Rows of the notes' model table: (file, grades served)."""
    text = open(notes_path).read()
    match = re.search(r"\.\. list-table:: Hand-off timing models\n(.*?)(?:\n\S|\Z)", text, re.S)
    if not match:
        sys.exit(f"FAIL: {notes_path} has no table 'Hand-off timing models'")
    rows = re.split(r"\n\s*\* - ", match.group(1))[1:]
    models = []
    for row in rows:
        cells = [" ".join(cell.split()) for cell in re.split(r"\n\s*- ", row)]
        if cells[0] == "Model":
            continue
        name = re.fullmatch(r"``([\w.]+\.lib)``", cells[0])
        if not name:
            sys.exit(f"FAIL: {notes_path}: a model row does not start with a Liberty file name: {cells[0]}")
        served = [grade for grade in re.split(r",\s*|\s+and\s+", cells[-1]) if grade]
        unknown = [grade for grade in served if grade not in grades]
        if not served or unknown:
            sys.exit(f"FAIL: {notes_path}: {name.group(1)} serves no known grade ({cells[-1]})")
        models.append((name.group(1), served))
    return models


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def groups(text, kind):
    """Top-level bodies of each group of one kind in text, with their argument."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        if depth:
            raise ValueError(f"{kind}({match.group(1)}) is not closed")
        found.append((match.group(1), text[match.end():at - 1]))
    return found


def own_attributes(body):
    """Simple attributes of a group, leaving out those of the groups inside it."""
    flat = body
    while True:
        inner = re.sub(r"\{[^{}]*\}", "", flat)
        if inner == flat:
            break
        flat = inner
    return dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", flat))


def minimum_periods(path):
    """Minimum period on each clock pin of the model: {pin: [values] or None}."""
    text = strip_comments(open(path).read())
    cells = groups(text, "cell")
    if len(cells) != 1:
        raise ValueError(f"holds {len(cells)} cells, not one")
    result = {}
    for pin, body in groups(cells[0][1], "pin"):
        if own_attributes(body).get("clock") != "true":
            continue
        values = None
        for _, timing in groups(body, "timing"):
            attributes = own_attributes(timing)
            if attributes.get("timing_type") != "minimum_period":
                continue
            values = []
            for kind in ("rise_constraint", "fall_constraint"):
                for _, table in groups(timing, kind):
                    numbers = re.search(r"values\s*\(\s*\"([^\"]*)\"", table)
                    if not numbers:
                        raise ValueError(f"{pin}: a minimum_period {kind} has no values")
                    values += [float(value) for value in numbers.group(1).split(",")]
            if not values:
                raise ValueError(f"{pin}: minimum_period has no rise or fall constraint")
        result[pin] = values
    return result


def main(argv):
    parts = [[]]
    for word in argv:
        if word == "--":
            parts.append([])
        else:
            parts[-1].append(word)
    if len(parts) < 2 or len(parts[0]) < 2:
        sys.exit(__doc__)
    notes, *grade_args = parts[0]
    grades = {}
    for pair in grade_args:
        grade, sdc = pair.split("=", 1)
        period = clock_period(sdc)
        if grades.setdefault(grade, period) != period:
            sys.exit(f"FAIL: {sdc} gives the {grade} grade {period:.0f} ps, another file {grades[grade]:.0f} ps")
    views = dict(pair.split("=", 1) for pair in parts[1])
    # a copy read in place of a listed model, for the bad inputs
    replacements = dict(pair.split("=", 1) for pair in parts[2]) if len(parts) > 2 else {}

    status = 0
    models = listed_models(notes, grades)
    names = [name for name, _ in models]
    for level in views:
        for corner in CORNERS:
            if f"{level}_{corner}.lib" not in names:
                status |= fail(f"{notes} hands off no model of {level} at the {corner} corner")
    for name, served in models:
        level = next((level for level in views if re.fullmatch(re.escape(level) + r"_(slow|typical|fast)\.lib", name)), None)
        if level is None:
            status |= fail(f"{name} in {notes} belongs to no level checked here")
            continue
        path = replacements.get(name, f"{views[level]}/{name}")
        try:
            periods = minimum_periods(path)
        except OSError:
            status |= fail(f"{name}: {path} does not exist")
            continue
        except ValueError as error:
            status |= fail(f"{name}: {path} {error}")
            continue
        if not periods:
            status |= fail(f"{name}: {path} has no clock pin")
            continue
        for pin, values in sorted(periods.items()):
            if values is None:
                status |= fail(f"{name}: clock pin {pin} has no minimum_period")
                continue
            worst = max(values)
            for grade in served:
                if worst > grades[grade]:
                    status |= fail(f"{name}: minimum_period {worst:.2f} ps on {pin} exceeds the {grade} grade's "
                                   f"period of {grades[grade]:.0f} ps")
            print(f"{name}: minimum_period {worst:.2f} ps on {pin}, served grades "
                  + ", ".join(f"{grade} {grades[grade]:.0f} ps" for grade in served))
    if status == 0:
        print(f"minimum period: {len(models)} models within the period of every grade that they serve")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
