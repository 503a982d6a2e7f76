import argparse
import collections
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import patch as patching
from changed_registers import family, prove
from threshold_search import AND2, NAND2, OR2, ThresholdSearch, register_outputs

AND3 = "AND3x1_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
NOR2 = "NOR2x1_ASAP7_75t_R"
OR3 = "OR3x1_ASAP7_75t_R"

# The primed literals and ranges sit on the tracker's longest paths, which
# signed off with 1 ps to spare, so they take strong SLVT cells. The x1p5
# sizes are on the top's don't-use list.
PRIMED = {"AND": "AND2x4_ASAP7_75t_SL", "NAND": "NAND2x2_ASAP7_75t_SL", "OR": "OR2x4_ASAP7_75t_SL", "NOR": "NOR2x2_ASAP7_75t_SL"}


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


class ThresholdPatch(ThresholdSearch):
    """The tracker threshold of eco2 as a structural patch of the routed top.

    The base chooses its victim from entry_valid and entry_zero alone. Seen
    through valid' = valid | !enough_empty and zero' = zero & valid, the same
    cells choose what the revision chooses: no empty entry below the
    threshold, and only valid entries at count 0. So every pin of the victim
    logic that reads an entry's register takes the primed literal instead,
    and the cells themselves stay as they are. A new context with no entry
    stalls only at threshold 0, which two copies of the base's
    cannot-allocate cells give to the stall's loads."""

    # The revision registers its threshold compare, so enough_empty is the
    # value of that register, not a compare of the count. Synthesis may store
    # it inverted, so its polarity comes from enough_polarity.
    def signals(self):
        super().signals()
        enough = register_outputs(self.revision_netlist, r"u_order\.u_pin_tracker\.enough_empty\$")
        if "" not in enough:
            raise RuntimeError("the revision has no enough_empty register")
        output = self.revision.values[enough[""]]
        self.enough = output if ENOUGH_OUTPUT == 1 else self.mask ^ output
        self.take_empty = (self.mask ^ self.all_valid) & self.enough

    # SEMANTICS OF THE ENTRY STATE
    def entry_values(self):
        self.replaced = {}
        mask = self.mask
        zero = register_outputs(self.base, r"u_order\.u_pin_tracker\.entry_zero\[(\d+)\]\$")
        self.zero_outputs = {int(key): net for key, net in zero.items()}
        valid = [self.valid[index] for index in range(48)]
        zero = [self.state(self.zero_outputs[index]) for index in range(48)]
        reusable = [valid[index] & zero[index] for index in range(48)]
        all_valid, reusable_below = [mask], [0]
        for index in range(48):
            all_valid.append(all_valid[-1] & valid[index])
            reusable_below.append(reusable_below[-1] | reusable[index])
        any_empty = mask ^ all_valid[48]
        victim = []
        for index in range(48):
            lowest_empty = (mask ^ valid[index]) & all_valid[index]
            lowest_reusable = reusable[index] & (mask ^ reusable_below[index])
            victim.append((any_empty & lowest_empty) | ((mask ^ any_empty) & lowest_reusable))
        victim_available = any_empty | reusable_below[48]
        reuse = (mask ^ any_empty) & victim_available
        self.entry = {"valid": valid, "zero": zero}
        named = {}
        for index, value in enumerate(victim):
            named[value] = f"victim[{index}]"
            named[mask ^ value] = f"!victim[{index}]"
        for name, value in (("victim_available", victim_available), ("reuse", reuse), ("any_empty", any_empty)):
            named[value] = name
            named[mask ^ value] = "!" + name
        return named

    # VICTIM CONE
    # Nets that carry the victim, its availability, reuse or any_empty are
    # found by their simulated values, and the cone behind them up to the
    # registers is the victim logic.
    def victim_cone(self):
        named = self.entry_values()
        roots = []
        for net, value in self.patch.values.items():
            if value not in named or net not in self.patch.drivers:
                continue
            owner = self.patch.drivers[net][0]
            if owner == "port":
                continue
            inst = self.base.instances[owner]
            if self.patch.simulation.kind(inst) == "comb" and not is_buffer(inst.master):
                roots.append((net, named[value]))
        missing = [index for index in range(48) if not any(name.endswith(f"victim[{index}]") for _, name in roots)]
        if missing:
            raise RuntimeError(f"no victim net found for entries {missing}")
        cone, stack = set(), [net for net, _ in roots]
        while stack:
            net = stack.pop()
            driver = self.patch.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in cone:
                continue
            inst = self.base.instances[driver[0]]
            if self.patch.simulation.kind(inst) != "comb":
                continue
            cone.add(driver[0])
            stack.extend(net for pin, net in inst.pins.items() if inst.directions[pin] == "in" and net is not None)
        self.roots = roots
        self.cone = cone
        print(f"threshold: {len(roots)} victim nets, {len(cone)} cells behind them", flush=True)

    def literal(self, net):
        """The entry register that a net copies through buffers and
        inverters, with the number of inversions."""
        inverted = 0
        while True:
            driver = self.patch.drivers.get(net)
            if driver is None or driver[0] == "port":
                return net, inverted
            inst = self.base.instances[driver[0]]
            if is_buffer(inst.master):
                net = inst.pins["A"]
            elif inst.master.startswith("INV"):
                net = inst.pins["A"]
                inverted ^= 1
            else:
                return net, inverted

    def primed_literal(self, kind, index, inverted):
        key = (kind, index, inverted)
        if key in self.primed_nets:
            return self.primed_nets[key]
        mask, enough = self.mask, self.enough
        valid, zero = self.entry["valid"][index], self.entry["zero"][index]
        valid_output, zero_output = self.valid_outputs[index], self.zero_outputs[index]
        if kind == "valid":
            reason = "victim choice sees the entry valid below the threshold"
            pins = {"A": valid_output, "B": self.enough_net}
            if inverted:
                output = self.gate(PRIMED["NAND"], pins, valid | (mask ^ enough), reason)
            else:
                output = self.gate(PRIMED["AND"], pins, (mask ^ valid) & enough, reason)
        else:
            reason = "victim choice sees count 0 of valid entries only"
            pins = {"A": zero_output, "B": valid_output}
            if inverted:
                output = self.gate(PRIMED["NOR"], pins, zero & valid, reason)
            else:
                output = self.gate(PRIMED["OR"], pins, mask ^ (zero & valid), reason)
        self.primed_nets[key] = output
        return output

    # The release context's select also reads entries and ranges of
    # entry_valid outside the cone, on its way to the cache channel, and takes
    # the primed literals and ranges there too.
    def release_cells(self):
        if getattr(self, "release", None) is not None:
            return self.release
        channel = []
        registers = set(self.valid_outputs.values()) | set(self.zero_outputs.values())
        for name, inst in self.base.instances.items():
            if name in self.cone or self.patch.simulation.kind(inst) != "comb" or is_buffer(inst.master) or inst.master.startswith("INV"):
                continue
            if not any(inst.directions[pin] == "in" and net is not None and self.reads_entries(net, registers) for pin, net in inst.pins.items()):
                continue
            families = self.fanout_families(name)
            if families and all(item.startswith("u_order.u_cache_channel.") for item in families):
                channel.append(name)
        self.release = channel
        return channel

    def reads_entries(self, net, registers):
        source = self.literal(net)[0]
        if source in registers:
            return True
        while self.patch.drivers.get(net, ("port",))[0] != "port" and is_buffer(self.base.instances[self.patch.drivers[net][0]].master):
            net = self.base.instances[self.patch.drivers[net][0]].pins["A"]
        return self.patch.values.get(net) in self.valid_ranges

    def fanout_families(self, owner):
        gates, keys = self.fanout(owner)
        return {family(key).partition(":")[2] for key in keys}

    def prime_victim(self):
        self.primed_nets = {}
        self.enough_net = self.patch.materialize(self.enough, self.mask, "enough_empty of the revision")
        start = self.added()
        kinds = self.cell_kinds()
        valid_registers = {net: index for index, net in self.valid_outputs.items()}
        zero_registers = {net: index for index, net in self.zero_outputs.items()}

        # Own literals: pins of the choosing cells that read an entry
        cells = sorted(name for name in self.cone if kinds[name] == "choice") + sorted(self.release_cells())
        rewired = 0
        for name in cells:
            inst = self.base.instances[name]
            if is_buffer(inst.master) or inst.master.startswith("INV"):
                continue
            for pin, net in list(inst.pins.items()):
                if inst.directions[pin] != "in" or net is None:
                    continue
                register, inverted = self.literal(net)
                if register in valid_registers:
                    self.patch.set_pin(name, pin, self.primed_literal("valid", valid_registers[register], inverted))
                elif register in zero_registers:
                    self.patch.set_pin(name, pin, self.primed_literal("zero", zero_registers[register], inverted))
                else:
                    continue
                rewired += 1
        print(f"threshold: {rewired} pins of {len(cells)} choosing cells take primed entries, {self.added() - start} cells, "
              f"{self.simulate()} sinks differ", flush=True)

        self.take_empty_drivers()
        self.prime_ranges(kinds)

    # A choosing cell whose own entry is implied by its other inputs needs no
    # primed literal. Once the stall and the head check are right, each
    # primed literal goes back to the register where the simulated result
    # stays as good. A proof that then fails teaches the patterns the case,
    # and the patch is built again.
    def drop_literals(self):
        dropped = 0
        for key, net in sorted(self.primed_nets.items()):
            loads = [(owner, pin) for owner, pin in self.patch.loads.get(net, ()) if owner != "port" and owner in self.patch.original]
            edits = [(owner, pin, self.patch.original[owner][pin]) for owner, pin in loads]
            if edits and self.trial(edits) <= 0:
                for owner, pin, original in edits:
                    self.patch.set_pin(owner, pin, original)
                dropped += 1
        print(f"threshold: {dropped} of {len(self.primed_nets)} primed literals not needed, {self.simulate()} sinks differ", flush=True)

    # The victim logic is the lowest-entry searches (cells that compute a
    # range of entry_valid, or of reusable entries) and the cells that choose
    # between them. A search over reusable entries reads valid and zero
    # together and needs no priming, and a search over valid entries is
    # primed where the choice reads it.
    def cell_kinds(self):
        mask = self.mask
        valid = self.entry["valid"]
        reusable = [valid[index] & self.entry["zero"][index] for index in range(48)]
        valid_ranges, reusable_ranges = set(), set()
        for first in range(48):
            all_valid, any_reusable = mask, 0
            for last in range(first, 48):
                all_valid &= valid[last]
                any_reusable |= reusable[last]
                valid_ranges.update((all_valid, mask ^ all_valid))
                reusable_ranges.update((any_reusable, mask ^ any_reusable))
        self.valid_ranges = valid_ranges
        kinds = {}
        for name in self.cone:
            inst = self.base.instances[name]
            output = next(net for pin, net in inst.pins.items() if inst.directions[pin] == "out")
            value = self.patch.values[output]
            kinds[name] = "valid" if value in valid_ranges else "reusable" if value in reusable_ranges else "choice"
        print(f"threshold: victim cells {dict(collections.Counter(kinds.values()))}", flush=True)
        return kinds

    # any_empty becomes take_empty where it is made: its OR cell takes an
    # enable (OA21 or OA31), and so does the NOR that gives its complement
    # (OAI21, or OA31 with an inverter), so that the longest search of the
    # tracker gains at most one cell.
    def take_empty_drivers(self):
        mask = self.mask
        any_empty = mask
        for value in self.entry["valid"]:
            any_empty &= value
        any_empty ^= mask
        take_empty = any_empty & self.enough
        reason = "any_empty of the base becomes take_empty"
        replaced = []
        for net, value in list(self.patch.values.items()):
            if value not in (any_empty, mask ^ any_empty) or net not in self.patch.drivers:
                continue
            owner = self.patch.drivers[net][0]
            if owner == "port" or owner.startswith(self.patch.prefix):
                continue
            inst = self.base.instances[owner]
            if is_buffer(inst.master) or self.patch.simulation.kind(inst) != "comb":
                continue
            vt = inst.master.rsplit("_", 1)[1]
            inputs = [inst.pins[pin] for pin in ("A", "B", "C") if pin in inst.pins]
            if inst.master.startswith("OR2") and value == any_empty:
                master, pins, new_value = f"OA21x2_ASAP7_75t_{vt}", {"A1": inputs[0], "A2": inputs[1], "B": self.enough_net}, take_empty
            elif inst.master.startswith("NOR2") and value == mask ^ any_empty:
                # A single OAI21 keeps the search one cell long, and its
                # load is a buffer or two.
                master, pins, new_value = f"OAI21x1_ASAP7_75t_{vt}", {"A1": inputs[0], "A2": inputs[1], "B": self.enough_net}, mask ^ take_empty
            elif inst.master.startswith("OR3") and value == any_empty:
                master, pins, new_value = f"OA31x2_ASAP7_75t_{vt}", {"A1": inputs[0], "A2": inputs[1], "A3": inputs[2], "B1": self.enough_net}, take_empty
            elif inst.master.startswith("NOR3") and value == mask ^ any_empty:
                # The library's OAI31 is too weak for this net, so an OA31
                # and an inverter take the NOR's place.
                take = self.gate(f"OA31x2_ASAP7_75t_{vt}", {"A1": inputs[0], "A2": inputs[1], "A3": inputs[2], "B1": self.enough_net}, take_empty, reason)
                self.base.instances[self.patch.drivers[take][0]].near = owner
                master, pins, new_value = f"INVx3_ASAP7_75t_{vt}", {"A": take}, mask ^ take_empty
            else:
                raise RuntimeError(f"any_empty is made by {inst.master} {owner}, which has no enable variant here")
            for pin in list(inst.pins):
                self.patch.set_pin(owner, pin, None)
            del self.base.instances[owner]
            pins["Y"] = net
            cell = self.patch.add_cell(master, pins, reason)
            cell.near = owner
            self.patch.set_value(net, new_value)
            self.replaced[owner] = cell.name
            replaced.append(owner)
        print(f"threshold: {len(replaced)} any_empty cells take the enable ({', '.join(replaced)}), {self.simulate()} sinks differ", flush=True)

    # A range of entry_valid that a choosing cell reads is primed where the
    # choice reads it, one cell a range: below the threshold it reads as if
    # every entry were valid. A search over reusable entries needs nothing,
    # since valid' & zero' = valid & zero.
    def prime_ranges(self, kinds):
        mask = self.mask
        full = mask
        for value in self.entry["valid"]:
            full &= value
        column = (full & -full).bit_length() - 1
        not_enough = None
        primed, rewired = {}, 0
        cells = sorted(name for name in self.cone if kinds[name] == "choice") + sorted(self.release_cells())
        for name in cells:
            inst = self.base.instances[name]
            for pin, net in list(inst.pins.items()):
                if inst.directions[pin] != "in" or net is None:
                    continue
                source = net
                while self.patch.drivers.get(source, ("port",))[0] != "port" and is_buffer(self.base.instances[self.patch.drivers[source][0]].master):
                    source = self.base.instances[self.patch.drivers[source][0]].pins["A"]
                value = self.patch.values.get(source)
                if value not in self.valid_ranges or self.literal(source)[0] in self.valid_outputs.values():
                    continue
                if source not in primed:
                    reason = "range of entry_valid seen full below the threshold"
                    if value >> column & 1:
                        if not_enough is None:
                            not_enough = self.gate(INV, {"A": self.enough_net}, mask ^ self.enough, reason)
                        primed[source] = self.gate(PRIMED["OR"], {"A": source, "B": not_enough}, value | (mask ^ self.enough), reason)
                    else:
                        primed[source] = self.gate(PRIMED["AND"], {"A": source, "B": self.enough_net}, value & self.enough, reason)
                self.patch.set_pin(name, pin, primed[source])
                rewired += 1
        self.range_nets = list(primed.values())
        print(f"threshold: {rewired} range pins primed by {len(primed)} cells, {self.simulate()} sinks differ", flush=True)

    # STALL
    # Each base cell that ORs !victim_available into cannot-allocate gets a
    # copy (AO221) in which !victim_available counts only at threshold 0 and
    # the missing room only while an entry is available. A load of the base cell
    # moves to the copy where the simulated result improves: the stall's
    # loads do, the allocation's do not.
    def stall_copies(self):
        mask = self.mask
        reason = "a new context with no entry passes unpinned above threshold 0"
        start = self.added()
        threshold = register_outputs(self.base, r"u_control\.pin_threshold\[(\d+)\]\$")
        values = self.patch.values
        low_value = values[threshold["0"]] & values[threshold["1"]] & values[threshold["2"]]
        high_value = values[threshold["3"]] & values[threshold["4"]] & values[threshold["5"]]
        low = self.gate(AND3, {"A": threshold["0"], "B": threshold["1"], "C": threshold["2"]}, low_value, reason)
        high = self.gate(AND3, {"A": threshold["3"], "B": threshold["4"], "C": threshold["5"]}, high_value, reason)
        threshold_zero = self.gate(AND2, {"A": low, "B": high}, low_value & high_value, reason)
        assert values[threshold_zero] == mask ^ self.threshold_on
        unavailable = {net for net, name in self.roots if name == "!victim_available"}
        copies = {}
        for name, inst in sorted(self.base.instances.items()):
            if name in self.cone or not inst.master.startswith("OR3"):
                continue
            pins = {pin: inst.pins[pin] for pin in ("A", "B", "C")}
            others = [pin for pin, net in pins.items() if net not in unavailable]
            if len(others) != 2:
                continue
            flag = next(pin for pin, net in pins.items() if net in unavailable)
            room = next((pin for pin in others if "room" in self.fanin_kinds(pins[pin])), None)
            if room is None:
                continue
            other = next(pin for pin in others if pin != room)
            available = self.available_copy(pins[flag], reason)
            copy = self.gate("AO221x1_ASAP7_75t_R", {"A1": pins[room], "A2": available, "B1": pins[flag], "B2": threshold_zero, "C": pins[other]},
                             (values[pins[room]] & values[available]) | (values[pins[flag]] & values[threshold_zero]) | values[pins[other]], reason)
            copies[inst.pins["Y"]] = copy
        moved = 0
        for original, copy in copies.items():
            for owner, pin in self.loads_through(original):
                if owner.startswith(self.patch.prefix) or self.base.instances[owner].pins[pin] == copy:
                    continue
                if self.trial([(owner, pin, copy)]) < 0:
                    self.patch.set_pin(owner, pin, copy)
                    moved += 1
        print(f"threshold: {len(copies)} cannot-allocate copies, {moved} loads moved, {self.added() - start} cells, "
              f"{self.simulate()} sinks differ", flush=True)

    # victim_available itself, from a NAND beside the AND that gives its
    # complement, so that the copy adds no cell in series.
    def available_copy(self, unavailable, reason):
        inst = self.base.instances[self.patch.drivers[unavailable][0]]
        if inst.master.startswith("AND3"):
            pins = {pin: inst.pins[pin] for pin in ("A", "B", "C")}
            value = self.mask ^ self.patch.values[unavailable]
            output = self.gate("NAND3x1_ASAP7_75t_R", pins, value, reason)
            self.base.instances[self.patch.drivers[output][0]].near = inst.name
            return output
        return self.gate(INV, {"A": unavailable}, self.mask ^ self.patch.values[unavailable], reason)

    # A primed literal or range serves a few choosing cells but shares its
    # register's net and enough_empty with hundreds of others, so it stands
    # among its own loads rather than at the mean of everything it touches.
    def place_at_loads(self, locations):
        centers = self.patch.centers()
        primed = set(self.primed_nets.values()) | set(self.range_nets)
        for net in primed:
            owner = self.patch.drivers.get(net, ("port",))[0]
            points = [centers[load] for load, pin in self.patch.loads.get(net, ()) if load in centers and load != owner]
            if owner in locations and points:
                locations[owner] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def fanin_kinds(self, net, depth=3):
        """Register families within a few cells of a net: the room signal
        reads the cache channel's queue count."""
        kinds, front = set(), [(net, 0)]
        while front:
            net, level = front.pop()
            driver = self.patch.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst = self.base.instances[driver[0]]
            if self.patch.simulation.kind(inst) == "ff":
                if "u_cache_channel.queue_count" in nl.plain(inst.name):
                    kinds.add("room")
                continue
            if level < depth:
                front.extend((pin_net, level + 1) for pin, pin_net in inst.pins.items() if inst.directions[pin] == "in" and pin_net is not None)
        return kinds

    def loads_through(self, net):
        result, front = [], [net]
        while front:
            for owner, pin in list(self.patch.loads.get(front.pop(), ())):
                if owner == "port":
                    continue
                if is_buffer(self.base.instances[owner].master):
                    front.append(self.base.instances[owner].pins["Y"])
                else:
                    result.append((owner, pin))
        return result


