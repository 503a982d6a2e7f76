import argparse
import collections
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import patch as patching
from changed_registers import family

AND2 = "AND2x2_ASAP7_75t_R"
AND3 = "AND3x1_ASAP7_75t_R"
NAND2 = "NAND2xp5_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"


def register_outputs(netlist, pattern):
    result = {}
    for name, inst in netlist.instances.items():
        match = re.match(pattern, nl.plain(name))
        if match:
            result[match.group(1) if match.groups() else ""] = inst.pins["QN"]
    return result


def popcount(value):
    return bin(value).count("1")


class ThresholdSearch:
    """Substitutions for the tracker threshold of eco2 on the routed top, read
    from the RTL change: the empty side of the victim choice sees every entry
    valid below the threshold, a new context with no entry passes unpinned
    above threshold 0, and the window's head check reads head_pinned."""

    def __init__(self, patch, revision_netlist, register_sinks):
        self.patch = patch
        self.base = patch.base
        self.revision = patch.revision
        self.revision_netlist = revision_netlist
        self.register_sinks = register_sinks
        self.mask = patch.mask
        self.names = self.base.net_names
        self.position = {name: index for index, name in enumerate(patch.simulation.order)}
        self.primed = {}
        self.gated = {}

    def added(self):
        return sum(1 for name in self.base.instances if name not in self.patch.original)

    def simulate(self):
        self.patch.simulate()
        self.position = {name: index for index, name in enumerate(self.patch.simulation.order)}
        self.patch.sink_pins_map = self.patch.simulation.sink_pins()
        self.mismatched = self.patch.mismatches(self.register_sinks)
        return len(self.mismatched)

    def state(self, net):
        return self.mask ^ self.patch.values[net]

    def pick(self, value):
        nets = [net for net in sorted(self.patch.index.get(value, ())) if self.patch.usable(net)]
        return nets[0] if nets else None

    def gate(self, master, pins, value, reason):
        output = self.patch.new_net()
        pins = dict(pins)
        pins["Y"] = output
        self.patch.add_cell(master, pins, reason)
        self.patch.set_value(output, value)
        return output

    # SIGNALS OF THE THRESHOLD
    def signals(self):
        mask = self.mask
        valid = register_outputs(self.base, r"u_order\.u_pin_tracker\.entry_valid\[(\d+)\]\$")
        self.valid_outputs = {int(key): net for key, net in valid.items()}
        self.valid = {index: self.state(net) for index, net in self.valid_outputs.items()}
        empty = register_outputs(self.revision_netlist, r"u_order\.u_pin_tracker\.empty_entries\[(\d+)\]\$")
        threshold = register_outputs(self.revision_netlist, r"u_control\.pin_threshold\[(\d+)\]\$")
        empty = {int(key): mask ^ self.revision.values[net] for key, net in empty.items()}
        threshold = {int(key): mask ^ self.revision.values[net] for key, net in threshold.items()}
        greater, equal = 0, mask
        for bit in range(5, -1, -1):
            greater |= equal & empty[bit] & (mask ^ threshold[bit])
            equal &= mask ^ (empty[bit] ^ threshold[bit])
        self.enough = greater | equal
        self.threshold_on = 0
        for value in threshold.values():
            self.threshold_on |= value
        self.all_valid = mask
        for value in self.valid.values():
            self.all_valid &= value
        self.take_empty = (mask ^ self.all_valid) & self.enough

    # EMPTY SIDE OF THE VICTIM CHOICE
    # Nets computed from the entry_valid registers alone form the empty side
    # (any_empty, the lowest-empty search and its encoders). Their pins that
    # read one entry take that entry seen valid below the threshold.
    def empty_side(self):
        reason = "entries seen as valid below the threshold"
        self.enough_net = self.patch.materialize(self.enough, self.mask, reason)
        print(f"threshold: enough_empty from the revision's cells, {self.added()} cells added", flush=True)
        support = {net: frozenset([index]) for index, net in self.valid_outputs.items()}
        for name in self.patch.simulation.order:
            inst = self.base.instances[name]
            entries = set()
            pure = True
            for pin, net in inst.pins.items():
                if inst.directions[pin] != "in" or net is None or net in self.base.const.values():
                    continue
                if support.get(net) is None:
                    pure = False
                    break
                entries |= support[net]
            for pin, net in inst.pins.items():
                if inst.directions[pin] == "out" and net is not None:
                    support[net] = frozenset(entries) if pure else None
        self.support = support
        rewired = 0
        self.single_pins = []
        for name in self.patch.simulation.order:
            inst = self.base.instances[name]
            outputs = [net for pin, net in inst.pins.items() if inst.directions[pin] == "out" and net is not None]
            inputs = [(pin, net) for pin, net in inst.pins.items() if inst.directions[pin] == "in" and support.get(net) is not None]
            wide = all(support.get(net) is not None and len(support[net]) >= 2 for net in outputs)
            for pin, net in inputs:
                if len(support[net]) != 1:
                    continue
                if wide:
                    self.patch.set_pin(name, pin, self.primed_net(net))
                    rewired += 1
                elif any(support.get(output) is None for output in outputs):
                    self.single_pins.append((name, pin, net))
        print(f"threshold: {rewired} pins of the empty side rewired, {len(self.single_pins)} pins of one entry in mixed cells, "
              f"{self.added()} cells added, {self.simulate()} sinks differ", flush=True)

    def primed_net(self, net):
        """The entry that a net of one entry reads, seen valid below the
        threshold, in the net's polarity."""
        index = next(iter(self.support[net]))
        value = self.patch.values[net]
        if value == self.valid[index]:
            polarity = 1
        elif value == self.mask ^ self.valid[index]:
            polarity = 0
        else:
            raise RuntimeError(f"net {self.names[net]} is not a literal of entry {index}")
        key = (index, polarity)
        if key not in self.primed:
            reason = "entries seen as valid below the threshold"
            pins = {"A": self.valid_outputs[index], "B": self.enough_net}
            if polarity == 0:
                output = self.gate(AND2, pins, (self.mask ^ self.valid[index]) & self.enough, reason)
            else:
                output = self.gate(NAND2, pins, self.valid[index] | (self.mask ^ self.enough), reason)
            self.patch.level[output] = -0.5
            self.primed[key] = output
        return self.primed[key]

    # TRIALS
    def sink_keys(self, name, pin):
        kind = self.patch.simulation.kind(self.base.instances[name])
        if kind == "ff":
            return [f"reg:{nl.register_key(name)}"]
        return [f"{kind}:{nl.plain(name)}/{pin}"]

    def fanout(self, owner):
        gates, keys, front = set(), set(), [owner]
        while front:
            inst = self.base.instances[front.pop()]
            for pin, net in inst.pins.items():
                if inst.directions[pin] != "out" or net is None:
                    continue
                for load, load_pin in self.patch.loads.get(net, ()):
                    if load == "port":
                        keys.add(f"port:{load_pin}")
                    elif self.patch.simulation.kind(self.base.instances[load]) == "comb":
                        if load not in gates:
                            gates.add(load)
                            front.append(load)
                    elif load_pin not in ("CLK", "SE", "SI"):
                        keys.update(self.sink_keys(load, load_pin))
        return gates, keys

    def error(self, keys, lookup):
        total = 0
        for key in keys:
            if key in self.register_sinks or not self.patch.kept(key) or key not in self.patch.targets:
                continue
            total += popcount((self.patch.sink_value(key, lookup) ^ self.patch.targets[key]) & self.mask)
        return total

    def trial(self, edits):
        """Change of the differing bits in the fanout when each (owner, pin)
        takes its new net; the netlist is left as it was."""
        gates, keys = set(), set()
        for owner, pin, new in edits:
            if self.patch.simulation.kind(self.base.instances[owner]) == "comb":
                more_gates, more_keys = self.fanout(owner)
                gates.add(owner)
                gates |= more_gates
                keys |= more_keys
            else:
                keys.update(self.sink_keys(owner, pin))
        gates = sorted(gates, key=lambda name: self.position.get(name, 1e9))
        before = self.error(keys, lambda net: self.patch.values[net])
        old = [(owner, pin, self.base.instances[owner].pins[pin]) for owner, pin, new in edits]
        for owner, pin, new in edits:
            self.patch.set_pin(owner, pin, new)
        lookup = self.patch.evaluate(gates, {})
        after = self.error(keys, lookup)
        for owner, pin, net in old:
            self.patch.set_pin(owner, pin, net)
        return after - before

    # MIXED CELLS
    # A cell that reads one entry beside other state may belong to either
    # side, so each of its pins is tried, alone and then with the pins of
    # the mixed cells that feed it.
    def mixed_cells(self, rounds=4):
        for round_number in range(rounds):
            better = []
            for owner, pin, net in self.single_pins:
                if self.base.instances[owner].pins[pin] != net:
                    continue
                change = self.trial([(owner, pin, self.primed_net(net))])
                if change < 0:
                    better.append((owner, pin, net))
            if not better:
                break
            for owner, pin, net in better:
                self.patch.set_pin(owner, pin, self.primed_net(net))
            print(f"threshold: mixed pins round {round_number + 1}, {len(better)} rewired, {self.simulate()} sinks differ", flush=True)
        by_cell = {}
        for owner, pin, net in self.single_pins:
            if self.base.instances[owner].pins[pin] == net:
                by_cell.setdefault(owner, []).append((owner, pin, net))
        clusters = []
        for owner, pins in by_cell.items():
            inst = self.base.instances[owner]
            group = list(pins)
            for pin, net in inst.pins.items():
                driver = self.patch.drivers.get(net) if inst.directions[pin] == "in" else None
                if driver and driver[0] in by_cell and driver[0] != owner:
                    group += by_cell[driver[0]]
            if len(group) <= 6:
                clusters.append(group)
        found = 0
        for group in clusters:
            best = None
            for size in range(1, len(group) + 1):
                for subset in itertools.combinations(group, size):
                    change = self.trial([(owner, pin, self.primed_net(net)) for owner, pin, net in subset])
                    if change < 0 and (best is None or change < best[0]):
                        best = (change, subset)
            if best:
                found += 1
                for owner, pin, net in best[1]:
                    self.patch.set_pin(owner, pin, self.primed_net(net))
        print(f"threshold: {len(clusters)} clusters of mixed cells tried, {found} improved, {self.simulate()} sinks differ", flush=True)

    # SPLIT CELLS
    # A mixed cell that serves both sides gets a copy whose pins of one entry
    # see the entry valid below the threshold, and each load of the cell is
    # tried on the copy.
    def split_cells(self):
        by_cell = {}
        for owner, pin, net in self.single_pins:
            if self.base.instances[owner].pins[pin] == net:
                by_cell.setdefault(owner, []).append((pin, net))
        reason = "empty side of a victim cell, split below the threshold"
        moved = 0
        for owner, pins in sorted(by_cell.items()):
            inst = self.base.instances[owner]
            outputs = [pin for pin in inst.pins if inst.directions[pin] == "out"]
            if len(outputs) != 1 or inst.pins[outputs[0]] is None:
                continue
            output = inst.pins[outputs[0]]
            copy_pins = {pin: net for pin, net in inst.pins.items() if inst.directions[pin] == "in"}
            for pin, net in pins:
                copy_pins[pin] = self.primed_net(net)
            new = self.patch.new_net()
            copy_pins[outputs[0]] = new
            copy = self.patch.add_cell(inst.master, copy_pins, reason)
            copy.near = owner
            self.patch.level[new] = self.patch.level.get(output, -1)
            self.position[copy.name] = self.position.get(owner, 1e9)
            lookup = self.patch.evaluate([copy.name], {})
            self.patch.set_value(new, lookup(new))
            for load, load_pin in sorted(self.patch.loads.get(output, ())):
                if load == "port" or load == copy.name:
                    continue
                if self.trial([(load, load_pin, new)]) < 0:
                    self.patch.set_pin(load, load_pin, new)
                    moved += 1
        print(f"threshold: {moved} loads moved to split cells, {self.simulate()} sinks differ, {self.added()} cells added", flush=True)

    # STALL
    # Where a new context finds no entry and the threshold is not 0, the
    # revision passes it unpinned: nets of the base that the revision has
    # only with those patterns cleared or set are gated by that condition.
    def stall(self, steps=10):
        mask = self.mask
        reason = "a new context passes unpinned above threshold 0"
        early = register_outputs(self.base, r"u_order\.u_pin_tracker\.early_match\[(\d+)\]\$")
        last = register_outputs(self.base, r"u_order\.u_pin_tracker\.last_victim\[(\d+)\]\$")
        zero = register_outputs(self.base, r"u_order\.u_pin_tracker\.entry_zero\[(\d+)\]\$")
        same = self.state(register_outputs(self.base, r"u_order\.u_pin_tracker\.same_context\$")[""])
        track_valid = self.state(register_outputs(self.base, r"u_order\.u_in_order\.track_valid\$")[""])
        track_hit = self.state(register_outputs(self.base, r"u_order\.u_in_order\.track_hit\$")[""])
        found, reusable = 0, 0
        for key in early:
            found |= (self.state(early[key]) & (mask ^ self.state(last[key]))) | (self.state(last[key]) & same)
        for key in zero:
            reusable |= self.valid[int(key)] & self.state(zero[key])
        victim_available = self.take_empty | reusable
        hit_request = track_valid & track_hit
        unpinned_value = hit_request & (mask ^ found) & (mask ^ victim_available)
        self.passed = unpinned_value & self.threshold_on
        start = self.added()
        unpinned = self.pick(unpinned_value)
        if unpinned is None:
            unpinned = self.patch.materialize(unpinned_value, mask, reason)
        threshold = register_outputs(self.base, r"u_control\.pin_threshold\[(\d+)\]\$")
        low_value = self.patch.values[threshold["0"]] & self.patch.values[threshold["1"]] & self.patch.values[threshold["2"]]
        high_value = self.patch.values[threshold["3"]] & self.patch.values[threshold["4"]] & self.patch.values[threshold["5"]]
        low = self.gate(AND3, {"A": threshold["0"], "B": threshold["1"], "C": threshold["2"]}, low_value, reason)
        high = self.gate(AND3, {"A": threshold["3"], "B": threshold["4"], "C": threshold["5"]}, high_value, reason)
        threshold_on = self.gate(NAND2, {"A": low, "B": high}, mask ^ (low_value & high_value), reason)
        assert self.patch.values[threshold_on] == self.threshold_on
        self.passed_net = self.gate(AND2, {"A": unpinned, "B": threshold_on}, self.passed, reason)
        self.not_passed_net = self.gate(NAND2, {"A": unpinned, "B": threshold_on}, mask ^ self.passed, reason)
        print(f"threshold: unpinned and threshold_on, {self.added() - start} cells", flush=True)
        revision_values = set(self.revision.values.values())
        for step in range(steps):
            trials = []
            for net, value in list(self.patch.values.items()):
                if value is None or value in revision_values or not self.patch.usable(net) or not value & self.passed:
                    continue
                if net in (self.passed_net, self.not_passed_net) or net in self.gated.values():
                    continue
                kind = "and" if (value & (mask ^ self.passed)) in revision_values else "or" if (value | self.passed) in revision_values else None
                if kind is None:
                    continue
                new = self.gated_net(net, kind, reason)
                loads = [(owner, pin, new) for owner, pin in self.patch.loads.get(net, ()) if owner != "port"]
                trials.append((self.trial(loads), net, kind))
            trials.sort(key=lambda item: item[0])
            if not trials or trials[0][0] >= 0:
                break
            change, net, kind = trials[0]
            new = self.gated_net(net, kind, reason)
            for owner, pin in [(owner, pin) for owner, pin in self.patch.loads.get(net, ()) if owner != "port" and owner != self.patch.drivers[new][0]]:
                self.patch.set_pin(owner, pin, new)
            print(f"threshold: stall step {step + 1}, {self.names[net]} gated ({kind}), {change} bits, {self.simulate()} sinks differ", flush=True)

    def gated_net(self, net, kind, reason):
        if (net, kind) not in self.gated:
            value = self.patch.values[net]
            if kind == "and":
                output = self.gate(AND2, {"A": net, "B": self.not_passed_net}, value & (self.mask ^ self.passed), reason)
            else:
                output = self.gate(OR2, {"A": net, "B": self.passed_net}, value | self.passed, reason)
            self.patch.level[output] = self.patch.level.get(net, -1) + 0.001
            self.gated[(net, kind)] = output
        return self.gated[(net, kind)]

    # HEAD CHECK
    def head_check(self):
        for old_name, new_name in (("u_order.u_window.head_hit", "u_order.u_window.head_pinned"),
                                   ("u_order.u_window.stage_hit", "u_order.u_window.stage_pinned")):
            old = [inst.pins["QN"] for name, inst in self.base.instances.items() if nl.plain(name).startswith(old_name + "$")][0]
            new = [inst.pins["QN"] for name, inst in self.base.instances.items() if nl.plain(name).startswith(new_name + "$")][0]
            nets, front = [old], [old]
            while front:
                for owner, pin in self.patch.loads.get(front.pop(), ()):
                    if owner != "port" and self.base.instances[owner].master.startswith("BUF"):
                        nets.append(self.base.instances[owner].pins["Y"])
                        front.append(nets[-1])
            rewired = 0
            for net in nets:
                for owner, pin in sorted(self.patch.loads.get(net, ())):
                    if owner == "port" or self.base.instances[owner].master.startswith("BUF") or pin in ("SI", "SE", "CLK"):
                        continue
                    if self.trial([(owner, pin, new)]) < 0:
                        self.patch.set_pin(owner, pin, new)
                        rewired += 1
            print(f"threshold: {rewired} pins of {old_name} take {new_name}, {self.simulate()} sinks differ", flush=True)

    # ANCHORS FOR THE REQUESTS
    # The requests need the revision's part of each base net. Without a
    # cofactor, a revision net whose value agrees with the base net on every
    # pattern where no sink differs plays that part.
    def anchors(self):
        differing = 0
        sinks = self.patch.simulation.sinks()
        for key in self.mismatched:
            differing |= (sinks[key] ^ self.patch.targets[key]) & self.mask
        agree = self.mask ^ differing
        by_agreement = {}
        for value in self.revision.values.values():
            by_agreement.setdefault(value & agree, set()).add(value)

        class Anchors(dict):
            def get(self, value, default=()):
                return sorted(other for other in by_agreement.get(value & agree, ()) if other != value)[:8]

        self.patch.anchors = Anchors()
        self.patch.revision_index = {}
        for net, value in self.revision.values.items():
            self.patch.revision_index.setdefault(value, []).append(net)
        print(f"threshold: anchors agree on {popcount(agree)} bits", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-dump", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--register-master", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--max-changed", type=int, default=400)
    parser.add_argument("--patterns")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    nl.Simulation.weighted = True
    if args.patterns:
        with open(args.patterns) as stream:
            saved = json.load(stream)
        nl.Simulation.patterns = saved["patterns"]
        nl.Simulation.pattern_columns = saved["columns"]
    liberty = nl.liberty_files(args.platform)
    cells = nl.read_liberty(liberty)
    base = nl.read_odb_dump(args.base_dump)
    revision_netlist = nl.read_yosys_netlist(args.revision, args.top, liberty + args.extra_lib, os.path.join(args.work, "revision.json"))
    nl.pair_anonymous_registers(base, revision_netlist, cells)
    revision = nl.Simulation(revision_netlist, cells)
    patch = patching.Patch(base, revision, cells, args.prefix, args.ignore)
    patch.simulate()
    print(f"threshold: {len(patch.mismatches())} sinks differ from the revision", flush=True)

    registers = patch.add_registers(args.register_master)
    register_sinks = {f"reg:{key}" for key in registers}
    patch.simulate()
    patch.held, patch.held_outputs, patch.anchors = [], [], {}
    patch.revision_index = {}
    for net, value in revision.values.items():
        patch.revision_index.setdefault(value, []).append(net)

    search = ThresholdSearch(patch, revision_netlist, register_sinks)
    search.signals()
    search.empty_side()
    search.mixed_cells()
    search.split_cells()
    search.stall()
    search.head_check()
    left = collections.Counter(family(key) for key in search.mismatched)
    print(f"threshold: {len(search.mismatched)} sinks left for the requests: {left.most_common(8)}", flush=True)

    # REQUESTS, NEW REGISTERS AND SWEEP
    search.anchors()
    patch.rewired_in_place = set()
    for round_number in range(1, 6):
        count = patch.rectify(register_sinks)
        if not count:
            break
        print(f"threshold: request round {round_number} for {count} sinks, {search.added()} cells added, {patch.counts}", flush=True)
        patch.simulate()
    patch.connect_registers(registers)
    removed = patch.sweep()
    patch.simulate()
    left = patch.mismatches()
    added = search.added()
    verdict = "THRESHOLD SEARCH FAIL" if left or added > args.max_changed else "THRESHOLD SEARCH WITHIN BOUND"
    print(f"threshold: {added} cells added, {len(removed)} removed, {len(left)} sinks differ")
    print(verdict)
    return 0 if verdict == "THRESHOLD SEARCH WITHIN BOUND" else 1


if __name__ == "__main__":
    sys.exit(main())
