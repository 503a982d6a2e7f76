import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
import tomllib

MODES = ("func", "shift")
MANIFEST = "MANIFEST.sha256"
COMMITTED = (MANIFEST, "pin_order.rst", "fcp_bank.v.gz", "visor_fcp.v.gz")
SHOWN_PROBLEMS = 20


def relative(path):
    return os.path.relpath(path)


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


# FILES OF A REVISION
def databases(bank, top):
    return [os.path.join(bank, "6_final.odb"), os.path.join(top, "6_final.odb")]


def copied_views(bank, top):
    """Each file that the hand-off folder takes unchanged from a result folder, by its name there."""
    return {
        "fcp_bank.gds": os.path.join(bank, "6_final.gds"),
        "fcp_bank.spef": os.path.join(bank, "6_final.spef"),
        "fcp_bank.lef": os.path.join(bank, "fcp_bank.lef"),
        "fcp_bank_slow.lib": os.path.join(bank, "fcp_bank_slow.lib"),
        "fcp_bank_typ.lib": os.path.join(bank, "fcp_bank_typ.lib"),
        "fcp_bank_fast.lib": os.path.join(bank, "fcp_bank_fast.lib"),
        "visor_fcp.gds": os.path.join(top, "6_final.gds"),
        "visor_fcp.spef": os.path.join(top, "6_final.spef"),
    }


# SIGN-OFF CONFIGURATIONS
def read_config(path):
    """A sign-off configuration with the modes, files, macros and variables of its included files."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        part = read_config(name)
        config.setdefault("mode", []).extend(part.get("mode", []))
        config.setdefault("macro", []).extend(part.get("macro", []))
        for key in ("files", "vars"):
            for field, value in part.get(key, {}).items():
                config.setdefault(key, {}).setdefault(field, value)
    return config


def expand(config, path):
    names = dict(os.environ)
    names.update(config.get("vars", {}))
    return re.sub(r"\$(\w+)", lambda found: names.get(found.group(1), found.group(0)), path)


def mode_constraints(config_path, config, level, problems):
    """The one SDC file that the configuration names for each mode."""
    found = {}
    for mode in MODES:
        entries = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
        files = [expand(config, name) for entry in entries for name in entry.get("sdc", [])]
        if len(files) != 1:
            problems.append(f"{config_path} names {len(files)} SDC files for mode {mode}, not one")
            continue
        if not os.path.isfile(files[0]):
            problems.append(f"{files[0]}, the SDC of mode {mode} in {config_path}, is missing")
            continue
        found[f"{level}_{mode}.sdc"] = files[0]
    return found


def check_database(config_path, config, folder, problems):
    """The configuration must judge the same database and layout that the hand-off takes."""
    for key in ("odb", "gds"):
        named = config.get("files", {}).get(key)
        wanted = os.path.join(folder, f"6_final.{key}")
        if named is None:
            problems.append(f"{config_path} names no files.{key}, the hand-off takes {relative(wanted)}")
        elif not same_file(expand(config, named), wanted):
            problems.append(f"{config_path} judges {named}, the hand-off takes {relative(wanted)}")


def check_partition_views(config_path, config, bank, problems):
    """The top's configuration must read the partition views that the hand-off takes."""
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == "fcp_bank"]
    if not macros:
        problems.append(f"{config_path} names no fcp_bank macro")
        return
    macro = macros[0]
    views = {"lef": macro.get("lef"), "gds": macro.get("gds")}
    for corner, path in macro.get("lib", {}).items():
        views[f"lib {corner}"] = path
    for view, path in views.items():
        if path is None:
            problems.append(f"{config_path} gives fcp_bank no {view}")
        elif os.path.dirname(os.path.realpath(expand(config, path))) != os.path.realpath(bank):
            problems.append(f"{config_path} reads the fcp_bank {view} from {expand(config, path)}, "
                            f"not from {relative(bank)}")


