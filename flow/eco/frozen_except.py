import argparse
import csv
import re
import sys


# NAMES
# A new register goes by its RTL name, since the frozen check prints the
# instance with the suffix that synthesis gave it. Removed and moved base
# cells go by their instance names.
def except_names(changes):
    registers = set()
    cells = set()
    with open(changes, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{changes}: no change listed")
    for row in rows:
        name, kind, reason = row["instance"], row["change"], row["reason"]
        if not name or kind not in ("added", "removed", "resized", "swapped", "moved", "rewired"):
            raise ValueError(f"{changes}: unreadable row {row}")
        if kind == "added" and reason.startswith("new register "):
            registers.add(reason.split()[2].rstrip(",") + "*")
        elif kind in ("removed", "moved"):
            cells.add(name)
    return sorted(registers) + sorted(cells)


# TOML
# Only the except array of the [frozen] table is rewritten, one name a line.
def rewrite(config, names):
    with open(config) as stream:
        text = stream.read()
    pattern = re.compile(r"(\[frozen\]\n(?:(?!\n\[).)*?\nexcept = \[)(.*?)(\]\n)", re.S)
    match = pattern.search(text)
    if match is None:
        raise ValueError(f"{config}: no except list in [frozen]")
    body = "".join(f'\n    "{name}",' for name in names) + "\n"
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the list differs instead of writing it")
    args = parser.parse_args()

    names = except_names(args.changes)
    text = rewrite(args.config, names)
    with open(args.config) as stream:
        current = stream.read()
    if args.check:
        if text != current:
            print(f"FROZEN LIST FAIL: {args.config} does not list the {len(names)} cells of {args.changes}")
            return 1
        print(f"FROZEN LIST PASS: {len(names)} cells")
        return 0
    with open(args.config, "w") as stream:
        stream.write(text)
    print(f"frozen_except: {len(names)} cells written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
