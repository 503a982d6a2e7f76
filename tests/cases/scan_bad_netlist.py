import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUS_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")


class Netlist:
    def __init__(self, path, module_name, partition_path=None):
        with open(path) as handle:
            self.text = handle.read()
        modules = scan_chains.Reader(self.text).modules()
        self.module = modules[module_name]
        directions = scan_chains.lef_directions(scan_chains.default_lefs())
        submodules = {}
        self.partition = None
        if partition_path:
            partition, partition_module, _, _ = scan_chains.partition_records(partition_path, directions, [])
            submodules[scan_chains.PARTITION_MASTER] = partition_module
            self.partition = partition
        self.design = scan_chains.Design(self.module, directions, submodules)
        self.connections = {name: pins for _, name, pins in self.module.instances}

    def chains(self, count):
        owner = {}
        return [scan_chains.trace_chain(self.design, index, self.partition, [], owner)["flops"]
                for index in range(count)]

    def net_at(self, instance, pin):
        bits = self.connections[instance][pin]
        if len(bits) != 1:
            raise SystemExit(f"{instance}.{pin} is not a single bit")
        return bits[0]

    def render(self, bit):
        if bit.startswith("'"):
            raise SystemExit(f"cannot move a constant ({bit})")
        match = BUS_BIT.match(bit)
        if SIMPLE_NAME.match(bit) or (match and match.group(1) in self.module.buses):
            return bit
        return "\\" + bit + " "

    def statement(self, instance):
        # A plain name with a $ may still be written escaped.
        for written in (self.render(instance).rstrip(), "\\" + instance):
            match = re.search(r"^ *\S+ +" + re.escape(written) + r"\s*\(", self.text, re.MULTILINE)
            if match:
                return match.start(), self.text.index(");", match.end()) + 2
        raise SystemExit(f"no instance {instance} in the netlist")

    def connect(self, instance, pin, expression):
        start, end = self.statement(instance)
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({expression})", self.text[start:end])
        if count != 1:
            raise SystemExit(f"{instance} has no pin {pin}")
        self.text = self.text[:start] + body + self.text[end:]

    def move(self, instance, pin, bit):
        self.connect(instance, pin, self.render(bit))

    def end_pin(self, chain):
        """The input of the buffer that drives scan_out[chain]."""
        net = self.design.port_net(f"scan_out[{chain}]")
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1 or not scan_chains.PASS_THROUGH.match(self.design.masters[drivers[0][0]]):
            raise SystemExit(f"scan_out[{chain}] has no port buffer")
        return drivers[0][0], "A"

    def entry(self, chains, chain, position):
        """The pin through which the element at a chain position is reached."""
        if position < len(chains[chain]):
            return chains[chain][position], "SI"
        return self.end_pin(chain)

    def swap(self, chains, first, second):
        """Exchange two flops, each given as (chain, position)."""
        pins = [self.entry(chains, *first), self.entry(chains, *second),
                self.entry(chains, first[0], first[1] + 1), self.entry(chains, second[0], second[1] + 1)]
        nets = [self.net_at(*pin) for pin in pins]
        self.move(*pins[0], nets[1])
        self.move(*pins[1], nets[0])
        self.move(*pins[2], nets[3])
        self.move(*pins[3], nets[2])

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.text)


# BANK CASES
# Chain 2 loses its shift path at flop 100, and chain 5 skips flop 200.
def broken_chains(netlist):
    chains = netlist.chains(scan_chains.PARTITION_CHAINS)
    netlist.connect(chains[2][100], "SI", "1'b0")
    skipped = chains[5][200]
    netlist.move(*netlist.entry(chains, 5, 201), netlist.net_at(skipped, "SI"))
    netlist.connect(skipped, "SI", "1'b0")
    print(f"chain 2: SI of {chains[2][100]} tied low; chain 5: {skipped} left out")


# The first flops of chain 1 move to the end of chain 0, which then holds 801.
def long_chain(netlist):
    chains = netlist.chains(scan_chains.PARTITION_CHAINS)
    moved = scan_chains.CHAIN_MAX_FLOPS + 1 - len(chains[0])
    end_of_first = netlist.end_pin(0)
    nets = [netlist.net_at(*end_of_first), netlist.net_at(chains[1][0], "SI"), netlist.net_at(chains[1][moved], "SI")]
    netlist.move(chains[1][0], "SI", nets[0])
    netlist.move(*end_of_first, nets[2])
    netlist.move(chains[1][moved], "SI", nets[1])
    print(f"chain 0 takes {moved} flops of chain 1, {len(chains[0]) + moved} in all")


# TOP CASES
# Flop 100 of the last clk chain and flop 100 of the ring_clk chain change places.
def clock_swap(netlist):
    chains = netlist.chains(scan_chains.TOP_CHAINS)
    core = scan_chains.TOP_RING_CHAIN - 1
    netlist.swap(chains, (core, 100), (scan_chains.TOP_RING_CHAIN, 100))
    print(f"{chains[core][100]} and {chains[scan_chains.TOP_RING_CHAIN][100]} swapped")


# A clk synchronizer's first stage changes places with the last flop of another clk chain.
def synchronizer_end(netlist):
    chains = netlist.chains(scan_chains.TOP_CHAINS)
    for chain, flops in enumerate(chains[:scan_chains.TOP_RING_CHAIN]):
        for position, name in enumerate(flops):
            if scan_chains.register_of(name)[1] == "first_stage":
                other = 0 if chain != 0 else 1
                netlist.swap(chains, (chain, position), (other, len(chains[other]) - 1))
                print(f"{name} moved to the end of chain {other}")
                return
    raise SystemExit("no synchronizer first stage on a clk chain")


# The top crosses the first two scan inputs of u_bank0.
def partition_order(netlist):
    start, end = netlist.statement("u_bank0")
    body = netlist.text[start:end]
    match = re.search(r"\.scan_in\(\{([^}]*)\}\)", body)
    bits = [bit.strip() for bit in match.group(1).split(",")]
    bits[-1], bits[-2] = bits[-2], bits[-1]
    body = body[:match.start()] + ".scan_in({" + ", ".join(bits) + "})" + body[match.end():]
    netlist.text = netlist.text[:start] + body + netlist.text[end:]
    print("u_bank0 scan_in[0] and scan_in[1] crossed")


CASES = {
    "broken_chains": ("fcp_bank", broken_chains),
    "long_chain": ("fcp_bank", long_chain),
    "clock_swap": ("visor_fcp", clock_swap),
    "synchronizer_end": ("visor_fcp", synchronizer_end),
    "partition_order": ("visor_fcp", partition_order),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("partition", nargs="?")
    arguments = parser.parse_args()

    module_name, patch = CASES[arguments.case]
    if module_name == "visor_fcp" and not arguments.partition:
        raise SystemExit("top cases need the partition netlist")
    netlist = Netlist(arguments.netlist, module_name, arguments.partition)
    patch(netlist)
    netlist.write(arguments.output)


if __name__ == "__main__":
    main()
