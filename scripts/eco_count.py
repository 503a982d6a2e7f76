import argparse
import csv
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
KINDS = ("added", "removed", "moved", "resized", "swapped")
ROWS = KINDS + ("unchanged",)

# Against the bound
BOUNDED = ("added", "moved", "resized")

# A change of connections alone, which the components do not show: listed,
# never counted
REWIRED = "rewired"

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|;|[^\s;]+')
COMMENT = re.compile(r"(^|\s)#[^\n]*")
SHOWN_PROBLEMS = 20


class DefError(Exception):
    pass


# DEF COMPONENTS
def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise DefError(f"{path} cannot be read ({error})")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if design is None:
        raise DefError(f"{path} has no DESIGN statement")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)

    starts = list(re.finditer(r"^\s*COMPONENTS\s+(\S+)\s*;", text, re.MULTILINE))
    ends = list(re.finditer(r"^\s*END\s+COMPONENTS\b", text, re.MULTILINE))
    if not starts or not ends:
        raise DefError(f"{path} has no COMPONENTS section")
    if len(starts) > 1 or len(ends) > 1:
        raise DefError(f"{path} has more than one COMPONENTS section")
    if ends[0].start() < starts[0].end():
        raise DefError(f"{path} ends its COMPONENTS section before it starts")
    if not starts[0].group(1).isdigit():
        raise DefError(f"{path} gives no count for its COMPONENTS section")
    declared = int(starts[0].group(1))

    body = COMMENT.sub(" ", text[starts[0].end():ends[0].start()])
    tokens = TOKEN.findall(body)
    components = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        name, record = read_component(path, len(components) + 1, statement)
        if name in components:
            raise DefError(f"{path} places {name} twice")
        components[name] = record
        statement = []
    if statement:
        raise DefError(f"{path} has an unterminated component after {len(components)} entries")
    if len(components) != declared:
        raise DefError(f"{path} declares {declared} components and holds {len(components)}")

    return {
        "path": path,
        "design": design.group(1),
        "units": int(units.group(1)) if units else None,
        "components": components,
    }


def read_component(path, index, statement):
    if len(statement) < 3 or statement[0] != "-" or statement[2] == "+":
        shown = " ".join(statement[:6])
        raise DefError(f"{path}: component {index} cannot be read ({shown})")
    name = statement[1]
    master = statement[2]
    location = None
    position = 3
    while position < len(statement):
        if statement[position] != "+":
            position += 1
            continue
        keyword = statement[position + 1] if position + 1 < len(statement) else ""
        if keyword in PLACEMENTS:
            point = statement[position + 2:position + 7]
            if (len(point) != 5 or point[0] != "(" or point[3] != ")"
                    or not re.fullmatch(r"-?\d+", point[1]) or not re.fullmatch(r"-?\d+", point[2])
                    or point[4] not in ORIENTATIONS):
                raise DefError(f"{path}: {name} has an unreadable location ({' '.join(point)})")
            location = (int(point[1]), int(point[2]), point[4])
            position += 7
        else:
            position += 2
    return name, (master, location)


# CLASSIFICATION
def footprint(master):
    return THRESHOLD.sub("", master)


def changes_of(base_record, revision_record):
    base_master, base_location = base_record
    revision_master, revision_location = revision_record
    kinds = set()
    if footprint(base_master) != footprint(revision_master):
        kinds.add("resized")
    elif base_master != revision_master:
        kinds.add("swapped")
    if base_location != revision_location:
        kinds.add("moved")
    return kinds


def primary(kinds):
    for kind in ("added", "removed", "resized", "moved", "swapped"):
        if kind in kinds:
            return kind
    return "unchanged"


def compare(base, revision):
    counts = {row: {"logic": 0, "physical": 0} for row in ROWS}
    changed = {}
    base_components = base["components"]
    revision_components = revision["components"]

    for name, record in base_components.items():
        other = revision_components.get(name)
        if other is None:
            kinds = {"removed"}
            physical = bool(PHYSICAL.match(record[0]))
        else:
            kinds = changes_of(record, other)
            physical = bool(PHYSICAL.match(record[0]) and PHYSICAL.match(other[0]))
        counts[primary(kinds)]["physical" if physical else "logic"] += 1
        if kinds:
            changed[name] = (kinds, physical)

    for name, record in revision_components.items():
        if name in base_components:
            continue
        physical = bool(PHYSICAL.match(record[0]))
        counts["added"]["physical" if physical else "logic"] += 1
        changed[name] = ({"added"}, physical)

    return counts, changed


