import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl


def family(key):
    return re.sub(r"\[\d+\]", "[*]", key)


def changed_sinks(base_sim, revision_sim, ignored):
    base = base_sim.sinks()
    revision = revision_sim.sinks()
    kept = lambda key: not any(fnmatch.fnmatchcase(key, pattern) for pattern in ignored)
    changed = sorted(key for key in revision if key in base and base[key] != revision[key] and kept(key))
    added = sorted(key for key in revision if key not in base and kept(key))
    removed = sorted(key for key in base if key not in revision and kept(key))
    return changed, added, removed


def cone_sizes(revision_sim, base_sim, keys):
    """Cells in the fan-in of each family of sinks in the revision, and those of
    them whose function no net of the base computes."""
    base_values = set(base_sim.values.values())
    mask = base_sim.mask
    pins = revision_sim.sink_pins()
    families = {}
    for key in keys:
        families.setdefault(family(key), []).append(key)
    result = []
    for name, members in sorted(families.items()):
        nets = []
        for key in members:
            for inst_name, pin in pins[key]:
                if inst_name == "port":
                    nets.append(revision_sim.netlist.ports[pin][1])
                else:
                    nets.append(revision_sim.netlist.instances[inst_name].pins[pin])
        cells = nl.cone(revision_sim.netlist, revision_sim, [net for net in nets if net is not None])
        unmatched = set()
        for cell_name in cells:
            inst = revision_sim.netlist.instances[cell_name]
            for pin, net in inst.pins.items():
                if inst.directions[pin] == "out" and net is not None:
                    value = revision_sim.values[net]
                    if value not in base_values and (mask ^ value) not in base_values:
                        unmatched.add(cell_name)
        result.append((name, len(members), len(cells), len(unmatched)))
    return result


def prove(base_sim, revision_sim, work, liberty):
    """Yosys's equivalence commands on both netlists, registers paired by
    name. Returns the names of the points left unproven."""
    base_view = os.path.join(work, "base_view.v")
    revision_view = os.path.join(work, "revision_view.v")
    # Both views take every input of either, so that their ports match.
    inputs = nl.proof_inputs(base_sim) + nl.proof_inputs(revision_sim)
    outputs = nl.proof_outputs(base_sim) + nl.proof_outputs(revision_sim)
    nl.write_proof_view(base_sim, base_view, "base", inputs, outputs)
    nl.write_proof_view(revision_sim, revision_view, "revision", inputs, outputs)
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
    script += f"read_verilog {base_view} {revision_view}\n"
    script += "hierarchy -check\nflatten\nopt_clean\n"
    script += "equiv_make base revision equiv\nhierarchy -top equiv\n"
    script += "equiv_simple\nequiv_status\n"
    script_path = os.path.join(work, "prove.ys")
    with open(script_path, "w") as stream:
        stream.write(script)
    log_path = os.path.join(work, "prove.log")
    with open(log_path, "w") as log:
        subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], check=True, stdout=log, stderr=subprocess.STDOUT)
    unproven = set()
    total = None
    with open(log_path) as stream:
        for line in stream:
            match = re.search(r"Unproven \$equiv \S+: \\(\S+) \\(\S+)", line)
            if match:
                unproven.add(match.group(1))
            match = re.search(r"Found (\d+) \$equiv cells", line)
            if match:
                total = int(match.group(1))
    if total is None:
        raise RuntimeError(f"no equiv_status summary in {log_path}")
    return total, unproven


def proof_name(key):
    kind, _, name = key.partition(":")
    if kind == "reg":
        return f"d.{name}.D"
    if kind == "port":
        return f"port.{name}"
    return f"sink.{kind}.{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--prove", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    liberty = nl.liberty_files(args.platform)
    cells = nl.read_liberty(liberty)
    boxes = liberty + args.extra_lib
    base = nl.read_yosys_netlist(args.base, args.top, boxes, os.path.join(args.work, "base.json"))
    revision = nl.read_yosys_netlist(args.revision, args.top, boxes, os.path.join(args.work, "revision.json"))
    base_sim = nl.Simulation(base, cells)
    revision_sim = nl.Simulation(revision, cells)
    changed, added, removed = changed_sinks(base_sim, revision_sim, args.ignore)

    lines = [f"base {args.base}", f"revision {args.revision}", ""]
    lines.append(f"sinks compared {len(base_sim.sinks())} base, {len(revision_sim.sinks())} revision, ignored {' '.join(args.ignore) or 'none'}")
    lines.append(f"changed {len(changed)}, new {len(added)}, removed {len(removed)}")
    lines.append("")
    lines.append(f"{'kind':8} {'sinks':>6} {'cone cells':>10} {'not in base':>11}  family")
    for kind, keys in (("changed", changed), ("new", added)):
        for name, count, cone_cells, unmatched in cone_sizes(revision_sim, base_sim, keys):
            lines.append(f"{kind:8} {count:6} {cone_cells:10} {unmatched:11}  {name}")
    for name in sorted({family(key) for key in removed}):
        lines.append(f"{'removed':8} {sum(1 for key in removed if family(key) == name):6} {'':10} {'':11}  {name}")
    verdict = "CHANGED REGISTERS DONE"

    if args.prove:
        total, unproven = prove(base_sim, revision_sim, args.work, liberty)
        expected = {proof_name(key) for key in changed}
        common = [key for key in revision_sim.sinks() if key in base_sim.sinks()]
        left = sorted(name for name in unproven if name not in expected and any(name == proof_name(key) for key in common))
        proved_changed = sorted(name for name in expected if name not in unproven)
        lines.append("")
        lines.append(f"proof: {total} equivalence points, {len(unproven)} unproven")
        lines.append(f"proof: {len(left)} points unproven that the simulation found equal")
        lines.extend(f"  unproven {name}" for name in left[:50])
        lines.append(f"proof: {len(proved_changed)} points proved that the simulation found changed")
        lines.extend(f"  proved {name}" for name in proved_changed[:50])
        if left or proved_changed:
            verdict = "CHANGED REGISTERS FAIL"
        else:
            verdict = "CHANGED REGISTERS PROVED"

    lines.append("")
    lines.append(verdict)
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "changed_registers.txt"), "w") as stream:
        stream.write(report)
    with open(os.path.join(args.work, "changed_registers.json"), "w") as stream:
        json.dump({"changed": changed, "new": added, "removed": removed}, stream, indent=1)
    sys.stdout.write(report)
    return 1 if verdict.endswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