# NEW REGISTERS ON THEIR OWN CLOCK
# Each new register takes the clock leaf and scan enable of the nearest base
# register whose clock comes from the same root, and follows it in its scan
# chain. Run 33 took the nearest register of any clock and put the ring's
# stored bits on clk leaves instead of ring_clk.
def clock_root(netlist, net, drivers):
    while True:
        driver = drivers.get(net)
        if driver is None:
            return ("net", nl.plain(netlist.net_names[net]))
        owner, pin = driver
        if owner == "port":
            return ("port", pin)
        inst = netlist.instances[owner]
        if inst.master.startswith(("BUF", "HB", "INV", "CKINV")) and "A" in inst.pins:
            net = inst.pins["A"]
            continue
        return ("cell", nl.plain(inst.name))


def hang_registers(patch, registers, locations, revision_netlist):
    centers = patch.centers()
    revision_drivers, _ = revision_netlist.drivers_and_loads()
    base_drivers, _ = patch.base.drivers_and_loads()
    flops = [inst for name, inst in patch.base.instances.items() if name in patch.original and patch.is_flop(inst)]
    roots = {inst.name: clock_root(patch.base, inst.pins["CLK"], base_drivers) for inst in flops}
    for key, (name, revision_inst) in sorted(registers.items()):
        root = clock_root(revision_netlist, revision_inst.pins["CLK"], revision_drivers)
        same_clock = [inst for inst in flops if roots[inst.name] == root]
        if not same_clock:
            raise RuntimeError(f"no base register on the clock {root} of {name}")
        x, y = locations[name]
        _, loads = patch.base.drivers_and_loads()
        ranked = sorted(same_clock, key=lambda inst: (centers[inst.name][0] - x) ** 2 + (centers[inst.name][1] - y) ** 2)
        for nearest in ranked[:50]:
            path = patch.chain_step(nearest.pins["QN"], loads)
            if path is not None and path[-1][0] != "port" and patch.is_flop(patch.base.instances[path[-1][0]]):
                break
        else:
            raise RuntimeError(f"no scan successor near {name} on {root}")
        inst = patch.base.instances[name]
        inst.pins["CLK"] = nearest.pins["CLK"]
        inst.pins["SE"] = nearest.pins["SE"]
        inst.pins["SI"] = nearest.pins["QN"]
        owner, pin = path[-1]
        patch.base.instances[owner].pins[pin] = inst.pins["QN"]
        patch.reasons[name] += f", clock {patch.base.net_names[nearest.pins['CLK']]} from {root[1]}, scan chain after {nl.plain(nearest.name)}"


