import gzip
import hashlib
import json
import re
import subprocess

# Register names as synthesis writes them, such as
# u_arbiter.insert_wait[0]$_SDFFE_PP0P_. The suffix names the inferred
# flop type, which an RTL change can alter, so registers match without it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# Pins held in functional mode
FUNCTIONAL_HOLD = {"SE": 0}


def plain(name):
    return name.replace("\\", "")


def register_key(instance_name):
    return REGISTER_SUFFIX.sub("", plain(instance_name))


# LIBERTY FUNCTIONS
EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def compile_expression(text):
    """A liberty function as a Python expression over v[...] with M as all ones."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"liberty function {text!r}")
        position = match.end()
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek()[1] in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek()[1] == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek()[1] in ("*", "&") or peek()[0] in ("name", "const") or peek()[1] in ("!", "("):
            if peek()[1] in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek()[1] == "!":
            take()
            return "(M ^ " + parse_unary() + ")"
        result = parse_primary()
        while peek()[1] == "'":
            take()
            result = "(M ^ " + result + ")"
        return result

    def parse_primary():
        kind, value = take()
        if kind == "name":
            return f"v[{value!r}]"
        if kind == "const":
            return "M" if value == "1" else "0"
        if value == "(":
            inner = parse_or()
            if take()[1] != ")":
                raise ValueError(f"liberty function {text!r}")
            return inner
        raise ValueError(f"liberty function {text!r}")

    result = parse_or()
    if index != len(tokens):
        raise ValueError(f"liberty function {text!r}")
    return result


def _code(function):
    return compile(compile_expression(function), function, "eval")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_pins = set()

    def evaluate(self, pin_values, mask):
        v = pin_values
        M = mask
        return {pin: eval(code, {"v": v, "M": M}) for pin, code in self.outputs.items()}


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with _open(path) as stream:
            text = stream.read()
        _parse_liberty(text, cells)
    return cells


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def _parse_liberty(text, cells):
    stack = []
    cell = None
    pin = None
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[argument] = cell
            elif cell is not None and len(stack) == 3:
                if kind == "pin":
                    pin = {"name": argument}
                elif kind == "bus":
                    cell.kind = "macro"
                    pin = None
                elif kind == "ff":
                    cell.kind = "ff"
                    cell.state = [name.strip() for name in argument.split(",")]
                    pin = None
                elif kind in ("latch", "statetable"):
                    if cell.kind == "comb":
                        cell.kind = "latch"
                    pin = None
        elif cell is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                name, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell.kind = "icg"
                elif len(stack) == 3 and pin is not None:
                    pin[name] = value
                elif len(stack) == 3 and stack[-1] == "ff" and name == "next_state":
                    cell.next_state = _code(value)
                elif len(stack) == 3 and stack[-1] == "ff" and name == "clocked_on":
                    cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
        opened = line.count("{")
        closed = line.count("}")
        if group:
            opened -= 1
        for _ in range(closed - opened):
            if stack:
                finished = stack.pop()
                if finished == "pin" and cell is not None and pin is not None and len(stack) == 2:
                    direction = pin.get("direction")
                    if direction == "input":
                        cell.inputs.append(pin["name"])
                    elif direction == "output":
                        function = pin.get("function") or pin.get("state_function")
                        cell.outputs[pin["name"]] = _code(function) if function else None
                    pin = None
                if finished == "cell":
                    cell = None
    return cells


# NETLIST
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.directions = {}
        self.status = None
        self.box = None


class Netlist:
    def __init__(self):
        self.net_names = []
        self.net_ids = {}
        self.net_types = {}
        self.instances = {}
        self.ports = {}
        self.const = {0: self.net("1'b0"), 1: self.net("1'b1")}

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]

    def drivers_and_loads(self):
        drivers = {}
        loads = {}
        for port, (direction, net) in self.ports.items():
            if direction == "in":
                drivers[net] = ("port", port)
            else:
                loads.setdefault(net, []).append(("port", port))
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if net is None:
                    continue
                if inst.directions[pin] == "out":
                    drivers[net] = (inst.name, pin)
                else:
                    loads.setdefault(net, []).append((inst.name, pin))
        return drivers, loads


def read_odb_dump(path):
    """The text that dump_netlist.tcl writes: Tcl lists, one object a line."""
    netlist = Netlist()
    inst = None
    with open(path) as stream:
        for line in stream:
            fields = _tcl_list(line)
            if not fields:
                continue
            kind = fields[0]
            if kind == "port":
                name, direction, net = fields[1:4]
                if len(fields) > 4 and fields[4] in ("POWER", "GROUND"):
                    continue
                netlist.ports[name] = ("in" if direction == "INPUT" else "out", netlist.net(net) if net else None)
            elif kind == "net":
                netlist.net_types[netlist.net(fields[1])] = fields[2]
            elif kind == "inst":
                inst = Instance(fields[1], fields[2])
                inst.status = fields[3]
                inst.box = tuple(int(value) for value in fields[4:8])
                netlist.instances[inst.name] = inst
            elif kind == "pin":
                pin, direction, net = fields[1:4]
                inst.pins[pin] = netlist.net(net) if net else None
                inst.directions[pin] = "out" if direction == "OUTPUT" else "in"
    return netlist


def _tcl_list(line):
    items = []
    position = 0
    line = line.rstrip("\n")
    while position < len(line):
        if line[position] == " ":
            position += 1
            continue
        if line[position] == "{":
            depth = 0
            start = position + 1
            while True:
                if line[position] == "{":
                    depth += 1
                elif line[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            items.append(line[start:position])
            position += 1
        else:
            start = position
            while position < len(line) and line[position] != " ":
                position += 1
            items.append(re.sub(r"\\(.)", r"\1", line[start:position]))
    return items


def read_yosys_netlist(verilog, top, liberty_paths, json_path):
    """A synthesized netlist through Yosys's JSON, with the cells as black boxes."""
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_paths)
    script += f"read_verilog {verilog}; hierarchy -top {top}; write_json {json_path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(json_path) as stream:
        data = json.load(stream)["modules"][top]

    netlist = Netlist()
    names = {}
    for name, entry in data["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            width = len(entry["bits"])
            offset = entry.get("offset", 0)
            bit_name = name if width == 1 and not _is_vector(entry) else f"{name}[{offset + index}]"
            public = not name.startswith("$")
            current = names.get(bit)
            if current is None or (public and not current[0]) or (public == current[0] and entry.get("hide_name", 0) < current[2]):
                names[bit] = (public, bit_name, entry.get("hide_name", 0))

    def net_of(bit):
        if bit in ("0", "1"):
            return netlist.const[int(bit)]
        if isinstance(bit, str):
            return None
        return netlist.net(names[bit][1] if bit in names else f"$bit{bit}")

    for name, entry in data["ports"].items():
        width = len(entry["bits"])
        offset = data["netnames"].get(name, {}).get("offset", 0)
        vector = _is_vector(data["netnames"].get(name, {})) or width > 1
        for index, bit in enumerate(entry["bits"]):
            port_name = f"{name}[{offset + index}]" if vector else name
            netlist.ports[port_name] = ("in" if entry["direction"] == "input" else "out", net_of(bit))

    for name, entry in data["cells"].items():
        inst = Instance(name, entry["type"])
        for pin, bits in entry["connections"].items():
            direction = "out" if entry["port_directions"][pin] == "output" else "in"
            if len(bits) == 1 and not _is_bus_pin(entry, pin):
                inst.pins[pin] = net_of(bits[0])
                inst.directions[pin] = direction
            else:
                for index, bit in enumerate(bits):
                    inst.pins[f"{pin}[{index}]"] = net_of(bit)
                    inst.directions[f"{pin}[{index}]"] = direction
        netlist.instances[name] = inst
    return netlist


ANONYMOUS = re.compile(r"^_(\d+)_$")


def pair_anonymous_registers(base, revision, cells):
    """Registers that synthesis left without a name, such as a recoded state
    machine's, are numbered by the order in which they were made. Where both
    netlists hold the same number of them, each revision register takes the
    name of the base register of the same rank. Returns the pairs."""
    def is_flop(inst):
        cell = cells.get(inst.master)
        return cell is not None and cell.kind == "ff"

    def anonymous(netlist, other):
        known = {register_key(inst.name) for inst in other.instances.values() if is_flop(inst)}
        found = []
        for inst in netlist.instances.values():
            key = register_key(inst.name)
            match = ANONYMOUS.match(key)
            if is_flop(inst) and match and key not in known:
                found.append((int(match.group(1)), inst.name))
        return [name for _, name in sorted(found)]

    base_names = anonymous(base, revision)
    revision_names = anonymous(revision, base)
    if len(base_names) != len(revision_names):
        return []
    pairs = list(zip(base_names, revision_names))
    # A logic cell of the revision that holds a paired name gives it up.
    for base_name, revision_name in pairs:
        name = register_key(base_name)
        if name in revision.instances:
            other = revision.instances.pop(name)
            other.name = f"{name}revision"
            revision.instances[other.name] = other
        inst = revision.instances.pop(revision_name)
        inst.name = name
        revision.instances[name] = inst
    return pairs


def _is_vector(entry):
    return "offset" in entry or "upto" in entry or len(entry.get("bits", [])) > 1


def _is_bus_pin(entry, pin):
    return len(entry["connections"][pin]) > 1


# SIMULATION
class Simulation:
    """Bit-parallel values of every net under shared random values at the cut
    points: input ports, register states, macro outputs and clock gate
    outputs. Each cut point draws its value from its name, so two netlists
    agree wherever their names agree."""

    # Uniform values miss a condition on a wide bus, such as 48 tracker entries
    # all valid and none at count 0. With weighting, each group of patterns
    # gives each family of cut points (a bus, or a register array) its own
    # chance of a one, drawn from its name, so some groups hold a bus nearly
    # full while another is nearly empty.
    weighted = False
    weight_groups = 16
    weights = ((6, "and"), (0, None), (6, "or"), (3, "and"), (3, "or"))

    # Patterns from the counterexamples of a proof take the highest columns:
    # {cut point key: 0 or 1}, the state for a register. ABC's cec lists only
    # the inputs of the first network's cone, so each pattern takes several
    # columns, in which the revision's other inputs keep their drawn values.
    patterns = []
    pattern_columns = []

    def __init__(self, netlist, cells, width=2048, seed="eco", forced=None):
        # Learned patterns take columns of their own beyond the drawn ones.
        width += sum(self.pattern_columns[:len(self.patterns)])
        self.netlist = netlist
        self.forced = forced or {}
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.drivers, self.loads = netlist.drivers_and_loads()
        self.order = self._order()
        self.values = {}
        self.run()

    def uniform(self, key):
        data = b""
        counter = 0
        while len(data) * 8 < self.width:
            data += hashlib.blake2b(f"{self.seed}:{key}:{counter}".encode(), digest_size=64).digest()
            counter += 1
        return int.from_bytes(data, "little") & self.mask

    def random(self, key):
        value = self.drawn(key)
        shift = self.width
        for index, pattern in enumerate(self.patterns):
            count = self.pattern_columns[index] if index < len(self.pattern_columns) else 16
            shift -= count
            if key in pattern:
                columns = (1 << count) - 1
                value = (value & ~(columns << shift)) | ((columns if pattern[key] else 0) << shift)
        return value & self.mask

    def drawn(self, key):
        if not self.weighted:
            return self.uniform(key)
        name = re.sub(r"\[\d+\]", "[*]", key)
        size = 2048 // self.weight_groups
        group_mask = (1 << size) - 1
        result = 0
        for group in range(self.weight_groups):
            choice = hashlib.blake2b(f"{self.seed}:{name}:weight:{group}".encode(), digest_size=8).digest()[0] % len(self.weights)
            depth, combine = self.weights[choice]
            value = self.uniform(f"{key}:{group}:0")
            for draw in range(1, depth):
                other = self.uniform(f"{key}:{group}:{draw}")
                value = value & other if combine == "and" else value | other
            result |= (value & group_mask) << (group * size)
        # Columns beyond the weighted groups, which patterns overwrite
        return result | (self.uniform(f"{key}:rest") >> 2048 << 2048)

    def cell(self, inst):
        return self.cells.get(inst.master)

    def kind(self, inst):
        cell = self.cell(inst)
        return "macro" if cell is None else cell.kind

    def _order(self):
        netlist = self.netlist
        waiting = {}
        ready = []
        users = {}
        for inst in netlist.instances.values():
            if self.kind(inst) != "comb":
                continue
            inputs = [net for pin, net in inst.pins.items() if inst.directions[pin] == "in" and net is not None]
            count = 0
            for net in set(inputs):
                driver = self.drivers.get(net)
                if driver is not None and driver[0] != "port" and self.kind(netlist.instances[driver[0]]) == "comb":
                    users.setdefault(net, []).append(inst.name)
                    count += 1
            waiting[inst.name] = count
            if count == 0:
                ready.append(inst.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin, net in netlist.instances[name].pins.items():
                if netlist.instances[name].directions[pin] != "out":
                    continue
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(waiting):
            raise RuntimeError("combinational loop in the netlist")
        return order

    def cut_values(self):
        values = {self.netlist.const[0]: 0, self.netlist.const[1]: self.mask}
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "in" and net is not None:
                values[net] = self.random(f"port:{port}")
        for inst in self.netlist.instances.values():
            kind = self.kind(inst)
            if kind == "comb":
                continue
            cell = self.cell(inst)
            for pin, net in inst.pins.items():
                if inst.directions[pin] != "out" or net is None:
                    continue
                if kind == "ff":
                    key = f"reg:{register_key(inst.name)}"
                    state = self.forced[key] if key in self.forced else self.random(key)
                    v = {cell.state[0]: state, cell.state[1]: self.mask ^ state}
                    values[net] = eval(cell.outputs[pin], {"v": v, "M": self.mask})
                else:
                    values[net] = self.random(f"{kind}:{plain(inst.name)}/{pin}")
        return values

    def run(self):
        values = self.cut_values()
        for net in range(len(self.netlist.net_names)):
            if net not in values and net not in self.drivers:
                values[net] = self.random(f"undriven:{self.netlist.net_names[net]}")
        self.values = values
        for name in self.order:
            self.evaluate(self.netlist.instances[name], values)

    def evaluate(self, inst, values):
        cell = self.cell(inst)
        pin_values = {pin: values[net] for pin, net in inst.pins.items() if inst.directions[pin] == "in" and net is not None}
        for pin in cell.inputs:
            pin_values.setdefault(pin, 0)
        for pin, value in cell.evaluate(pin_values, self.mask).items():
            net = inst.pins.get(pin)
            if net is not None:
                values[net] = value

    def sinks(self, values=None):
        """Every functional endpoint by its name: register next states, macro
        and clock gate inputs, and output ports."""
        values = self.values if values is None else values
        result = {}
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "out":
                result[f"port:{port}"] = values[net] if net is not None else 0
        for inst in self.netlist.instances.values():
            kind = self.kind(inst)
            if kind == "comb":
                continue
            if kind == "ff":
                cell = self.cell(inst)
                v = {pin: values[net] for pin, net in inst.pins.items() if net is not None and inst.directions[pin] == "in"}
                for pin, level in FUNCTIONAL_HOLD.items():
                    if pin in cell.inputs:
                        v[pin] = self.mask if level else 0
                for pin in cell.inputs:
                    v.setdefault(pin, 0)
                result[f"reg:{register_key(inst.name)}"] = eval(cell.next_state, {"v": v, "M": self.mask})
            else:
                for pin, net in inst.pins.items():
                    if inst.directions[pin] == "in" and pin not in FUNCTIONAL_HOLD:
                        result[f"{kind}:{plain(inst.name)}/{pin}"] = values[net] if net is not None else 0
        return result

    def sink_pins(self):
        """Each sink's pins: a register's data pins, another cell's input."""
        result = {}
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "out":
                result[f"port:{port}"] = [("port", port)]
        for inst in self.netlist.instances.values():
            kind = self.kind(inst)
            if kind == "comb":
                continue
            if kind == "ff":
                cell = self.cell(inst)
                data = [pin for pin in cell.inputs if pin not in cell.clock_pins and pin not in FUNCTIONAL_HOLD and pin != "SI"]
                result[f"reg:{register_key(inst.name)}"] = [(inst.name, pin) for pin in data]
            else:
                for pin in inst.pins:
                    if inst.directions[pin] == "in" and pin not in FUNCTIONAL_HOLD:
                        result[f"{kind}:{plain(inst.name)}/{pin}"] = [(inst.name, pin)]
        return result


def cone(netlist, simulation, nets):
    """Combinational cells in the fan-in of the nets, up to cut points."""
    seen = set()
    stack = list(nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        driver = simulation.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = netlist.instances[driver[0]]
        if simulation.kind(inst) != "comb":
            continue
        seen.add(inst.name)
        for pin, input_net in inst.pins.items():
            if inst.directions[pin] == "in" and input_net is not None:
                stack.append(input_net)
    return seen


def liberty_files(platform_dir, corner="TT", vts=("L", "R", "SL"), extra=()):
    import glob
    paths = []
    for vt in vts:
        tag = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt]
        paths += sorted(glob.glob(f"{platform_dir}/lib/NLDM/asap7sc7p5t_*_{tag}_{corner}_nldm_2*.lib*"))
    return paths + list(extra)


def counterexample(log_text, simulations):
    """The input pattern of the first failing output in a log of ABC's cec,
    as cut point keys of the simulation with their values: a register's
    state, a port's or a macro pin's value."""
    match = re.search(r"^Input pattern:\s*(.*)$", log_text, re.MULTILINE)
    if not match:
        return None
    registers = {}
    for simulation in simulations:
        for inst in simulation.netlist.instances.values():
            if simulation.kind(inst) == "ff":
                registers.setdefault(register_key(inst.name), simulation.cells[inst.master])
    pattern = {}
    for item in match.group(1).split():
        name, _, value = item.rpartition("=")
        value = int(value)
        if name.startswith("q."):
            register, _, pin = name[2:].rpartition(".")
            cell = registers.get(register)
            if cell is None:
                continue
            state = {cell.state[0]: 0, cell.state[1]: 1}
            output = eval(cell.outputs[pin], {"v": state, "M": 1})
            pattern[f"reg:{register}"] = value ^ output
        elif name.startswith("port."):
            pattern[f"port:{name[5:]}"] = value
        else:
            kind, _, rest = name.partition(".")
            pattern[f"{kind}:{rest}"] = value
    return pattern


# PROOF VIEW
def _escaped(name):
    return "\\" + name + " "


def write_proof_view(simulation, path, module, extra_inputs=(), extra_outputs=(), only_outputs=None):
    """The netlist as Verilog for Yosys's equivalence commands, cut at its
    registers: a register's output is an input named after the register and
    its data pin an output, macro and clock gate outputs are inputs and their
    pins outputs, all named after their pins, so that equiv_make pairs them
    across two netlists and each point is a combinational proof. Every other
    net takes a name private to this view."""
    netlist = simulation.netlist
    names = {}
    inputs = []
    outputs = []
    assigns = []
    for port, (direction, net) in netlist.ports.items():
        if direction == "in":
            inputs.append(f"port.{port}")
            if net is not None:
                names[net] = f"port.{port}"
    for inst in netlist.instances.values():
        kind = simulation.kind(inst)
        if kind == "comb":
            continue
        for pin, net in inst.pins.items():
            if net is None or inst.directions[pin] != "out":
                continue
            name = f"q.{register_key(inst.name)}.{pin}" if kind == "ff" else f"{kind}.{plain(inst.name)}/{pin}"
            names[net] = name
            inputs.append(name)
    known = set(inputs)
    for name in extra_inputs:
        if name not in known:
            inputs.append(name)
            known.add(name)
    for value, net in netlist.const.items():
        names[net] = f"{module}.const{value}"

    def net_name(net):
        if net is None:
            return f"{module}.const0"
        if net not in names:
            names[net] = f"{module}.n{net}"
        return names[net]

    body = []
    for port, (direction, net) in netlist.ports.items():
        if direction == "out":
            outputs.append(f"port.{port}")
            assigns.append((f"port.{port}", net_name(net)))
    for inst in netlist.instances.values():
        kind = simulation.kind(inst)
        if kind == "comb":
            connections = ", ".join(f".{pin}({_escaped(net_name(net))})" for pin, net in inst.pins.items() if net is not None)
            body.append(f"  {inst.master} {_escaped(module + '.cell.' + plain(inst.name))}({connections});")
        elif kind == "ff":
            cell = simulation.cells[inst.master]
            for pin in cell.inputs:
                if pin in cell.clock_pins or pin in FUNCTIONAL_HOLD or pin == "SI":
                    continue
                sink = f"d.{register_key(inst.name)}.{pin}"
                outputs.append(sink)
                assigns.append((sink, net_name(inst.pins.get(pin))))
        else:
            for pin, net in inst.pins.items():
                if inst.directions[pin] == "in" and pin not in FUNCTIONAL_HOLD:
                    sink = f"sink.{kind}.{plain(inst.name)}/{pin}"
                    outputs.append(sink)
                    assigns.append((sink, net_name(net)))

    if only_outputs is not None:
        outputs = [name for name in outputs if name in only_outputs]
        assigns = [(target, source) for target, source in assigns if target in only_outputs]
    present = set(outputs)
    for name in extra_outputs:
        if name not in present:
            outputs.append(name)
            present.add(name)
            assigns.append((name, f"{module}.const0"))

    inputs = sorted(inputs)
    outputs = sorted(outputs)
    with open(path, "w") as stream:
        stream.write(f"module {module}({', '.join(_escaped(name) for name in inputs + outputs)});\n")
        for name in inputs:
            stream.write(f"  input {_escaped(name)};\n")
        for name in outputs:
            stream.write(f"  output {_escaped(name)};\n")
        declared = set(inputs) | set(outputs)
        for name in sorted(set(names.values()) - declared):
            stream.write(f"  wire {_escaped(name)};\n")
        stream.write(f"  assign {_escaped(module + '.const0')} = 1'b0;\n")
        stream.write(f"  assign {_escaped(module + '.const1')} = 1'b1;\n")
        for target, source in assigns:
            stream.write(f"  assign {_escaped(target)} = {_escaped(source)};\n")
        stream.write("\n".join(body) + "\nendmodule\n")


def proof_outputs(simulation):
    """The outputs that write_proof_view gives a netlist."""
    names = [f"port.{port}" for port, (direction, net) in simulation.netlist.ports.items() if direction == "out"]
    for inst in simulation.netlist.instances.values():
        kind = simulation.kind(inst)
        if kind == "comb":
            continue
        if kind == "ff":
            cell = simulation.cells[inst.master]
            names.extend(f"d.{register_key(inst.name)}.{pin}" for pin in cell.inputs
                         if pin not in cell.clock_pins and pin not in FUNCTIONAL_HOLD and pin != "SI")
        else:
            names.extend(f"sink.{kind}.{plain(inst.name)}/{pin}" for pin, net in inst.pins.items()
                         if inst.directions[pin] == "in" and pin not in FUNCTIONAL_HOLD)
    return names


def proof_inputs(simulation):
    """The inputs that write_proof_view gives a netlist."""
    names = [f"port.{port}" for port, (direction, net) in simulation.netlist.ports.items() if direction == "in"]
    for inst in simulation.netlist.instances.values():
        kind = simulation.kind(inst)
        if kind == "comb":
            continue
        for pin, net in inst.pins.items():
            if net is not None and inst.directions[pin] == "out":
                names.append(f"q.{register_key(inst.name)}.{pin}" if kind == "ff" else f"{kind}.{plain(inst.name)}/{pin}")
    return names