def collect(arguments):
    problems = []
    wanted = databases(arguments.bank, arguments.top) + list(copied_views(arguments.bank, arguments.top).values())
    for path in wanted:
        if not os.path.isfile(path):
            problems.append(f"{relative(path)} is missing")

    constraints = {}
    for level, config_path, folder in (("fcp_bank", arguments.bank_config, arguments.bank),
                                       ("visor_fcp", arguments.top_config, arguments.top)):
        if not os.path.isfile(config_path):
            problems.append(f"{config_path}, the sign-off configuration of {level}, is missing")
            continue
        config = read_config(config_path)
        constraints.update(mode_constraints(config_path, config, level, problems))
        check_database(config_path, config, folder, problems)
        if level == "visor_fcp":
            check_partition_views(config_path, config, arguments.bank, problems)

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"HANDOFF FAIL: revision {arguments.revision} is not complete ({len(problems)} problems), "
              f"nothing written to {relative(arguments.folder)}")
        sys.exit(1)

    shutil.rmtree(arguments.folder, ignore_errors=True)
    os.makedirs(arguments.folder)
    files = copied_views(arguments.bank, arguments.top)
    files.update(constraints)
    for name, source in sorted(files.items()):
        shutil.copyfile(source, os.path.join(arguments.folder, name))
        print(f"note: {name} from {relative(source)}")
    print(f"HANDOFF: {len(files)} views and constraints of revision {arguments.revision} "
          f"copied to {relative(arguments.folder)}")


