import json
import sys

ASPECT = 2.0
CHANNEL_MAX_UM = 12.0
UTILIZATION_MAX_PCT = 48.0
PARTITIONS = {
    "u_bank0": ("north", "west", "MY"),
    "u_bank1": ("north", "east", "R0"),
    "u_bank2": ("south", "west", "R180"),
    "u_bank3": ("south", "east", "MX"),
}
WINDOW_MASTER = "fakeregfile_128x64"
NORTH_PREFIXES = ("hdr_", "upd_", "dsc_")
NORTH_LAYERS = {"M3", "M5", "M7"}
WEST_PREFIXES = ("clk", "rst_n", "ring_", "test_mode", "scan_")
EAST_PREFIXES = ("ccr_", "cca_")
TOP_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
TOP_CHAINS = 16
CHAIN_MAX_FLOPS = 800


# FACTS FROM THE DATABASE
def read_facts(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / um, rect.yMin() / um, rect.xMax() / um, rect.yMax() / um]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}
    facts["partitions"] = {}
    facts["memories"] = {}
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um / um
        if master.getName() == "fcp_bank":
            clock = inst.findITerm("clk").getBBox()
            facts["partitions"][inst.getName()] = {
                "box": box(inst.getBBox()),
                "orientation": inst.getOrient(),
                "clock_pin": [(clock.xMin() + clock.xMax()) / 2 / um, (clock.yMin() + clock.yMax()) / 2 / um],
            }
        elif master.isBlock():
            facts["memories"][inst.getName()] = {"master": master.getName(), "box": box(inst.getBBox())}
        elif master.getName().startswith(("FILL", "DECAP")):
            continue
        else:
            cell_area += area
    facts["cell_area_um2"] = cell_area

    facts["pins"] = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            facts["pins"][bterm.getName()] = None
            continue
        shape = pins[0].getBoxes()[0]
        facts["pins"][bterm.getName()] = {
            "layer": shape.getTechLayer().getName(),
            "box": box(shape),
        }

    facts["pitch"] = {}
    for name in NORTH_LAYERS:
        facts["pitch"][name] = tech.findLayer(name).getPitchX() / um
    facts["scan_flops"] = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    facts["chains"] = read_chains(block)
    return facts


# SCAN CHAINS
def next_in_chain(net, output_name):
    """The scan input or scan output that a net reaches, past buffers and inverters."""
    queue = [net]
    visited = set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        if any(bterm.getName() == output_name for bterm in net.getBTerms()):
            return "output"
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                return inst
            if inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
                queue.append(inst.findITerm("Y").getNet())
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        net = source.getNet() if source else None
    return None


