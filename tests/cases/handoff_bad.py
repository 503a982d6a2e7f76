import os
import re
import shutil
import sys


# CHANGED HAND-OFF FOLDER
# Every file is a hard link into the built folder except the changed netlist,
# which is written as a new file, so the built folder stays as it was.
def changed_folder(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in sorted(os.listdir(source)):
        if name == "fcp_bank.spef":
            continue
        os.link(os.path.join(source, name), os.path.join(target, name))

    # One cell of the top's netlist swapped from LVT to RVT, at the same size
    netlist = os.path.join(target, "visor_fcp.v")
    with open(netlist) as stream:
        text = stream.read()
    found = re.search(r"^ (\w+)_ASAP7_75t_L (\S+) \(", text, re.MULTILINE)
    if found is None:
        raise SystemExit(f"handoff_bad: {netlist} has no LVT cell to swap")
    swapped = text[:found.start()] + f" {found.group(1)}_ASAP7_75t_R {found.group(2)} (" + text[found.end():]
    os.unlink(netlist)
    with open(netlist, "w") as stream:
        stream.write(swapped)
    print(f"handoff_bad: {found.group(2)} swapped to {found.group(1)}_ASAP7_75t_R, fcp_bank.spef left out")


# MOVED PINS
def moved_pins(source, target):
    with open(source) as stream:
        lines = stream.read().splitlines()
    changed = []
    for line in lines:
        cells = line.split()
        if cells and cells[0] == "``scan_en``":
            continue
        if cells and cells[0] == "``hdr_data[5]``":
            x = cells[3]
            line = line.replace(f" {x} ", f" {float(x) + 0.048:.3f} ", 1)
        if cells and cells[0] == "``ccr_valid``":
            layer = cells[3]
            line = line.replace(f" {layer} ", " M8 " if layer != "M8" else " M6 ", 1)
        changed.append(line)
    with open(target, "w") as stream:
        stream.write("\n".join(changed) + "\n")
    print("handoff_bad: hdr_data[5] one M5 track east, ccr_valid on another layer, scan_en left out")


if __name__ == "__main__":
    kind, source, target = sys.argv[1:4]
    {"folder": changed_folder, "pins": moved_pins}[kind](source, target)
