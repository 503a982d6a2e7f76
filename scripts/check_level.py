import argparse
import json
import re
import sys

PARTITION_MASTER = "fcp_bank"
LIMITS = {
    "fcp_bank": {"utilization_pct": 46.0, "top_layer": "M6"},
    "visor_fcp": {"utilization_pct": 48.0, "top_layer": "M7"},
}
PARTITION_COUNT = 4
SLVT_MAX_PCT = 32.0
CHANNEL_MAX_UM = 12.0
ASPECT = 2.0
SITE_UM = 0.054
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPACER_TYPES = ("CORE_SPACER",)
TAP_TYPES = ("CORE_WELLTAP",)


# FACTS FROM THE DATABASE
def read_facts(level, path, with_wires=True):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_level: {path} holds no block")
    block = chip.getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / um, rect.yMin() / um, rect.xMax() / um, rect.yMax() / um]

    facts = {
        "level": level,
        "design": block.getName(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "layers": [layer.getName() for layer in sorted(
            (layer for layer in tech.getLayers() if layer.getRoutingLevel() > 0),
            key=lambda layer: layer.getRoutingLevel())],
        "partitions": {},
    }

    # Instances by kind and threshold
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    thresholds = {}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um / um
        if master.getName() == PARTITION_MASTER:
            facts["partitions"][inst.getName()] = {
                "box": box(inst.getBBox()),
                "size": [master.getWidth() / um, master.getHeight() / um],
            }
            continue
        if master.isBlock():
            macro_area += area
            continue
        if master.getType() in SPACER_TYPES:
            continue
        cell_area += area
        if master.getType() in TAP_TYPES:
            continue
        cells += 1
        found = THRESHOLD.search(master.getName())
        if found is None:
            unknown.append(master.getName())
            continue
        thresholds[found.group(1)] = thresholds.get(found.group(1), 0) + 1
    facts["cell_area_um2"] = cell_area
    facts["macro_area_um2"] = macro_area
    facts["cells"] = cells
    facts["threshold_cells"] = thresholds
    facts["unknown_threshold_masters"] = sorted(set(unknown))

    if not with_wires:
        return facts

    # Signal wires, layer by layer
    wire_um = {}
    via_layers = {}
    nets = 0
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        nets += 1
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                wire_um.setdefault(layer, 0.0)
                last = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
                if last is not None:
                    wire_um[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / um
                last = point[:2]
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                name = f"{bottom}-{top}"
                via_layers[name] = via_layers.get(name, 0) + 1
                layer = top if layer == bottom else bottom
                wire_um.setdefault(layer, 0.0)
            elif opcode == odb.dbWireDecoder.RECT:
                wire_um.setdefault(decoder.getLayer().getName(), 0.0)
    facts["signal_nets"] = nets
    facts["routed_nets"] = routed
    facts["wire_um"] = wire_um
    facts["vias"] = via_layers

    # Supply wires and pins
    supply = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    supply.update([via.getBottomLayer().getName(), via.getTopLayer().getName()])
                else:
                    supply.add(shape.getTechLayer().getName())
    facts["supply_layers"] = sorted(supply)
    pins = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.add(shape.getTechLayer().getName())
    facts["pin_layers"] = sorted(pins)
    return facts


def load(level, source, with_wires=True):
    if source.endswith(".json"):
        with open(source) as handle:
            facts = json.load(handle)
        if facts.get("level") != level:
            raise SystemExit(f"check_level: {source} holds facts of {facts.get('level')}, not {level}")
        return facts
    return read_facts(level, source, with_wires)


# RULES
def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return [max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])]


def slvt_share(facts):
    return 100.0 * facts["threshold_cells"].get("SL", 0) / facts["cells"] if facts["cells"] else None