def read_chains(block):
    """Each top chain from scan_in[i] to scan_out[i], or None where no stitched chain starts."""
    chains = {}
    for chain in range(TOP_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        flops = []
        seen = set()
        found = next_in_chain(net, f"scan_out[{chain}]") if net else None
        while found is not None and not isinstance(found, str) and found.getName() not in seen:
            seen.add(found.getName())
            flops.append(found)
            output = found.findITerm("QN").getNet()
            found = next_in_chain(output, f"scan_out[{chain}]") if output else None
        if not flops:
            chains[str(chain)] = None
            continue
        chains[str(chain)] = {
            "flops": len(flops),
            "clocks": sorted({str(clock_port(inst)) for inst in flops}),
            "last": flops[-1].getName(),
            "reaches_output": found == "output",
        }
    return chains


# RULES
def judge(facts):
    failures = []
    notes = []
    x0, y0, x1, y1 = facts["die"]
    width = x1 - x0
    height = y1 - y0

    if abs(width / height - ASPECT) > 0.005 * ASPECT:
        failures.append(f"outline {width:.3f} x {height:.3f} um is not 2:1")

    # Partitions in their quadrants, orientations and facing the spine
    boxes = {}
    for name, (row, column, orientation) in PARTITIONS.items():
        part = facts["partitions"].get(name)
        if part is None:
            failures.append(f"{name} is missing")
            continue
        bx0, by0, bx1, by1 = part["box"]
        boxes[name] = part["box"]
        if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1:
            failures.append(f"{name} leaves the die")
        centre_x = (bx0 + bx1) / 2
        centre_y = (by0 + by1) / 2
        if (row == "north") != (centre_y > (y0 + y1) / 2) or (column == "east") != (centre_x > (x0 + x1) / 2):
            failures.append(f"{name} is not in the {row}-{column} quadrant")
        if part["orientation"] != orientation:
            failures.append(f"{name} is placed {part['orientation']}, the plan has {orientation}")
        clock_x, clock_y = part["clock_pin"]
        spine_edge = bx0 if column == "east" else bx1
        if abs(clock_x - spine_edge) > 1.0:
            failures.append(f"{name}'s port edge does not face the spine (clk at x {clock_x:.2f} um)")
        centre_edge = by0 if row == "north" else by1
        if abs(clock_y - centre_edge) > (by1 - by0) / 2:
            failures.append(f"{name}'s clock pin lies in the half away from the die centre")

    spine = None
    if len(boxes) == 4:
        channel_west = boxes["u_bank0"][1] - boxes["u_bank2"][3]
        channel_east = boxes["u_bank1"][1] - boxes["u_bank3"][3]
        channel = max(channel_west, channel_east)
        if channel > CHANNEL_MAX_UM or min(channel_west, channel_east) < 0:
            failures.append(f"channel between partition rows is {channel:.3f} um, at most {CHANNEL_MAX_UM} allowed")
        spine = (max(boxes["u_bank0"][2], boxes["u_bank2"][2]), min(boxes["u_bank1"][0], boxes["u_bank3"][0]))
        notes.append(f"spine {spine[1] - spine[0]:.3f} um, channel {channel:.3f} um")

    # Window memories in the north part of the spine
    windows = {name: memory for name, memory in facts["memories"].items() if memory["master"] == WINDOW_MASTER}
    if len(windows) != 3:
        failures.append(f"{len(windows)} window memories, the plan has 3")
    for name, memory in windows.items():
        mx0, my0, mx1, my1 = memory["box"]
        if spine and (mx0 < spine[0] or mx1 > spine[1]):
            failures.append(f"window memory {name} leaves the spine")
        if (my0 + my1) / 2 < (y0 + y1) / 2:
            failures.append(f"window memory {name} is not in the spine's north part")

    # Pins by edge and layer
    north = {}
    for name, pin in facts["pins"].items():
        if pin is None:
            failures.append(f"pin {name} is not placed")
            continue
        px0, py0, px1, py1 = pin["box"]
        if pin["layer"] not in TOP_LAYERS:
            failures.append(f"pin {name} is on {pin['layer']}, above the top's layers")
        if name.startswith(NORTH_PREFIXES):
            if py1 < y1 - 0.001:
                failures.append(f"pin {name} is not on the north edge")
            elif spine and (px0 < spine[0] or px1 > spine[1]):
                failures.append(f"pin {name} at x {px0:.3f} um is not over the spine")
            if pin["layer"] not in NORTH_LAYERS:
                failures.append(f"pin {name} is on {pin['layer']}, not M3, M5 or M7")
            if pin["layer"] in NORTH_LAYERS:
                north.setdefault(pin["layer"], []).append(((px0 + px1) / 2, name))
        elif name.startswith(WEST_PREFIXES):
            if px0 > x0 + 0.001:
                failures.append(f"pin {name} is not on the west edge")
        elif name.startswith(EAST_PREFIXES):
            if px1 < x1 - 0.001:
                failures.append(f"pin {name} is not on the east edge")
        else:
            failures.append(f"pin {name} belongs to no edge of the plan")
    for layer, pins in north.items():
        pins.sort()
        pitch = facts["pitch"][layer]
        for (left, left_name), (right, right_name) in zip(pins, pins[1:]):
            if right - left < 2 * pitch - 0.001:
                failures.append(f"pins {left_name} and {right_name} on {layer} are closer than two tracks")

    # Scan chains, once stitched
    chains = facts.get("chains") or {}
    if not any(chains.values()):
        notes.append("scan chains are not stitched yet, so they are not judged")
    else:
        stitched = 0
        for chain, found in sorted(chains.items(), key=lambda item: int(item[0])):
            if found is None:
                failures.append(f"scan_in[{chain}] starts no chain")
                continue
            stitched += found["flops"]
            if not found["reaches_output"]:
                failures.append(f"chain {chain} does not reach scan_out[{chain}]")
            if found["flops"] > CHAIN_MAX_FLOPS:
                failures.append(f"chain {chain} holds {found['flops']} flops, over {CHAIN_MAX_FLOPS}")
            if len(found["clocks"]) != 1:
                failures.append(f"chain {chain} mixes the clocks {' and '.join(found['clocks'])}")
            elif found["clocks"][0] not in ("clk", "ring_clk"):
                failures.append(f"chain {chain} is clocked by {found['clocks'][0]}, neither clk nor ring_clk")
            if ".first_stage" in found["last"]:
                failures.append(f"chain {chain} ends on the synchronizer stage {found['last']}")
        notes.append(f"{len(chains)} chains hold {stitched} of {facts['scan_flops']} scan flops")
        if stitched != facts["scan_flops"]:
            failures.append(f"the chains hold {stitched} scan flops, the top has {facts['scan_flops']}")

    # Utilization of the top over its own region
    partition_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    memory_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["memories"].values())
    cx0, cy0, cx1, cy1 = facts["core"]
    region = (cx1 - cx0) * (cy1 - cy0) - partition_area
    utilization = 100.0 * (facts["cell_area_um2"] + memory_area) / region
    notes.append(f"top utilization {utilization:.1f}% of {region:.0f} um2")
    if utilization > UTILIZATION_MAX_PCT:
        failures.append(f"top utilization {utilization:.1f}% is over {UTILIZATION_MAX_PCT}%")
    return failures, notes


def main():
    source = sys.argv[1]
    if source.endswith(".json"):
        with open(source) as handle:
            facts = json.load(handle)
    else:
        facts = read_facts(source)
        if len(sys.argv) > 2:
            with open(sys.argv[2], "w") as handle:
                json.dump(facts, handle, indent=1)
    failures, notes = judge(facts)
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
