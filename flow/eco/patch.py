import argparse
import csv
import fnmatch
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
from changed_registers import family, prove

INVERTER = "INVx1_ASAP7_75t_R"
TIES = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}

# Alternatives tried for one input of a gate, and input combinations for one gate
MAX_ALTERNATIVES = 8
MAX_COMBINATIONS = 20000


def odb_name(name):
    """An instance name as odb holds one read from Verilog."""
    return re.sub(r"([\[\]])", r"\\\1", nl.plain(name))


class Patch:
    """Edits a routed netlist until every sink computes what the revision's
    netlist computes there.

    The revision is simulated twice: as it is, and with its new registers held
    where it behaves as the base (the cofactor). A base net whose function
    equals the cofactor of a revision net is taken to play that net's part,
    so the revision net's full function is what the base net should carry in
    the revision.

    Sinks that differ are first grouped by the nets that their cones share,
    and each group searches for one to three such nets whose new functions
    (the revision's part, or the net gated by a held register) make all of its
    sinks right. Sinks left over send requests towards the inputs: a net whose
    loads all want the same function keeps its wire and its driver takes new
    inputs, a net whose loads disagree gets a copy of its driver, and where no
    input of a driver can carry the change the function is built from the
    revision's cells."""

    def __init__(self, base, revision, cells, prefix, ignored):
        self.base = base
        self.revision = revision
        self.cells = cells
        self.prefix = prefix
        self.ignored = ignored
        self.original = {name: dict(inst.pins) for name, inst in base.instances.items()}
        self.original_directions = {name: dict(inst.directions) for name, inst in base.instances.items()}
        self.original_ports = dict(base.ports)
        self.reasons = {}
        self.counter = 0
        self.targets = revision.sinks()
        self.revision_pins = revision.sink_pins()
        self.log = []

    def kept(self, key):
        return not any(fnmatch.fnmatchcase(key, pattern) for pattern in self.ignored)

    # NETLIST EDITS
    def new_net(self):
        self.counter += 1
        return self.base.net(f"{self.prefix}_net_{self.counter}")

    def add_cell(self, master, pins, reason, name=None):
        if name is None:
            self.counter += 1
            name = f"{self.prefix}_cell_{self.counter}"
        cell = self.cells[master]
        inst = nl.Instance(name, master)
        for pin in cell.inputs:
            inst.directions[pin] = "in"
            inst.pins[pin] = None
        for pin in cell.outputs:
            inst.directions[pin] = "out"
            inst.pins[pin] = None
        self.base.instances[name] = inst
        for pin, net in pins.items():
            self.set_pin(name, pin, net)
        self.reasons[name] = reason
        return inst

    def set_pin(self, owner, pin, net):
        if owner == "port":
            old = self.base.ports[pin][1]
            self.base.ports[pin] = (self.base.ports[pin][0], net)
        else:
            inst = self.base.instances[owner]
            old = inst.pins.get(pin)
            inst.pins[pin] = net
            if inst.directions[pin] == "out":
                if old is not None:
                    self.drivers.pop(old, None)
                if net is not None:
                    self.drivers[net] = (owner, pin)
                return
        if old is not None:
            self.loads.get(old, set()).discard((owner, pin))
        if net is not None:
            self.loads.setdefault(net, set()).add((owner, pin))

    def index_loads(self):
        self.drivers, loads = self.base.drivers_and_loads()
        self.loads = {net: set(pins) for net, pins in loads.items()}

    # SIMULATION
    def simulate(self):
        self.simulation = nl.Simulation(self.base, self.cells)
        self.mask = self.simulation.mask
        self.index_loads()
        self.values = dict(self.simulation.values)
        self.index = {}
        for net, value in self.values.items():
            if self.usable(net):
                self.index.setdefault(value, set()).add(net)
        # A pin may only take a net that its own cell does not feed, so nets
        # carry the position of their driver in the evaluation order.
        self.level = {}
        for position, name in enumerate(self.simulation.order):
            inst = self.base.instances[name]
            for pin, net in inst.pins.items():
                if inst.directions[pin] == "out" and net is not None:
                    self.level[net] = position
        self.counts = {}

    def usable(self, net):
        if self.base.net_types.get(net) in ("CLOCK", "POWER", "GROUND"):
            return False
        if net in self.base.const.values() or net not in self.drivers:
            return False
        driver = self.drivers[net]
        if driver[0] != "port" and self.simulation.kind(self.base.instances[driver[0]]) in ("icg", "macro"):
            return False
        return True

    def set_value(self, net, value):
        old = self.values.get(net)
        if old is not None and net in self.index.get(old, ()):
            self.index[old].discard(net)
        self.values[net] = value
        self.index.setdefault(value, set()).add(net)

    def mismatches(self, skip=()):
        base_sinks = self.simulation.sinks()
        return {key: self.targets[key] for key in self.targets
                if key in base_sinks and key not in skip and self.kept(key) and base_sinks[key] != self.targets[key]}

    # COFACTOR
    def cofactor(self, registers):
        """Holds each new register at the value, if any, at which the revision
        matches the base at more sinks. Returns the sinks that still differ."""
        base_sinks = self.simulation.sinks()
        keys = [key for key in self.targets if key in base_sinks and self.kept(key) and key not in {f"reg:{name}" for name in registers}]

        def differing(forced):
            simulation = nl.Simulation(self.revision.netlist, self.cells, forced=forced)
            sinks = simulation.sinks()
            return sum(1 for key in keys if sinks[key] != base_sinks[key]), simulation

        forced = {}
        count, simulation = differing(forced)
        for name in sorted(registers):
            for level in (0, self.mask):
                trial = dict(forced)
                trial[f"reg:{name}"] = level
                trial_count, trial_simulation = differing(trial)
                if trial_count < count:
                    forced, count, simulation = trial, trial_count, trial_simulation
        self.log.append(f"cofactor: {', '.join(f'{key} state {0 if value == 0 else 1}' for key, value in sorted(forced.items())) or 'none'}, {count} sinks still differ")
        self.cofactor_values = simulation.values
        self.held = sorted(key[4:] for key in forced)
        self.anchors = {}
        for net, value in self.revision.values.items():
            base_value = simulation.values[net]
            if base_value != value:
                self.anchors.setdefault(base_value, set()).add(value)
        self.revision_index = {}
        for net, value in self.revision.values.items():
            self.revision_index.setdefault(value, []).append(net)
        return count

    def alternatives(self, value):
        mask = self.mask
        result = []
        for new in self.anchors.get(value, ()):
            result.append(new)
        for new in self.anchors.get(mask ^ value, ()):
            result.append(mask ^ new)
        return sorted(set(result))[:MAX_ALTERNATIVES]

    def gated(self, value):
        """New functions of a net gated by a held new register: the net AND
        or OR the register's output or its complement, with their cells."""
        mask = self.mask
        result = []
        for register_net in self.held_outputs:
            register = self.values[register_net]
            for inverted in (False, True):
                other = register ^ (mask if inverted else 0)
                result.append((value & other, ("AND2x2_ASAP7_75t_R", register_net, inverted)))
                result.append((value | other, ("OR2x2_ASAP7_75t_R", register_net, inverted)))
        return [(new, recipe) for new, recipe in result if new != value]

    # REQUESTS
    # A request asks a pin for a function where care is set: (owner, pin,
    # value, care).
    def decompose(self, inst, target, care):
        """New functions for some inputs of a cell such that it computes the
        target where care is set: {pin: (value, care)}, or None. Each input
        may take the revision's part of its present function."""
        cell = self.cells.get(inst.master)
        if cell is None or cell.kind != "comb" or len(cell.outputs) != 1:
            return None
        mask = self.mask
        output = list(cell.outputs)[0]
        inputs = [pin for pin in cell.inputs if inst.pins.get(pin) is not None]
        current = {pin: self.values[inst.pins[pin]] for pin in inputs}

        def compute(assignment):
            values = dict(current)
            values.update(assignment)
            for pin in cell.inputs:
                values.setdefault(pin, 0)
            return cell.evaluate(values, mask)[output]

        choices = {pin: self.alternatives(current[pin]) for pin in inputs}
        tried = 0
        for size in range(1, len(inputs) + 1):
            for pins in itertools.combinations(inputs, size):
                if any(not choices[pin] for pin in pins):
                    continue
                for values in itertools.product(*(choices[pin] for pin in pins)):
                    tried += 1
                    if tried > MAX_COMBINATIONS:
                        return None
                    assignment = dict(zip(pins, values))
                    if (compute(assignment) ^ target) & care == 0:
                        return {pin: (value, mask) for pin, value in assignment.items()}

        return None

    def functional_loads(self, net):
        return set(self.loads.get(net, set()))

    def merge(self, requests):
        """Requests grouped so that each group asks one function, merged where
        their cares allow."""
        groups = []
        for owner, pin, value, care in requests:
            for group in groups:
                if (group[0] ^ value) & group[1] & care == 0:
                    group[0] = (group[0] & group[1]) | (value & care & ~group[1])
                    group[1] |= care
                    group[2].add((owner, pin))
                    break
            else:
                groups.append([value & care, care, {(owner, pin)}])
        return groups

    def request(self, net, owner, pin, value, care):
        self.requests.setdefault(net, []).append((owner, pin, value, care))

    def resolve(self, net, requests, reason):
        """Gives each requesting pin of a net its function."""
        groups = self.merge(requests)
        loads = self.functional_loads(net)
        driver = self.drivers.get(net)
        driver_inst = None
        if driver is not None and driver[0] != "port":
            driver_inst = self.base.instances[driver[0]]
        current = self.values.get(net)

        # Every load wants the same function: the driver takes new inputs.
        if len(groups) == 1 and driver_inst is not None and groups[0][2] == loads:
            value, care, pins = groups[0]
            if current is not None and (current ^ value) & care == 0:
                self.count("already right")
                return
            assignment = self.decompose(driver_inst, value, care)
            if assignment is not None:
                for pin, (pin_value, pin_care) in assignment.items():
                    self.request(driver_inst.pins[pin], driver_inst.name, pin, pin_value, pin_care)
                self.forget(net)
                self.rewired_in_place.add(driver_inst.name)
                self.count("driver rewired")
                return

        for value, care, pins in groups:
            if current is not None and (current ^ value) & care == 0:
                continue
            levels = [self.pin_level(owner) for owner, pin in pins]
            below = None if all(level is None for level in levels) else min(level for level in levels if level is not None)
            new = self.existing(value, care, exclude={net}, below=below)
            if new is not None:
                self.count("existing net")
            if new is None and driver_inst is not None:
                assignment = self.decompose(driver_inst, value, care)
                if assignment is not None:
                    new = self.new_net()
                    pins_of_copy = {pin: other for pin, other in driver_inst.pins.items() if driver_inst.directions[pin] == "in"}
                    output = [pin for pin in driver_inst.pins if driver_inst.directions[pin] == "out"][0]
                    pins_of_copy[output] = new
                    copy = self.add_cell(driver_inst.master, pins_of_copy, reason)
                    copy.near = driver_inst.name
                    for pin, (pin_value, pin_care) in assignment.items():
                        self.request(copy.pins[pin], copy.name, pin, pin_value, pin_care)
                    self.level[new] = self.level.get(net, -1)
                    self.count("driver copied")
            if new is None:
                self.count("built from the revision")
                new = self.materialize(value, care, reason, below)
            for owner, pin in pins:
                self.set_pin(owner, pin, new)

    def forget(self, net):
        """A net whose function is settled only once its inputs are: it leaves
        the index of functions."""
        old = self.values.get(net)
        if old is not None:
            self.index.get(old, set()).discard(net)
        self.values[net] = None

    def existing(self, value, care=None, exclude=(), below=None):
        mask = self.mask
        if care is None or care == mask:
            candidates = self.index.get(value, ())
        else:
            candidates = [net for key, nets in self.index.items() if (key ^ value) & care == 0 for net in nets]
        for net in sorted(candidates):
            if net not in exclude and self.usable(net) and (below is None or self.level.get(net, -1) < below):
                return net
        return None

    def pin_level(self, owner):
        """Nets that a pin may take must lie below this position; None for
        the pins of registers, macros and ports."""
        if owner == "port":
            return None
        inst = self.base.instances[owner]
        if self.simulation.kind(inst) != "comb":
            return None
        return min((self.level.get(net, -1) for pin, net in inst.pins.items() if inst.directions[pin] == "out" and net is not None), default=None)

    def count(self, what, amount=1):
        self.counts[what] = self.counts.get(what, 0) + amount

    def materialize(self, target, care, reason, below=None, exclude=()):
        """A net with the target function where care is set, from the base's
        nets or copied from the revision's cells."""
        mask = self.mask
        net = self.existing(target, care, exclude=exclude, below=below)
        if net is not None:
            return net
        complement = self.existing(mask ^ target, care, exclude=exclude, below=below)
        if complement is not None:
            output = self.new_net()
            self.add_cell(INVERTER, {"A": complement, "Y": output}, reason)
            self.set_value(output, mask ^ self.values[complement])
            self.level[output] = self.level.get(complement, -1) + 0.001
            return output
        for inverted in (False, True):
            wanted = target if not inverted else mask ^ target
            if care == mask:
                templates = self.revision_index.get(wanted, [])
            else:
                templates = [net for key, nets in self.revision_index.items() if (key ^ wanted) & care == 0 for net in nets]
            if not templates:
                continue
            best = min(templates, key=lambda template: self.copy_cost(template, {}, below, exclude))
            output = self.copy(best, reason, {}, below, exclude)
            if inverted:
                inverted_output = self.new_net()
                self.add_cell(INVERTER, {"A": output, "Y": inverted_output}, reason)
                self.set_value(inverted_output, mask ^ self.values[output])
                self.level[inverted_output] = self.level.get(output, -1) + 0.001
                output = inverted_output
            return output
        raise RuntimeError("a requested function has no net in the base or the revision")

    def copy_cost(self, revision_net, memo, below=None, exclude=()):
        if revision_net in memo:
            return 0
        memo[revision_net] = True
        value = self.revision.values[revision_net]
        if value in (0, self.mask) or self.existing(value, exclude=exclude, below=below) is not None:
            return 0
        driver = self.revision.drivers.get(revision_net)
        if driver is None or driver[0] == "port":
            return 10 ** 6
        inst = self.revision.netlist.instances[driver[0]]
        if self.revision.kind(inst) != "comb":
            return 10 ** 6
        return 1 + sum(self.copy_cost(net, memo, below, exclude) for pin, net in inst.pins.items() if inst.directions[pin] == "in" and net is not None)

    def copy(self, revision_net, reason, memo, below=None, exclude=()):
        """A base net with the function of a revision net, built from the
        revision's cells where the base has none."""
        if revision_net in memo:
            return memo[revision_net]
        value = self.revision.values[revision_net]
        if value in (0, self.mask):
            master, pin = TIES[1 if value else 0]
            net = self.new_net()
            self.add_cell(master, {pin: net}, reason)
            self.set_value(net, value)
            self.level[net] = -1
            memo[revision_net] = net
            return net
        net = self.existing(value, exclude=exclude, below=below)
        if net is not None:
            memo[revision_net] = net
            return net
        driver = self.revision.drivers.get(revision_net)
        inst = self.revision.netlist.instances[driver[0]] if driver and driver[0] != "port" else None
        if inst is None or self.revision.kind(inst) != "comb":
            raise RuntimeError(f"no base net for revision net {self.revision.netlist.net_names[revision_net]}")
        pins = {}
        for pin, net in inst.pins.items():
            if inst.directions[pin] == "in" and net is not None:
                pins[pin] = self.copy(net, reason, memo, below, exclude)
        output = self.new_net()
        out_pin = [pin for pin in inst.pins if inst.directions[pin] == "out"][0]
        pins[out_pin] = output
        self.add_cell(inst.master, pins, reason)
        self.set_value(output, value)
        self.level[output] = max((self.level.get(net, -1) for net in pins.values() if net != output), default=-1) + 0.001
        memo[revision_net] = output
        return output

    # SUBSTITUTIONS
    # The revision often differs from the base only where a signal deep in a
    # sink's cone takes a new function, while both netlists split the logic
    # above it differently. Sinks are grouped by the nets that at least eight
    # changed sinks read in their cones. For each group the search tries one,
    # two or three such nets in a new function, on a sample of its sinks, then
    # on all of them. The cells of the cone whose function changes are then
    # rewired where only the group reads them, and copied for the group where
    # other logic reads them too.
    def sink_net(self, owner, pin):
        return self.base.ports[pin][1] if owner == "port" else self.base.instances[owner].pins[pin]

    def sink_value(self, key, lookup):
        owner, pin = self.sink_pins_map[key][0]
        if owner == "port":
            net = self.base.ports[pin][1]
            return lookup(net) if net is not None else 0
        inst = self.base.instances[owner]
        if self.simulation.kind(inst) == "ff":
            cell = self.cells[inst.master]
            v = {p: lookup(n) for p, n in inst.pins.items() if n is not None and inst.directions[p] == "in"}
            for hold, level in nl.FUNCTIONAL_HOLD.items():
                if hold in cell.inputs:
                    v[hold] = self.mask if level else 0
            for p in cell.inputs:
                v.setdefault(p, 0)
            return eval(cell.next_state, {"v": v, "M": self.mask})
        net = inst.pins[pin]
        return lookup(net) if net is not None else 0

    def evaluate(self, gates, overlay):
        """Values of the gates' outputs with some nets held, in evaluation
        order. Held nets keep their values."""
        values = self.values
        held = set(overlay)
        lookup = lambda n: overlay[n] if n in overlay else values[n]
        for name in gates:
            inst = self.base.instances[name]
            cell = self.cells[inst.master]
            pin_values = {p: lookup(n) for p, n in inst.pins.items() if inst.directions[p] == "in" and n is not None}
            for p in cell.inputs:
                pin_values.setdefault(p, 0)
            for p, result in cell.evaluate(pin_values, self.mask).items():
                n = inst.pins.get(p)
                if n is not None and n not in held:
                    overlay[n] = result
        return lookup

    def rectify_groups(self, skip, sample=6, largest=3, minimum_share=8):
        mismatched = self.mismatches(skip)
        if not mismatched:
            return 0
        self.sink_pins_map = self.simulation.sink_pins()
        position = {name: index for index, name in enumerate(self.simulation.order)}
        cones = {}
        groups = {}
        for key in sorted(mismatched):
            nets = [self.sink_net(owner, pin) for owner, pin in self.sink_pins_map[key]]
            gates = nl.cone(self.base, self.simulation, [net for net in nets if net is not None])
            cones[key] = gates
            candidates = set()
            for name in gates:
                inst = self.base.instances[name]
                for pin, net in inst.pins.items():
                    if inst.directions[pin] == "in" and net is not None and self.usable(net):
                        candidates.add(net)
            cones[key] = (gates, candidates)
        # Only nets that many sinks share are worth a new function.
        shared = {}
        for gates, candidates in cones.values():
            for net in candidates:
                shared[net] = shared.get(net, 0) + 1
        for key in sorted(mismatched):
            gates, candidates = cones[key]
            cones[key] = gates
            groups.setdefault(frozenset(net for net in candidates if shared[net] >= minimum_share), []).append(key)

        solutions = {}
        for candidates, keys in sorted(groups.items(), key=lambda item: -len(item[1])):
            choices = []
            for net in sorted(candidates, key=lambda net: (-shared[net], net)):
                choices.extend((net, value, None) for value in self.alternatives(self.values[net]))
                choices.extend((net, value, recipe) for value, recipe in self.gated(self.values[net]))
            gates = set()
            for key in keys:
                gates |= cones[key]
            gates = sorted(gates, key=position.get)
            sample_keys = keys[:: max(1, len(keys) // sample)][:sample]
            sample_gates = set()
            for key in sample_keys:
                sample_gates |= cones[key]
            sample_gates = sorted(sample_gates, key=position.get)
            found = None
            for size in range(1, largest + 1):
                for combination in itertools.combinations(choices, size):
                    if len({choice[0] for choice in combination}) < size:
                        continue
                    overlay = {choice[0]: choice[1] for choice in combination}
                    lookup = self.evaluate(sample_gates, dict(overlay))
                    if any(self.sink_value(key, lookup) != self.targets[key] for key in sample_keys):
                        continue
                    lookup = self.evaluate(gates, {choice[0]: choice[1] for choice in combination})
                    if all(self.sink_value(key, lookup) == self.targets[key] for key in keys):
                        found = combination
                        break
                if found:
                    break
            if found:
                solutions.setdefault(found, []).extend(keys)
            else:
                self.log.append(f"no substitution for {len(keys)} sinks ({', '.join(sorted({family(key) for key in keys})[:3])}), left to requests")

        done = 0
        for combination, keys in solutions.items():
            gates = set()
            for key in keys:
                gates |= cones[key]
            self.substitute(combination, keys, sorted(gates, key=position.get))
            done += len(keys)
            names = ", ".join(f"{self.base.net_names[choice[0]]}" + (f" {choice[2][0].split('x')[0]} {'not ' if choice[2][2] else ''}{self.base.net_names[choice[2][1]]}" if choice[2] else "") for choice in combination)
            self.log.append(f"substitution of {names} for {len(keys)} sinks ({', '.join(sorted({family(key) for key in keys})[:3])})")
        return done

    def substitute(self, combination, keys, gates):
        """Gives the sinks the cone with the nets of the combination in their
        new functions."""
        reason = f"function of {len(keys)} changed sinks ({', '.join(sorted({family(key) for key in keys})[:3])})"
        below = min((self.level.get(net, -1) for name in gates for pin, net in self.base.instances[name].pins.items()
                     if self.base.instances[name].directions[pin] == "out"), default=None)
        versions = {}
        for net, value, recipe in combination:
            if recipe is None:
                versions[net] = self.materialize(value, self.mask, reason, below=below)
                continue
            master, register_net, inverted = recipe
            other = register_net
            if inverted:
                other = self.new_net()
                self.add_cell(INVERTER, {"A": register_net, "Y": other}, reason)
                self.set_value(other, self.mask ^ self.values[register_net])
            output = self.new_net()
            gate = self.add_cell(master, {"A": net, "B": other, "Y": output}, reason)
            gate.near = self.drivers[net][0] if self.drivers.get(net, ("port",))[0] != "port" else None
            self.set_value(output, value)
            versions[net] = output
        lookup = self.evaluate(gates, {choice[0]: choice[1] for choice in combination})
        changed = {}
        for name in gates:
            inst = self.base.instances[name]
            for pin, net in inst.pins.items():
                if inst.directions[pin] == "out" and net is not None and net not in versions and lookup(net) != self.values[net]:
                    changed[net] = lookup(net)

        # A changed cell is rewired in place where every reader of its output
        # is a sink of the group, a cell of the cone whose output keeps its
        # function, or a cell rewired in place itself. Otherwise the group
        # gets a copy of it.
        owned = {pin for key in keys for pin in self.sink_pins_map[key]}
        gate_set = set(gates)
        output_of = {}
        for name in gates:
            inst = self.base.instances[name]
            outputs = [net for pin, net in inst.pins.items() if inst.directions[pin] == "out" and net is not None]
            output_of[name] = outputs[0] if outputs else None
        in_place = set()
        for name in reversed(gates):
            output = output_of[name]
            if output not in changed:
                continue
            readers_ok = True
            for owner, pin in self.loads.get(output, ()):
                if (owner, pin) in owned:
                    continue
                if owner in gate_set and (output_of[owner] not in changed or owner in in_place):
                    continue
                readers_ok = False
                break
            if readers_ok:
                in_place.add(name)
        for name in gates:
            inst = self.base.instances[name]
            output = output_of[name]
            if output not in changed:
                continue
            if name in in_place:
                target = inst
                self.rewired_in_place.add(name)
                self.set_value(output, changed[output])
            else:
                new_output = self.new_net()
                pins = {pin: net for pin, net in inst.pins.items() if inst.directions[pin] == "in"}
                out_pin = [pin for pin in inst.pins if inst.directions[pin] == "out"][0]
                pins[out_pin] = new_output
                target = self.add_cell(inst.master, pins, reason)
                target.near = name
                versions[output] = new_output
                self.set_value(new_output, changed[output])
                self.level[new_output] = self.level.get(output, -1)
            for pin, net in list(target.pins.items()):
                if target.directions[pin] == "in" and net in versions:
                    self.set_pin(target.name, pin, versions[net])
        # Readers that stay behind: sinks, and cells of the cone that keep
        # their output but read a changed or substituted net
        for key in keys:
            for owner, pin in self.sink_pins_map[key]:
                net = self.sink_net(owner, pin)
                if net in versions:
                    self.set_pin(owner, pin, versions[net])
        for name in gates:
            if output_of[name] in changed:
                continue
            inst = self.base.instances[name]
            for pin, net in list(inst.pins.items()):
                if inst.directions[pin] == "in" and net in versions and all(
                        (owner, load_pin) in owned or owner in gate_set for owner, load_pin in self.loads.get(output_of[name], ())):
                    self.set_pin(name, pin, versions[net])

    def rectify(self, skip):
        mismatched = self.mismatches(skip)
        if not mismatched:
            return 0
        base_pins = self.simulation.sink_pins()
        self.requests = {}
        self.rewired_in_place = set()
        for key in mismatched:
            for (owner, pin), (revision_owner, revision_pin) in zip(base_pins[key], self.revision_pins[key]):
                if revision_owner == "port":
                    revision_net = self.revision.netlist.ports[revision_pin][1]
                else:
                    revision_net = self.revision.netlist.instances[revision_owner].pins[revision_pin]
                target = self.revision.values[revision_net] if revision_net is not None else 0
                net = self.base.ports[pin][1] if owner == "port" else self.base.instances[owner].pins[pin]
                self.request(net, owner, pin, target, self.mask)

        families = sorted({family(key) for key in mismatched})
        reason = f"function of {len(mismatched)} changed sinks ({', '.join(families[:4])}{', ...' if len(families) > 4 else ''})"
        order = []
        for name in reversed(self.simulation.order):
            inst = self.base.instances[name]
            order.extend(net for pin, net in inst.pins.items() if inst.directions[pin] == "out" and net is not None)
        for net in order:
            if net in self.requests:
                self.resolve(net, self.requests.pop(net), reason)
        while self.requests:
            net, requests = self.requests.popitem()
            self.resolve(net, requests, reason)
        for name in self.rewired_in_place:
            self.reasons.setdefault(name, reason)
        return len(mismatched)

    # NEW REGISTERS
    def add_registers(self, master):
        names = {}
        base_keys = {nl.register_key(inst.name) for inst in self.base.instances.values() if self.is_flop(inst)}
        for inst in self.revision.netlist.instances.values():
            if self.revision.kind(inst) != "ff":
                continue
            key = nl.register_key(inst.name)
            if key in base_keys:
                continue
            if set(self.cells[inst.master].outputs) != {"QN"}:
                raise RuntimeError(f"register {inst.name} of the revision is not a QN flop")
            output = self.base.net(f"{self.prefix}_net_{odb_name(inst.name)}_QN")
            inst_name = odb_name(inst.name)
            new = nl.Instance(inst_name, master)
            for pin in self.cells[master].inputs:
                new.directions[pin] = "in"
                new.pins[pin] = None
            new.directions["QN"] = "out"
            new.pins["QN"] = output
            self.base.instances[inst_name] = new
            self.reasons[inst_name] = f"new register {key}"
            names[key] = (inst_name, inst)
        removed = [key for key in base_keys if f"reg:{key}" not in self.targets]
        if removed:
            raise RuntimeError(f"registers removed by the revision are not handled: {removed[:5]}")
        return names

    def connect_registers(self, registers):
        for key, (name, revision_inst) in sorted(registers.items()):
            reason = f"next state of new register {key}"
            net = self.copy(revision_inst.pins["D"], reason, {})
            self.set_pin(name, "D", net)

    def is_flop(self, inst):
        cell = self.cells.get(inst.master)
        return cell is not None and cell.kind == "ff"

    # SWEEP
    def sweep(self):
        """Removes the cells that drove something in the base and drive
        nothing after the patch. Cells that never had a load, such as the
        clock tree's dummy loads, stay."""
        loaded_before = set()
        for name, pins in self.original.items():
            inst = self.base.instances.get(name)
            directions = inst.directions if inst is not None else self.original_directions[name]
            for pin, net in pins.items():
                if directions.get(pin) == "in" and net is not None:
                    loaded_before.add(net)
        for direction, net in self.original_ports.values():
            if direction == "out" and net is not None:
                loaded_before.add(net)
        removed = []
        while True:
            loaded = set()
            for inst in self.base.instances.values():
                for pin, net in inst.pins.items():
                    if inst.directions[pin] == "in" and net is not None:
                        loaded.add(net)
            for direction, net in self.base.ports.values():
                if direction == "out" and net is not None:
                    loaded.add(net)
            dead = []
            for inst in self.base.instances.values():
                cell = self.cells.get(inst.master)
                if cell is None or cell.kind != "comb" or not cell.outputs:
                    continue
                outputs = [net for pin, net in inst.pins.items() if inst.directions[pin] == "out" and net is not None]
                if inst.name in self.original and not any(net in loaded_before for net in outputs):
                    continue
                if all(net not in loaded for net in outputs):
                    dead.append(inst.name)
            if not dead:
                return removed
            for name in dead:
                del self.base.instances[name]
                if name in self.original:
                    removed.append(name)
                self.reasons.pop(name, None)

    # PLACEMENT, CLOCK AND SCAN
    def centers(self):
        result = {}
        for name, inst in self.base.instances.items():
            if inst.box is not None:
                result[name] = ((inst.box[0] + inst.box[2]) / 2, (inst.box[1] + inst.box[3]) / 2)
        return result

    def place_new(self):
        """Each new cell at the mean of the cells that share its nets."""
        centers = self.centers()
        members = {}
        for inst in self.base.instances.values():
            for pin, net in inst.pins.items():
                if net is not None and pin not in ("CLK", "SE", "SI") and net not in self.base.const.values():
                    members.setdefault(net, []).append(inst.name)
        new = [name for name in self.base.instances if name not in self.original]
        for name in new:
            near = getattr(self.base.instances[name], "near", None)
            if near in centers:
                centers[name] = centers[near]
        for _ in range(20):
            for name in new:
                points = []
                for pin, net in self.base.instances[name].pins.items():
                    if net is None or pin in ("CLK", "SE", "SI"):
                        continue
                    for other in members.get(net, []):
                        if other != name and other in centers:
                            points.append(centers[other])
                if points:
                    centers[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        missing = [name for name in new if name not in centers]
        if missing:
            raise RuntimeError(f"no location for {missing[:5]}")
        return {name: centers[name] for name in new}

    def hang_registers(self, registers, locations):
        """Each new register takes the clock leaf and scan enable of the
        nearest register of the base, and follows it in its scan chain."""
        centers = self.centers()
        flops = [inst for name, inst in self.base.instances.items() if name in self.original and self.is_flop(inst)]
        for key, (name, _) in sorted(registers.items()):
            x, y = locations[name]
            # The new register goes between a register and the scan input
            # that its chain reaches next. Buffers on the way stay, since hold
            # repair shares them with functional loads.
            _, loads = self.base.drivers_and_loads()
            ranked = sorted(flops, key=lambda inst: (centers[inst.name][0] - x) ** 2 + (centers[inst.name][1] - y) ** 2)
            for nearest in ranked[:50]:
                path = self.chain_step(nearest.pins["QN"], loads)
                if path is not None and path[-1][0] != "port":
                    break
            else:
                raise RuntimeError(f"no scan successor near {name}")
            inst = self.base.instances[name]
            inst.pins["CLK"] = nearest.pins["CLK"]
            inst.pins["SE"] = nearest.pins["SE"]
            inst.pins["SI"] = nearest.pins["QN"]
            owner, pin = path[-1]
            self.base.instances[owner].pins[pin] = inst.pins["QN"]
            self.reasons[name] += f", clock {self.base.net_names[nearest.pins['CLK']]}, scan chain after {nl.plain(nearest.name)}"

    def chain_step(self, net, loads, depth=8):
        """The path from a net to the next scan input or scan output, through
        buffers and inverters, which hold repair shares between the chain and
        functional loads: a list of (owner, pin) whose first entry reads the
        net, or None."""
        for owner, pin in loads.get(net, []):
            if owner == "port":
                if pin.startswith("scan_out"):
                    return [(owner, pin)]
                continue
            if pin == "SI" and self.is_flop(self.base.instances[owner]):
                return [(owner, pin)]
        if depth == 0:
            return None
        for owner, pin in loads.get(net, []):
            if owner == "port":
                continue
            inst = self.base.instances[owner]
            if pin == "A" and inst.master.startswith(("BUF", "HB", "INV")):
                rest = self.chain_step(inst.pins.get("Y"), loads, depth - 1)
                if rest is not None:
                    return [(owner, pin)] + rest
        return None

    def chains(self, scan_inputs="scan_in"):
        """Length of each scan chain, traced from its input port."""
        _, loads = self.base.drivers_and_loads()
        lengths = {}
        for port, (direction, net) in sorted(self.base.ports.items()):
            if direction != "in" or not port.startswith(scan_inputs):
                continue
            count = 0
            while True:
                path = self.chain_step(net, loads)
                if path is None:
                    raise RuntimeError(f"scan chain from {port} ends after {count} flops")
                owner, pin = path[-1]
                if owner == "port":
                    break
                count += 1
                if count > len(self.base.instances):
                    raise RuntimeError(f"scan chain from {port} loops")
                net = self.base.instances[owner].pins["QN"]
            lengths[port] = count
        return lengths

    # OUTPUT
    def write(self, tcl_path, csv_path, locations):
        base = self.base
        created_nets = set()
        lines = []
        for name, inst in base.instances.items():
            if name in self.original:
                continue
            for net in inst.pins.values():
                if net is not None and base.net_names[net].startswith(self.prefix + "_net_"):
                    created_nets.add(net)
        for net in sorted(created_nets):
            lines.append(f"eco_net {{{base.net_names[net]}}}")
        rows = []
        for name, inst in base.instances.items():
            if name in self.original:
                continue
            x, y = locations[name]
            lines.append(f"eco_cell {{{name}}} {inst.master} {int(x)} {int(y)}")
            rows.append((nl.plain(name), "added", self.reasons[name]))
        for name, inst in base.instances.items():
            for pin, net in inst.pins.items():
                before = self.original.get(name, {}).get(pin)
                if net != before and net is not None:
                    lines.append(f"eco_connect {{{name}}} {{{pin}}} {{{base.net_names[net]}}}")
            if name in self.original:
                changed = [pin for pin, net in inst.pins.items() if net != self.original[name].get(pin)]
                if changed:
                    nets = ", ".join(f"{pin} to {base.net_names[inst.pins[pin]]}" for pin in changed)
                    rows.append((nl.plain(name), "rewired", nets))
        for port, (direction, net) in base.ports.items():
            if net != self.original_ports[port][1]:
                lines.append(f"eco_port {{{port}}} {{{base.net_names[net]}}}")
                rows.append((port, "rewired", f"port to {base.net_names[net]}"))
        for name in self.original:
            if name not in base.instances:
                lines.append(f"eco_remove {{{name}}}")
                rows.append((nl.plain(name), "removed", "drives nothing after the patch"))
        with open(tcl_path, "w") as stream:
            stream.write(f"# Written by flow/eco/patch.py for {self.prefix}; regenerate it, do not edit.\n")
            stream.write("\n".join(lines) + "\n")
        with open(csv_path, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(("instance", "change", "reason"))
            writer.writerows(rows)
        return rows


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
    parser.add_argument("--max-chain", type=int, default=800)
    parser.add_argument("--max-changed", type=int, default=400)
    parser.add_argument("--work", required=True)
    parser.add_argument("--prove", action="store_true")
    parser.add_argument("--check", action="store_true", help="compare the database with the revision and change nothing")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    liberty = nl.liberty_files(args.platform)
    cells = nl.read_liberty(liberty)
    base = nl.read_odb_dump(args.base_dump)
    revision_netlist = nl.read_yosys_netlist(args.revision, args.top, liberty + args.extra_lib, os.path.join(args.work, "revision.json"))
    revision = nl.Simulation(revision_netlist, cells)
    patch = Patch(base, revision, cells, args.prefix, args.ignore)

    # CHECK OF A PATCHED DATABASE
    if args.check:
        patch.simulate()
        left = patch.mismatches()
        missing = [key for key in revision.sinks() if key not in patch.simulation.sinks()]
        for key in sorted(left)[:20]:
            print(f"check: differs {key}")
        for key in missing[:20]:
            print(f"check: missing {key}")
        verdict = "PATCH CHECK FAIL" if left or missing else "PATCH CHECK PASS"
        print(f"check: {len(left)} sinks differ, {len(missing)} missing, {len(patch.targets)} compared")
        print(verdict)
        return 0 if verdict == "PATCH CHECK PASS" else 1

    patch.simulate()
    chains_before = patch.chains()
    print(f"patch: {len(patch.mismatches())} sinks differ from the revision")

    # NEW REGISTERS
    registers = patch.add_registers(args.register_master)
    register_sinks = {f"reg:{key}" for key in registers}
    print(f"patch: {len(registers)} new registers: {' '.join(sorted(registers))}")
    patch.simulate()
    left_in_cofactor = patch.cofactor(set(registers))
    patch.held_outputs = [base.instances[registers[name][0]].pins["QN"] for name in patch.held]
    print(f"patch: {patch.log[-1]}")

    # SUBSTITUTIONS
    logged = len(patch.log)
    patch.rewired_in_place = set()
    if patch.rectify_groups(register_sinks):
        for line in patch.log[logged:]:
            print(f"patch: {line}")
        for name in patch.rewired_in_place:
            patch.reasons.setdefault(name, "cone of changed sinks")
        patch.simulate()
        print(f"patch: {len(patch.mismatches(register_sinks))} sinks differ after the substitutions")

    # REQUESTS
    rounds = 0
    while True:
        count = patch.rectify(register_sinks)
        if not count:
            break
        rounds += 1
        print(f"patch: round {rounds} for {count} sinks, {sum(1 for name in base.instances if name not in patch.original)} cells added so far, {patch.counts}")
        patch.simulate()
        if rounds >= 5:
            break

    patch.connect_registers(registers)
    removed = patch.sweep()
    print(f"patch: {len(removed)} cells of the base drive nothing and are removed")

    # CHECK BY SIMULATION
    patch.simulate()
    left = patch.mismatches()
    missing = [key for key in revision.sinks() if key not in patch.simulation.sinks()]
    for key in sorted(left)[:20]:
        print(f"patch: still differs {key}")
    for key in missing:
        print(f"patch: missing {key}")

    locations = patch.place_new()
    patch.hang_registers(registers, locations)
    chains_after = patch.chains()
    rows = patch.write(os.path.join(args.work, "patch.tcl"), os.path.join(args.work, "changes.csv"), locations)

    added = sum(1 for row in rows if row[1] == "added")
    rewired = sum(1 for row in rows if row[1] == "rewired")
    lines = [f"cells added {added}, removed {len(removed)}, rewired {rewired}, rounds {rounds}"]
    lines.extend(patch.log)
    for port in sorted(chains_after):
        lines.append(f"chain {port}: {chains_before.get(port)} to {chains_after[port]} flops")
    verdict = "PATCH PASS"
    if left_in_cofactor:
        lines.append(f"the revision with its new registers held differs from the base at {left_in_cofactor} sinks")
    if left or missing:
        verdict = "PATCH FAIL"
        lines.append(f"simulation: {len(left)} sinks differ, {len(missing)} missing")
    if added > args.max_changed:
        verdict = "PATCH FAIL"
        lines.append(f"{added} cells added, over {args.max_changed}")
    if any(length > args.max_chain for length in chains_after.values()):
        verdict = "PATCH FAIL"
        lines.append(f"a scan chain is over {args.max_chain} flops")
    if sum(chains_after.values()) != sum(chains_before.values()) + len(registers):
        verdict = "PATCH FAIL"
        lines.append("the new registers are not all in the scan chains")

    if args.prove:
        patch.simulate()
        keys = [key for key in revision.sinks() if patch.kept(key)]
        proved = prove(revision, patch.simulation, args.work, liberty, keys)
        lines.append(f"proof: the patched netlist is {'equivalent' if proved else 'NOT equivalent'} to the revision at {len(keys)} points by ABC's cec")
        if not proved:
            verdict = "PATCH FAIL"

    lines.append(verdict)
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "patch.txt"), "w") as stream:
        stream.write(report)
    sys.stdout.write(report)
    return 0 if verdict == "PATCH PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