def totals_problems(base, revision, counts):
    problems = []
    for data, rows in ((base, ("removed", "moved", "resized", "swapped", "unchanged")),
                       (revision, ("added", "moved", "resized", "swapped", "unchanged"))):
        total = sum(counts[row]["logic"] + counts[row]["physical"] for row in rows)
        if total != len(data["components"]):
            problems.append(f"the counts of {data['path']} add up to {total}, "
                            f"not to its {len(data['components'])} components")
    return problems


# CHANGE LIST
def plain(name):
    return name.replace("\\", "")


def list_problems(path, changed, present):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        return [f"the change list {path} cannot be read ({error})"], 0

    first_line = 1
    if rows and [cell.strip().lower() for cell in rows[0]] == ["instance", "change", "reason"]:
        rows = rows[1:]
        first_line = 2
    by_plain_name = {plain(name): name for name in changed}
    problems = []
    listed = set()
    for line, row in enumerate(rows, first_line):
        if not row or not any(cell.strip() for cell in row):
            continue
        if len(row) != 3:
            problems.append(f"list line {line} has {len(row)} fields, not instance,change,reason")
            continue
        instance, kind, reason = (cell.strip() for cell in row)
        name = by_plain_name.get(plain(instance))
        if kind == REWIRED:
            if plain(instance) not in present:
                problems.append(f"list line {line} names {instance} as rewired, but the revision has no such instance")
            elif not reason:
                problems.append(f"list line {line} gives no reason for {instance}")
            continue
        if kind not in KINDS:
            problems.append(f"list line {line} names the change '{kind}' for {instance}, "
                            f"which is none of {', '.join(KINDS + (REWIRED,))}")
            continue
        if name is None:
            problems.append(f"list line {line} names {instance} as {kind}, but it did not change")
            continue
        if kind not in changed[name][0]:
            found = ", ".join(sorted(changed[name][0]))
            problems.append(f"list line {line} names {instance} as {kind}, but it was {found}")
            continue
        if not reason:
            problems.append(f"list line {line} gives no reason for {instance}")
            continue
        listed.add(name)

    # Filler, tap and decap cells need no row
    for name in sorted(changed):
        kinds, physical = changed[name]
        if not physical and name not in listed:
            problems.append(f"{name} was {primary(kinds)} and has no valid row in the list")
    return problems, len(rows)


# REPORT
def number(value):
    return f"{value:,}"


def report(level, base, revision, counts, bound):
    print(f"ECO count of {level}")
    print(f"  base      {base['path']}, {number(len(base['components']))} components")
    print(f"  revision  {revision['path']}, {number(len(revision['components']))} components")
    print()
    print(f"  {'change':<10} {'logic':>8} {'physical':>9} {'counted':>8}")
    for row in ROWS:
        counted = number(counts[row]["logic"]) if row in BOUNDED else ""
        print(f"  {row:<10} {number(counts[row]['logic']):>8} {number(counts[row]['physical']):>9} {counted:>8}".rstrip())
    counted = sum(counts[row]["logic"] for row in BOUNDED)
    print()
    print(f"  counted   {' + '.join(BOUNDED)} of logic = {number(counted)}, bound {number(bound)}")
    return counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("revision_def")
    parser.add_argument("--list", dest="change_list", help="CSV instance,change,reason from the ECO stage")
    parser.add_argument("--bound", type=int, default=400)
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base_def)
        revision = read_def(arguments.revision_def)
    except DefError as error:
        print(f"ECO COUNT FAIL: {error}")
        sys.exit(1)
    if base["design"] != revision["design"]:
        print(f"ECO COUNT FAIL: the base is {base['design']} and the revision {revision['design']}")
        sys.exit(1)
    if base["units"] != revision["units"]:
        print(f"ECO COUNT FAIL: the base has {base['units']} units per micron and the revision {revision['units']}")
        sys.exit(1)

    level = base["design"]
    counts, changed = compare(base, revision)
    counted = report(level, base, revision, counts, arguments.bound)

    problems = totals_problems(base, revision, counts)
    if counted > arguments.bound:
        problems.append(f"{level} adds, moves or resizes {number(counted)} instances, "
                        f"above the bound of {number(arguments.bound)}")
    if arguments.change_list:
        present = {plain(name) for name in revision["components"]}
        found, rows = list_problems(arguments.change_list, changed, present)
        logic_changes = sum(1 for kinds, physical in changed.values() if not physical)
        print(f"  list      {arguments.change_list}, {number(rows)} rows for {number(logic_changes)} changed logic instances")
        problems += found

    print()
    for problem in problems[:SHOWN_PROBLEMS]:
        print(f"FAIL {problem}")
    if len(problems) > SHOWN_PROBLEMS:
        print(f"FAIL ... and {len(problems) - SHOWN_PROBLEMS} more")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"ECO COUNT FAIL: {problems[0]}{more}")
        sys.exit(1)
    print("ECO COUNT PASS")


if __name__ == "__main__":
    main()