# VICTIM PATTERNS
# A primed literal of entry i matters only where i is the lowest empty entry,
# or the lowest entry at count 0, while too few entries are empty. Weighted
# values reach such states for few entries, so the drop of a literal needs
# patterns that set them up for each entry in turn. Run 33's generator
# dropped 34 of 121 literals on learned patterns alone.
# A pattern gives each register's QN output, which is the inverse of the
# entry registers' own value, as the generator reads them.
ENOUGH = "reg:u_order.u_pin_tracker.enough_empty"
ENOUGH_OUTPUT = 1


def victim_patterns():
    tracker = "reg:u_order.u_pin_tracker"
    not_enough = 1 - ENOUGH_OUTPUT
    patterns = []
    for index in range(48):
        empty = {f"{tracker}.entry_valid[{entry}]": int(entry == index) for entry in range(index + 1)}
        empty[ENOUGH] = not_enough
        patterns.append(empty)
        zero = {f"{tracker}.entry_valid[{entry}]": int(entry == index) for entry in range(48)}
        zero.update({f"{tracker}.entry_zero[{entry}]": int(entry != index) for entry in range(index + 1)})
        zero[ENOUGH] = not_enough
        patterns.append(zero)
    return patterns


# The output of enough_empty's register at which it holds is the one at which
# the revision's tracker matches the base's, whose victim choice never sees
# the threshold.
def enough_polarity(args, liberty, cells):
    base = nl.read_odb_dump(args.base_dump)
    revision = nl.read_yosys_netlist(args.revision, args.top, liberty + args.extra_lib, os.path.join(args.work, "revision.json"))
    base_simulation = nl.Simulation(base, cells)
    base_sinks = base_simulation.sinks()
    differing = {}
    for output in (0, 1):
        simulation = nl.Simulation(revision, cells, forced={ENOUGH: base_simulation.mask if output else 0})
        sinks = simulation.sinks()
        keys = [key for key in sinks if "u_pin_tracker.entry_" in key and key in base_sinks]
        differing[output] = sum(bin(sinks[key] ^ base_sinks[key]).count("1") for key in keys)
    print(f"threshold: tracker bits differing from the base with enough_empty's output at 0 and 1: {differing[0]}, {differing[1]}", flush=True)
    if differing[0] == differing[1]:
        raise RuntimeError("enough_empty's polarity is not decided by the base")
    return 0 if differing[0] < differing[1] else 1