def judge_outline(facts, judge):
    x0, y0, x1, y1 = facts["die"]
    width = x1 - x0
    height = y1 - y0
    judge(abs(width - ASPECT * height) <= SITE_UM, "outline",
          f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, limit 2:1 within one site")

    # Channels between the partition rows
    boxes = {name: part["box"] for name, part in facts["partitions"].items()}
    missing = [name for name in ("u_bank0", "u_bank1", "u_bank2", "u_bank3") if name not in boxes]
    if missing or len(boxes) != PARTITION_COUNT:
        judge(False, "partitions", f"found {sorted(boxes)}, the plan has u_bank0 to u_bank3")
        return
    for side, north, south in (("west", "u_bank0", "u_bank2"), ("east", "u_bank1", "u_bank3")):
        channel = boxes[north][1] - boxes[south][3]
        judge(0.0 <= channel <= CHANNEL_MAX_UM, f"channel_{side}",
              f"{north} to {south} {channel:.3f} um, limit {CHANNEL_MAX_UM} um")
    spine = min(boxes["u_bank1"][0], boxes["u_bank3"][0]) - max(boxes["u_bank0"][2], boxes["u_bank2"][2])
    judge.note(f"spine {spine:.3f} um between the partition columns, the top's own region, "
               "which the channel limit does not cover")


def judge_utilization(level, facts, judge):
    limit = LIMITS[level]["utilization_pct"]
    footprint = sum(area(overlap(part["box"], facts["core"])) for part in facts["partitions"].values())
    region = area(facts["core"]) - footprint
    used = facts["cell_area_um2"] + facts["macro_area_um2"]
    if region <= 0:
        judge(False, "utilization", f"no core is left outside the partitions ({region:.0f} um2)")
        return
    utilization = 100.0 * used / region
    detail = (f"{utilization:.2f}% (cells {facts['cell_area_um2']:.0f} um2, macros "
              f"{facts['macro_area_um2']:.0f} um2, core {area(facts['core']):.0f} um2")
    if footprint:
        detail += f" less partitions {footprint:.0f} um2"
    # A partition is sized to its routed area, so it must land within one
    # point of its target. The top's region is set by the partition outline
    # and the 2:1 die, so only its ceiling counts.
    if facts["partitions"]:
        judge(utilization <= limit, "utilization", f"{detail}), limit {limit}%")
        if utilization < limit - 2.0:
            judge.note(f"utilization is {limit - utilization:.1f} points below the plan's {limit}%")
    else:
        judge(abs(utilization - limit) <= 1.0, "utilization", f"{detail}), target {limit}% within one point")


def judge_threshold(facts, judge, item, name):
    if facts["unknown_threshold_masters"]:
        judge(False, item, f"no threshold in the names {facts['unknown_threshold_masters'][:4]}")
        return
    share = slvt_share(facts)
    if share is None:
        judge(False, item, f"{name} has no standard cells")
        return
    counts = ", ".join(f"{kind} {facts['threshold_cells'].get(kind, 0)}" for kind in ("SL", "L", "R"))
    judge(share <= SLVT_MAX_PCT, item, f"{name} {share:.2f}% SLVT of {facts['cells']} cells ({counts}), limit {SLVT_MAX_PCT}%")


def judge_block_threshold(facts, bank, judge):
    if bank["unknown_threshold_masters"] or facts["unknown_threshold_masters"] or not bank["cells"]:
        judge(False, "slvt_share_block", "a level's thresholds could not be read")
        return
    slvt = facts["threshold_cells"].get("SL", 0) + PARTITION_COUNT * bank["threshold_cells"].get("SL", 0)
    cells = facts["cells"] + PARTITION_COUNT * bank["cells"]
    share = 100.0 * slvt / cells
    judge(share <= SLVT_MAX_PCT, "slvt_share_block",
          f"top and four partitions {share:.2f}% SLVT ({slvt} of {cells} cells), limit {SLVT_MAX_PCT}%")


def judge_partition_views(facts, bank, judge):
    die = bank["die"]
    size = [die[2] - die[0], die[3] - die[1]]
    sizes = {tuple(round(value, 3) for value in part["size"]) for part in facts["partitions"].values()}
    judge(sizes == {tuple(round(value, 3) for value in size)}, "partition_outline",
          f"partition cell {sorted(sizes)} um in the top, partition database {size[0]:.3f} x {size[1]:.3f} um")


def judge_layers(level, facts, judge):
    limit = LIMITS[level]["top_layer"]
    order = facts["layers"]
    highest = order.index(limit)
    nets = facts["signal_nets"]
    routed = facts["routed_nets"]
    judge(nets > 0 and routed == nets, "signal_wires",
          f"{routed} of {nets} signal nets with two or more pins carry routed wires")

    used = set(facts["wire_um"]) | {layer for name in facts["vias"] for layer in name.split("-")}
    above = sorted((layer for layer in used | set(facts["supply_layers"]) | set(facts["pin_layers"])
                    if layer not in order or order.index(layer) > highest), key=lambda layer: (layer not in order, layer))
    lengths = ", ".join(f"{layer} {facts['wire_um'][layer]:.0f}" for layer in order if layer in facts["wire_um"])
    detail = (f"signal wires um: {lengths or 'none'}; supply on {'/'.join(facts['supply_layers']) or 'none'}; "
              f"pins on {'/'.join(facts['pin_layers']) or 'none'}; limit M1 to {limit}")
    if above:
        detail = f"{'/'.join(above)} used above {limit}; " + detail
    judge(not above, "routing_layers", detail)


class Judge:
    def __init__(self):
        self.failures = 0
        self.notes = []

    def __call__(self, ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item:<20} {detail}")
        if not ok:
            self.failures += 1

    def note(self, text):
        self.notes.append(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LIMITS))
    parser.add_argument("database", help="the level's database, or its facts as JSON")
    parser.add_argument("--bank", help="the partition's database or facts, for the whole block")
    parser.add_argument("--facts", help="write the facts read from the database here")
    options = parser.parse_args()

    facts = load(options.level, options.database)
    if options.facts:
        with open(options.facts, "w") as handle:
            json.dump(facts, handle, indent=1, sort_keys=True)

    judge = Judge()
    if options.level == "visor_fcp":
        if not options.bank:
            raise SystemExit("check_level: the top needs --bank for the whole block's SLVT share")
        bank = load("fcp_bank", options.bank, with_wires=False)
        judge_outline(facts, judge)
        judge_partition_views(facts, bank, judge)
        judge_utilization(options.level, facts, judge)
        judge_threshold(facts, judge, "slvt_share", "top")
        judge_block_threshold(facts, bank, judge)
    else:
        die = facts["die"]
        judge.note(f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; the 2:1 ratio and the channels are the top's")
        judge_utilization(options.level, facts, judge)
        judge_threshold(facts, judge, "slvt_share", "partition")
    judge_layers(options.level, facts, judge)

    judge.note("utilization counts standard cells with taps and tie cells and macros, without fill and decap; "
               "the SLVT share counts standard cells without fill, decap and taps")
    for note in judge.notes:
        print(f"note: {note}")
    verdict = "FAIL" if judge.failures else "PASS"
    print(f"LEVEL CHECK {verdict} {options.level} {options.database}")
    sys.exit(1 if judge.failures else 0)


if __name__ == "__main__":
    main()
