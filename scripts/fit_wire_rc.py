"""Fit the pre-route wire estimate to the extraction of routed databases.

Each level contributes its routed DEF, the flow's extraction of it, and two
placement estimates of the same database written with unit capacitance, one
for horizontal and one for vertical wire, which give each net's Steiner
length in both directions. The script writes the Tcl that the flow sources in
every stage before routing.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M3", "M5", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
VIA_NAME = re.compile(r"^VIA(\d)(\d)")


# ROUTED DEF
def routed_lengths(path):
    lengths = {}
    vias = {}
    scale = None
    in_nets = False
    net = None
    layer = None
    previous = None
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                net = tokens[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                vias[net] = dict.fromkeys(CUTS, 0)
                layer = None
                continue
            position = 0
            while position < len(tokens):
                token = tokens[position]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[position + 1]
                    previous = None
                    position += 2
                    continue
                if token == "(":
                    end = tokens.index(")", position)
                    values = tokens[position + 1:end]
                    if layer is None:
                        # A connection (instance and pin), before the wiring.
                        position = end + 1
                        continue
                    if previous is None:
                        point = (float(values[0]), float(values[1]))
                    else:
                        x = previous[0] if values[0] == "*" else float(values[0])
                        y = previous[1] if values[1] == "*" else float(values[1])
                        point = (x, y)
                        if layer in lengths[net]:
                            lengths[net][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                    previous = point
                    position = end + 1
                    continue
                if token == "RECT":
                    # A patch of metal, not wire length.
                    end = tokens.index(")", position)
                    position = end + 1
                    continue
                match = VIA_NAME.match(token)
                if match and net is not None:
                    cut = "V" + match.group(1)
                    if cut in vias[net]:
                        vias[net][cut] += 1
                position += 1
    return lengths, vias


# SPEF
def spef_totals(path, with_resistance=True):
    names = {}
    capacitance = {}
    resistance = {}
    c_scale = 1.0
    r_scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                    key, name = line.split()
                    names[key] = name.replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                capacitance[net] = float(total) * c_scale
                resistance[net] = 0.0
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if line.startswith("*"):
                section = None if not line.startswith("*RES") else section
                continue
            if section == "res" and with_resistance and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3]) * r_scale
    return capacitance, resistance


def nonnegative_fit(matrix, target):
    # Active-set least squares on a handful of columns.
    free = list(range(matrix.shape[1]))
    while True:
        solution = np.zeros(matrix.shape[1])
        if free:
            solution[free] = np.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
        negative = [i for i in free if solution[i] < 0]
        if not negative:
            return solution
        free.remove(min(negative, key=lambda i: solution[i]))


def summary(name, predicted, measured):
    total = measured.sum()
    error = (predicted.sum() - total) / total * 100
    relative = np.abs(predicted - measured) / np.maximum(measured, 1e-9)
    large = measured > np.percentile(measured, 90)
    print(f"{name}: total {predicted.sum():.1f} against {total:.1f} ({error:+.1f}%), "
          f"median error on the largest tenth of nets {np.median(relative[large]) * 100:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "DEF", "SPEF", "H_SPEF", "V_SPEF"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows_layer = []
    rows_via = []
    rows_steiner = []
    caps = []
    ress = []
    levels = []
    for name, def_path, spef_path, h_path, v_path in arguments.level:
        lengths, vias = routed_lengths(def_path)
        capacitance, resistance = spef_totals(spef_path)
        h_length, _ = spef_totals(h_path, with_resistance=False)
        v_length, _ = spef_totals(v_path, with_resistance=False)
        count = 0
        for net, per_layer in lengths.items():
            if net not in capacitance or net not in h_length or net not in v_length:
                continue
            if sum(per_layer.values()) <= 0:
                continue
            rows_layer.append([per_layer[layer] for layer in LAYERS])
            rows_via.append([vias[net][cut] for cut in CUTS])
            rows_steiner.append([h_length[net], v_length[net]])
            caps.append(capacitance[net])
            ress.append(resistance[net])
            levels.append(name)
            count += 1
        print(f"{name}: {count} routed nets matched in the extraction and both estimates")
        if count == 0:
            sys.exit(f"fit_wire_rc: no nets of {name} matched")

    layer_matrix = np.array(rows_layer)
    via_matrix = np.array(rows_via, dtype=float)
    steiner = np.array(rows_steiner)
    caps = np.array(caps)
    ress = np.array(ress)
    levels = np.array(levels)

    # PER-LAYER CAPACITANCE AND RESISTANCE
    layer_cap = nonnegative_fit(layer_matrix, caps)
    layer_res = nonnegative_fit(np.hstack([layer_matrix, via_matrix]), ress)
    via_res = layer_res[len(LAYERS):]
    layer_res = layer_res[:len(LAYERS)]

    # PLACEMENT ESTIMATE BY DIRECTION
    # Capacitance is fitted to each net's Steiner length in both directions.
    # Resistance is one value for both directions, fitted on nets of 50 um
    # and more, where the wire counts next to the driver. Fitted by direction
    # it gave one level 0.087 kohm/um vertically, more than any layer has.
    # Shorter nets are mostly vias, which the estimate does not have.
    direction_cap = nonnegative_fit(steiner, caps)
    long_nets = steiner.sum(axis=1) >= 50.0
    detour = layer_matrix[long_nets].sum() / steiner[long_nets].sum()
    common_res = nonnegative_fit(steiner[long_nets].sum(axis=1, keepdims=True), ress[long_nets])[0]
    direction_res = np.array([common_res, common_res])

    print("layer  cap fF/um  res kohm/um  routed um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:5s}  {layer_cap[index]:.5f}    {layer_res[index]:.6f}   {layer_matrix[:, index].sum():.0f}")
    print("cut  res kohm")
    for index, cut in enumerate(CUTS):
        print(f"{cut:4s} {via_res[index]:.6f}")
    print(f"placement estimate: horizontal {direction_cap[0]:.5f} fF/um {direction_res[0]:.6f} kohm/um, "
          f"vertical {direction_cap[1]:.5f} fF/um {direction_res[1]:.6f} kohm/um")
    print(f"routed length over Steiner length, nets of 50 um and more: {detour:.3f}")

    for name in dict.fromkeys(levels):
        rows = levels == name
        summary(f"{name} capacitance, layer fit", layer_matrix[rows] @ layer_cap, caps[rows])
        summary(f"{name} capacitance, placement fit", steiner[rows] @ direction_cap, caps[rows])
        rows = rows & long_nets
        summary(f"{name} resistance of nets of 50 um and more, placement fit", steiner[rows] @ direction_res, ress[rows])

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/fit_wire_rc.py from the routed databases and\n")
        handle.write("# extraction named in flow/wire_fit.mk. Do not edit by hand.\n\n")
        handle.write("# LAYERS\n")
        for index, layer in enumerate(LAYERS):
            if layer_matrix[:, index].sum() <= 0:
                continue
            handle.write(f"set_layer_rc -layer {layer} -resistance {layer_res[index]:.6e} -capacitance {layer_cap[index]:.6e}\n")
        handle.write("\n# VIAS\n")
        for index, cut in enumerate(CUTS):
            if via_res[index] > 0 and via_matrix[:, index].sum() > 0:
                handle.write(f"set_layer_rc -via {cut} -resistance {via_res[index]:.6e}\n")
        handle.write("\n# PLACEMENT ESTIMATE\n")
        handle.write(f"set_wire_rc -signal -h_resistance {direction_res[0]:.6e} -h_capacitance {direction_cap[0]:.6e} "
                     f"-v_resistance {direction_res[1]:.6e} -v_capacitance {direction_cap[1]:.6e}\n")


if __name__ == "__main__":
    main()
