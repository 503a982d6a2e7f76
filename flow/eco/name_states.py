import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl


def popcount(value):
    return bin(value).count("1")


def anonymous_registers(netlist, other, cells):
    known = {nl.register_key(inst.name) for inst in other.instances.values() if cells.get(inst.master) is not None and cells[inst.master].kind == "ff"}
    found = []
    for inst in netlist.instances.values():
        key = nl.register_key(inst.name)
        match = nl.ANONYMOUS.match(key)
        cell = cells.get(inst.master)
        if cell is not None and cell.kind == "ff" and match and key not in known:
            found.append((int(match.group(1)), key))
    return [key for _, key in sorted(found)]


def fanout_sinks(netlist, simulation, registers):
    """Sinks that a register of the list reaches through logic alone."""
    sinks = set()
    front = [inst.pins["QN"] for inst in netlist.instances.values() if nl.register_key(inst.name) in registers]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in simulation.loads.get(net, ()):
            if owner == "port":
                sinks.add(f"port:{pin}")
                continue
            inst = netlist.instances[owner]
            kind = simulation.kind(inst)
            if kind == "comb":
                front.extend(net for out, net in inst.pins.items() if inst.directions[out] == "out" and net is not None)
            elif kind == "ff":
                sinks.add(f"reg:{nl.register_key(inst.name)}")
            else:
                sinks.add(f"{kind}:{nl.plain(inst.name)}/{pin}")
    return sinks


# PAIRING
# Registers that synthesis left without a name, such as copies of a memory's
# address register, are paired so that their next states and everything they
# reach differ least from the base. The search starts from the pairing by
# rank and swaps pairs while a swap lowers the number of differing bits. Bits
# that the revision changes by design stay, such as the window's read enables,
# which follow head_pinned instead of head_hit.
def differing_bits(base_sim, base_sinks, revision, cells, base_keys, pairing, compared):
    forced = {f"reg:{revision_key}": base_sim.random(f"reg:{base_key}") for base_key, revision_key in zip(base_keys, pairing)}
    revision_sim = nl.Simulation(revision, cells, forced=forced)
    revision_sinks = revision_sim.sinks()
    renamed = {f"reg:{revision_key}": f"reg:{base_key}" for base_key, revision_key in zip(base_keys, pairing)}
    total = 0
    for key, value in revision_sinks.items():
        key = renamed.get(key, key)
        if key in compared:
            total += popcount((value ^ base_sinks[key]) & base_sim.mask)
    return total


def pair(base, revision, cells):
    base_keys = anonymous_registers(base, revision, cells)
    revision_keys = anonymous_registers(revision, base, cells)
    if len(base_keys) != len(revision_keys):
        raise RuntimeError(f"{len(base_keys)} registers without a name in the base, {len(revision_keys)} in the revision")
    if not base_keys:
        return {}
    base_sim = nl.Simulation(base, cells)
    base_sinks = base_sim.sinks()
    compared = fanout_sinks(base, base_sim, set(base_keys)) | {f"reg:{key}" for key in base_keys}
    compared = {key for key in compared if key in base_sinks}
    print(f"name_states: {len(base_keys)} registers without a name, {len(compared)} sinks compared", flush=True)
    pairing = list(revision_keys)
    cost = differing_bits(base_sim, base_sinks, revision, cells, base_keys, pairing, compared)
    print(f"name_states: pairing by rank, {cost} bits differ", flush=True)
    while cost:
        best = None
        for first in range(len(pairing)):
            for second in range(first + 1, len(pairing)):
                trial = list(pairing)
                trial[first], trial[second] = trial[second], trial[first]
                trial_cost = differing_bits(base_sim, base_sinks, revision, cells, base_keys, trial, compared)
                if best is None or trial_cost < best[0]:
                    best = (trial_cost, trial)
        if best is None or best[0] >= cost:
            break
        cost, pairing = best
        print(f"name_states: swap, {cost} bits differ", flush=True)
    print(f"name_states: {cost} bits differ with the best pairing, from the revision's own changes", flush=True)
    return dict(zip(pairing, base_keys))


# RENAMING
# Each paired register of the revision takes its base name. A revision cell
# that already holds such a name takes the register's old name instead.
def rename(text, names):
    swapped = dict(names)
    for old, new in names.items():
        if new not in names:
            swapped.setdefault(new, old)
    pattern = re.compile(r"^(\s*[A-Za-z0-9_]+\s+)(\\?[^\s(]+)(\s*\()", re.M)

    def replace(match):
        name = match.group(2)
        plain = nl.plain(name)
        if plain in swapped:
            return f"{match.group(1)}{swapped[plain]}{match.group(3)}"
        return match.group(0)

    return pattern.sub(replace, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    nl.Simulation.weighted = True
    liberty = nl.liberty_files(args.platform)
    cells = nl.read_liberty(liberty)
    boxes = liberty + args.extra_lib
    base = nl.read_yosys_netlist(args.base, args.top, boxes, os.path.join(args.work, "base.json"))
    revision = nl.read_yosys_netlist(args.revision, args.top, boxes, os.path.join(args.work, "revision.json"))
    names = pair(base, revision, cells)
    for old, new in sorted(names.items()):
        print(f"name_states: {old} of the revision takes the name {new}")
    with open(args.revision) as stream:
        text = stream.read()
    with open(args.revision, "w") as stream:
        stream.write(rename(text, names))
    print("NAME STATES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