def build(args, liberty, cells):
    base = nl.read_odb_dump(args.base_dump)
    revision_netlist = nl.read_yosys_netlist(args.revision, args.top, liberty + args.extra_lib, os.path.join(args.work, "revision.json"))
    nl.pair_anonymous_registers(base, revision_netlist, cells)
    revision = nl.Simulation(revision_netlist, cells)
    patch = patching.Patch(base, revision, cells, args.prefix, args.ignore)
    patch.simulate()
    chains_before = patch.chains()
    print(f"threshold: {len(patch.mismatches())} sinks differ from the revision", flush=True)

    registers = patch.add_registers(args.register_master)
    register_sinks = {f"reg:{key}" for key in registers}
    patch.simulate()
    patch.held, patch.held_outputs, patch.anchors = [], [], {}
    patch.revision_index = {}
    for net, value in revision.values.items():
        patch.revision_index.setdefault(value, []).append(net)

    search = ThresholdPatch(patch, revision_netlist, register_sinks)
    search.signals()
    search.victim_cone()
    search.prime_victim()
    search.stall_copies()
    search.head_check()
    search.drop_literals()
    left = collections.Counter(family(key) for key in search.mismatched)
    print(f"threshold: {len(search.mismatched)} sinks left for the requests: {left.most_common(8)}", flush=True)

    # REQUESTS, NEW REGISTERS AND SWEEP
    search.anchors()
    patch.rewired_in_place = set()
    for round_number in range(1, 6):
        count = patch.rectify(register_sinks)
        if not count:
            break
        print(f"threshold: request round {round_number} for {count} sinks, {search.added()} cells added", flush=True)
        patch.simulate()
    patch.connect_registers(registers)
    removed = patch.sweep()
    patch.simulate()
    return patch, revision, registers, removed, chains_before, search, revision_netlist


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
    parser.add_argument("--patterns")
    parser.add_argument("--learn", type=int, default=0, help="rounds that add a failed proof's counterexample to the patterns")
    parser.add_argument("--victim-patterns", action="store_true", help="patterns that make each entry the lowest empty or reusable one below the threshold")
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
    global ENOUGH_OUTPUT
    ENOUGH_OUTPUT = enough_polarity(args, liberty, cells)
    if args.victim_patterns:
        nl.Simulation.patterns.extend(victim_patterns())
    nl.Simulation.pattern_columns.extend([16] * (len(nl.Simulation.patterns) - len(nl.Simulation.pattern_columns)))

    # A failed proof gives a pattern that the simulation missed. It joins the
    # patterns and the patch is built again from the base.
    learned = 0
    while True:
        patch, revision, registers, removed, chains_before, search, revision_netlist = build(args, liberty, cells)
        left = patch.mismatches()
        keys = [key for key in revision.sinks() if patch.kept(key)]
        proved = not left and prove(revision, patch.simulation, args.work, liberty, keys)
        if proved or left or learned >= args.learn:
            break
        with open(os.path.join(args.work, "cec.log")) as stream:
            pattern = nl.counterexample(stream.read(), (revision, patch.simulation))
        if not pattern or pattern in nl.Simulation.patterns:
            break
        nl.Simulation.patterns.append(pattern)
        nl.Simulation.pattern_columns.append(16)
        learned += 1
        print(f"threshold: proof failed, pattern {len(nl.Simulation.patterns)} learned, patch built again", flush=True)
    with open(os.path.join(args.work, "patterns.json"), "w") as stream:
        json.dump({"patterns": nl.Simulation.patterns, "columns": nl.Simulation.pattern_columns}, stream)

    for key in sorted(left)[:20]:
        print(f"threshold: still differs {key}")
    locations = patch.place_new()
    search.place_at_loads(locations)
    hang_registers(patch, registers, locations, revision_netlist)
    chains_after = patch.chains()
    rows = patch.write(os.path.join(args.work, "patch.tcl"), os.path.join(args.work, "changes.csv"), locations)
    rows = [(name, kind, f"replaced by {search.replaced[name]}, which takes the enable" if kind == "removed" and name in search.replaced else reason)
            for name, kind, reason in rows]
    with open(os.path.join(args.work, "changes.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(("instance", "change", "reason"))
        writer.writerows(rows)

    added = sum(1 for row in rows if row[1] == "added")
    rewired = sum(1 for row in rows if row[1] == "rewired")
    reasons = collections.Counter(row[2] for row in rows if row[1] == "added")
    lines = [f"cells added {added}, removed {len(removed)}, rewired {rewired}, patterns learned {learned}"]
    for reason, count in reasons.most_common():
        lines.append(f"  {count:4d} {reason}")
    for port in sorted(chains_after):
        lines.append(f"chain {port}: {chains_before.get(port)} to {chains_after[port]} flops")
    verdict = "PATCH PASS"
    if left:
        verdict = "PATCH FAIL"
        lines.append(f"simulation: {len(left)} sinks differ")
    if added > args.max_changed:
        verdict = "PATCH FAIL"
        lines.append(f"{added} cells added, over {args.max_changed}")
    if any(length > args.max_chain for length in chains_after.values()):
        verdict = "PATCH FAIL"
        lines.append(f"a scan chain is over {args.max_chain} flops")
    if sum(chains_after.values()) != sum(chains_before.values()) + len(registers):
        verdict = "PATCH FAIL"
        lines.append("the new registers are not all in the scan chains")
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