# PIN-ORDER RECORDS
def record_tables(path):
    """Every simple table of a pin-order record, as lists of cells by row, header first."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not re.fullmatch(r"=+( +=+)+", line):
            index += 1
            continue
        starts = [found.start() for found in re.finditer(r"=+", line)]
        ends = starts[1:] + [None]
        rows = []
        index += 1
        rules = 1
        while index < len(lines) and rules < 3:
            if lines[index] == line:
                rules += 1
            elif lines[index].strip():
                rows.append([lines[index][start:end].strip() for start, end in zip(starts, ends)])
            index += 1
        tables.append(rows)
    return tables


def record_pins(path):
    """Edge, layer and position of every pin in a record, by pin name."""
    pins = {}
    for rows in record_tables(path):
        if not rows or rows[0][0] != "pin":
            continue
        header = rows[0]
        for row in rows[1:]:
            cell = dict(zip(header, row))
            name = cell["pin"].strip("`")
            pins[name] = (cell.get("edge", "north"), cell["layer"], cell["x"], cell["y"])
    return pins


def compare_pins(arguments):
    arguments.base = relative(arguments.base)
    arguments.record = relative(arguments.record)
    base = record_pins(arguments.base)
    revision = record_pins(arguments.record)
    problems = []
    if not base:
        problems.append(f"{arguments.base} lists no pins")
    if not revision:
        problems.append(f"{arguments.record} lists no pins")
    for name in sorted(base.keys() - revision.keys()):
        problems.append(f"{name} is in {arguments.base} and not in {arguments.record}")
    for name in sorted(revision.keys() - base.keys()):
        problems.append(f"{name} is in {arguments.record} and not in {arguments.base}")
    for name in sorted(base.keys() & revision.keys()):
        if base[name] != revision[name]:
            was = " ".join(base[name])
            now = " ".join(revision[name])
            problems.append(f"{name} moved from {was} to {now} (edge, layer, x, y)")

    for problem in problems[:SHOWN_PROBLEMS]:
        print(f"FAIL: {problem}")
    if len(problems) > SHOWN_PROBLEMS:
        print(f"FAIL: and {len(problems) - SHOWN_PROBLEMS} more")
    if problems:
        print(f"PINS FAIL: {arguments.record} differs from {arguments.base} in {len(problems)} pins")
        sys.exit(1)
    print(f"PINS PASS: {len(revision)} pins of {arguments.record} on the edges, layers and places "
          f"of {arguments.base}")


# MANIFEST
def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def folder_files(folder):
    return sorted(name for name in os.listdir(folder) if name != MANIFEST)


def write_manifest(arguments):
    names = folder_files(arguments.folder)
    entries = [(name, os.path.getsize(os.path.join(arguments.folder, name)),
                digest(os.path.join(arguments.folder, name))) for name in names]
    width = max(len(str(size)) for _, size, _ in entries)
    command = f"make handoff REV={arguments.revision}"
    lines = [
        f"# Written by scripts/handoff.py ({command}). It lists every file of the hand-off folder of revision "
        f"{arguments.revision}, the GDS and SPEF included, while only the netlists and pin_order.rst are committed "
        "beside it.",
        f"# Partition from {relative(arguments.bank)}, top from {relative(arguments.top)}.",
        f"# Check a folder with make handoff-check REV={arguments.revision}, or with sha256sum -c {MANIFEST} inside it.",
        "#",
        "# bytes and file",
    ]
    lines += [f"# {str(size).rjust(width)} {name}" for name, size, _ in entries]
    lines += ["#"]
    lines += [f"{checksum}  {name}" for name, _, checksum in entries]
    with open(os.path.join(arguments.folder, MANIFEST), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    total = sum(size for _, size, _ in entries)
    print(f"HANDOFF: manifest of {len(entries)} files, {total:,} bytes, in "
          f"{relative(os.path.join(arguments.folder, MANIFEST))}")


def read_manifest(path, problems):
    sizes = {}
    checksums = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# Written by scripts/handoff.py"):
        problems.append(f"{path} does not begin with the line of scripts/handoff.py")
    for number, line in enumerate(lines, 1):
        size = re.fullmatch(r"# +(\d+) (\S+)", line)
        entry = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if size:
            sizes[size.group(2)] = int(size.group(1))
        elif entry:
            checksums[entry.group(2)] = entry.group(1)
        elif not line.startswith("#"):
            problems.append(f"{path} line {number} is neither a comment nor a checksum")
    if sizes.keys() != checksums.keys():
        problems.append(f"{path} gives sizes and checksums for different files")
    if not checksums:
        problems.append(f"{path} lists no files")
    return sizes, checksums


def check(arguments):
    folder = arguments.folder
    record = arguments.record
    problems = []
    if not os.path.isdir(folder):
        print(f"HANDOFF CHECK FAIL: {relative(folder)} is not built")
        sys.exit(1)
    for name in COMMITTED:
        if not os.path.isfile(os.path.join(record, name)):
            problems.append(f"{os.path.join(record, name)} is missing")
    for name in sorted(set(os.listdir(record)) - set(COMMITTED)) if os.path.isdir(record) else []:
        problems.append(f"{os.path.join(record, name)} is not a file of the hand-off record")

    manifest = os.path.join(record, MANIFEST)
    sizes, checksums = read_manifest(manifest, problems) if os.path.isfile(manifest) else ({}, {})
    present = folder_files(folder)
    for name in sorted(set(present) - checksums.keys()):
        problems.append(f"{name} is in {relative(folder)} and not in {manifest}")
    for name in sorted(checksums):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is in {manifest} and missing from {relative(folder)}")
            continue
        if os.path.getsize(path) != sizes.get(name):
            problems.append(f"{name} holds {os.path.getsize(path)} bytes, {manifest} gives {sizes.get(name)}")
        if digest(path) != checksums[name]:
            problems.append(f"{name} differs from its checksum in {manifest}")

    # Committed copies
    built_manifest = os.path.join(folder, MANIFEST)
    if os.path.isfile(manifest) and os.path.isfile(built_manifest):
        with open(manifest, "rb") as first, open(built_manifest, "rb") as second:
            if first.read() != second.read():
                problems.append(f"{relative(built_manifest)} differs from {manifest}")
    for name in ("pin_order.rst", "fcp_bank.v.gz", "visor_fcp.v.gz"):
        committed = os.path.join(record, name)
        built = os.path.join(folder, name.removesuffix(".gz"))
        if not os.path.isfile(committed) or not os.path.isfile(built):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(committed, "rb") as first, open(built, "rb") as second:
            if first.read() != second.read():
                problems.append(f"{committed} differs from {relative(built)}")

    for problem in problems[:SHOWN_PROBLEMS]:
        print(f"FAIL: {problem}")
    if len(problems) > SHOWN_PROBLEMS:
        print(f"FAIL: and {len(problems) - SHOWN_PROBLEMS} more")
    if problems:
        print(f"HANDOFF CHECK FAIL: {relative(folder)} and {record} differ in {len(problems)} places")
        sys.exit(1)
    total = sum(sizes.values())
    print(f"HANDOFF CHECK PASS: {len(checksums)} files of {relative(folder)} ({total:,} bytes) match {manifest}, "
          f"and the committed netlists and pin-order record match their built copies")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("collect")
    step.add_argument("--revision", required=True)
    step.add_argument("--bank", required=True, help="result folder of the partition")
    step.add_argument("--top", required=True, help="result folder of the top")
    step.add_argument("--bank-config", required=True)
    step.add_argument("--top-config", required=True)
    step.add_argument("--folder", required=True, help="hand-off folder to write")
    step.set_defaults(run=collect)

    step = commands.add_parser("pins")
    step.add_argument("base")
    step.add_argument("record")
    step.set_defaults(run=compare_pins)

    step = commands.add_parser("manifest")
    step.add_argument("--revision", required=True)
    step.add_argument("--bank", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--folder", required=True)
    step.set_defaults(run=write_manifest)

    step = commands.add_parser("check")
    step.add_argument("--folder", required=True, help="built hand-off folder")
    step.add_argument("--record", required=True, help="committed hand-off record")
    step.set_defaults(run=check)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
