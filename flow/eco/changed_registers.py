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


def prove(base_sim, revision_sim, work, liberty, keys):
    """ABC's combinational equivalence check of both netlists at the named
    points, with registers, macros and clock gates cut and paired by name.
    Returns True when ABC finds them equivalent."""
    names = {proof_name(key) for key in keys}
    inputs = nl.proof_inputs(base_sim) + nl.proof_inputs(revision_sim)
    reads = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    blifs = []
    for simulation, module in ((base_sim, "base"), (revision_sim, "revision")):
        view = os.path.join(work, f"{module}_view.v")
        blif = os.path.join(work, f"{module}_view.blif")
        nl.write_proof_view(simulation, view, module, inputs, names, only_outputs=names)
        script = f"{reads}read_verilog {view}; hierarchy -top {module}; flatten; techmap; opt_clean; write_blif {blif}"
        subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"{module}_view.log"), "-p", script], check=True, stdout=subprocess.DEVNULL)
        blifs.append(blif)
    log_path = os.path.join(work, "cec.log")
    with open(log_path, "w") as log:
        subprocess.run(["yosys-abc", "-c", f"cec {blifs[0]} {blifs[1]}"], check=True, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as stream:
        text = stream.read()
    if "Networks are equivalent" in text:
        return True
    if "NOT EQUIVALENT" in text or "are not equivalent" in text.lower():
        return False
    raise RuntimeError(f"no verdict of ABC's cec in {log_path}")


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
    parser.add_argument("--weighted", action="store_true", help="weighted random values at the cut points")
    parser.add_argument("--learn", type=int, default=0, help="rounds that add a failed proof's counterexample to the patterns")
    parser.add_argument("--patterns", help="patterns of an earlier run to start from")
    parser.add_argument("--pair-anonymous", action="store_true", help="pair registers without a name by their rank")
    parser.add_argument("--prove", action="store_true")
    parser.add_argument("--claim-equal", action="append", default=[], help="a changed point to prove equal too, which must fail the proof")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    nl.Simulation.weighted = args.weighted
    if args.patterns:
        with open(args.patterns) as stream:
            saved = json.load(stream)
        nl.Simulation.patterns = saved["patterns"]
        nl.Simulation.pattern_columns = saved["columns"]
    liberty = nl.liberty_files(args.platform)
    cells = nl.read_liberty(liberty)
    boxes = liberty + args.extra_lib
    base = nl.read_yosys_netlist(args.base, args.top, boxes, os.path.join(args.work, "base.json"))
    revision = nl.read_yosys_netlist(args.revision, args.top, boxes, os.path.join(args.work, "revision.json"))
    pairs = nl.pair_anonymous_registers(base, revision, cells) if args.pair_anonymous else []
    base_sim = nl.Simulation(base, cells)
    revision_sim = nl.Simulation(revision, cells)

    # A proof that fails on a point that the simulation found equal gives a
    # pattern that the simulation missed. It joins the patterns, and the
    # comparison runs again.
    learned = 0
    while args.prove and learned < args.learn:
        base_sinks = base_sim.sinks()
        revision_sinks = revision_sim.sinks()
        equal = [key for key in revision_sinks if key in base_sinks and base_sinks[key] == revision_sinks[key]]
        if prove(base_sim, revision_sim, args.work, liberty, equal):
            break
        with open(os.path.join(args.work, "cec.log")) as stream:
            pattern = nl.counterexample(stream.read(), (base_sim, revision_sim))
        if not pattern:
            break
        # A pattern that comes back needs more columns to meet the values
        # of the revision's own inputs.
        if pattern in nl.Simulation.patterns:
            index = nl.Simulation.patterns.index(pattern)
            if nl.Simulation.pattern_columns[index] >= 256:
                break
            nl.Simulation.pattern_columns[index] *= 4
            print(f"pattern {index + 1} again, now in {nl.Simulation.pattern_columns[index]} columns")
        else:
            nl.Simulation.patterns.append(pattern)
            nl.Simulation.pattern_columns.append(16)
            print(f"learned pattern {len(nl.Simulation.patterns)} from the proof: {len(pattern)} cut points")
        learned += 1
        base_sim = nl.Simulation(base, cells)
        revision_sim = nl.Simulation(revision, cells)
    with open(os.path.join(args.work, "patterns.json"), "w") as stream:
        json.dump({"patterns": nl.Simulation.patterns, "columns": nl.Simulation.pattern_columns}, stream)

    changed, added, removed = changed_sinks(base_sim, revision_sim, args.ignore)

    lines = [f"base {args.base}", f"revision {args.revision}", ""]
    lines.append(f"sinks compared {len(base_sim.sinks())} base, {len(revision_sim.sinks())} revision, ignored {' '.join(args.ignore) or 'none'}")
    lines.append(f"changed {len(changed)}, new {len(added)}, removed {len(removed)}")
    lines.append(f"patterns learned from the proof {len(nl.Simulation.patterns)}, in {sum(nl.Simulation.pattern_columns)} columns")
    for base_name, revision_name in pairs:
        lines.append(f"paired {nl.plain(revision_name)} of the revision with {nl.plain(base_name)} of the base")
    lines.append("")
    lines.append(f"{'kind':8} {'sinks':>6} {'cone cells':>10} {'not in base':>11}  family")
    for kind, keys in (("changed", changed), ("new", added)):
        for name, count, cone_cells, unmatched in cone_sizes(revision_sim, base_sim, keys):
            lines.append(f"{kind:8} {count:6} {cone_cells:10} {unmatched:11}  {name}")
    for name in sorted({family(key) for key in removed}):
        lines.append(f"{'removed':8} {sum(1 for key in removed if family(key) == name):6} {'':10} {'':11}  {name}")
    verdict = "CHANGED REGISTERS DONE"

    if args.prove:
        base_sinks = base_sim.sinks()
        revision_sinks = revision_sim.sinks()
        equal = [key for key in revision_sinks if key in base_sinks and base_sinks[key] == revision_sinks[key]]
        equal += args.claim_equal
        proved = prove(base_sim, revision_sim, args.work, liberty, equal)
        lines.append("")
        lines.append(f"proof: the {len(equal)} points that the simulation found equal are {'equivalent' if proved else 'NOT equivalent'} by ABC's cec")
        lines.append(f"proof: each of the {len(changed)} changed points differs on a simulated pattern")
        verdict = "CHANGED REGISTERS PROVED" if proved else "CHANGED REGISTERS FAIL"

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
