import os
import sys

ROW_HEIGHT = 270
SITE = 54


def component(name, master, x, y, orientation="N", status="PLACED"):
    return (name, master, x, y, orientation, status)


# BASE PARTITION
def base_components():
    cells = [
        component("u_arbiter.grant_lookup$_DFF_P_", "SDFHx1_ASAP7_75t_R", 10800, 2160),
        component("u_arbiter.grant_insert$_DFF_P_", "SDFHx1_ASAP7_75t_R", 12960, 2160),
        component("u_arbiter._101_", "NAND2xp5_ASAP7_75t_R", 15120, 2160),
        component("u_arbiter._102_", "AO21x1_ASAP7_75t_R", 15552, 2160),
        component("u_arbiter._103_", "INVx1_ASAP7_75t_R", 16200, 2160),
        component("u_queue.count\\[0\\]$_SDFF_PN0_", "SDFHx1_ASAP7_75t_L", 10800, 2430, "FS"),
        component("u_queue.count\\[1\\]$_SDFF_PN0_", "SDFHx1_ASAP7_75t_L", 12960, 2430, "FS"),
        component("u_queue._201_", "BUFx2_ASAP7_75t_L", 15120, 2430, "FS"),
        component("u_queue._202_", "OA21x2_ASAP7_75t_R", 15552, 2430, "FS"),
        component("hold1", "BUFx2_ASAP7_75t_R", 16200, 2430, "FS"),
        component("clkbuf_leaf_3_clk", "BUFx4_ASAP7_75t_SL", 17280, 2700),
        component("u_slice0.u_memory", "fakeram_256x128", 40000, 20000, "N", "FIXED"),
    ]
    taps = [component(f"TAP_TAPCELL_ROW_{row}_{row}", "TAPCELL_ASAP7_75t_L", 1080, 2160 + row * ROW_HEIGHT,
                      "N" if row % 2 == 0 else "FS", "FIXED") for row in range(4)]
    fill = [component(f"FILLER_{row}_{column}", "DECAPx10_ASAP7_75t_R" if column % 2 else "FILLERxp5_ASAP7_75t_R",
                      20000 + column * 600, 2160 + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS")
            for row in range(3) for column in range(4)]
    return cells + taps + fill


# ECO REVISIONS
def hold_buffers(count):
    return [component(f"hold_eco_{index}", "HB4xp67_ASAP7_75t_R", 1080 + (index % 400) * 108,
                      40000 + (index // 400) * ROW_HEIGHT) for index in range(count)]


def with_changes(base, moved=(), resized=(), swapped=(), removed=()):
    result = []
    for name, master, x, y, orientation, status in base:
        if name in removed:
            continue
        if name in moved:
            x += moved[name]
        if name in resized:
            master = resized[name]
        if name in swapped:
            master = swapped[name]
        result.append((name, master, x, y, orientation, status))
    return result


def at_bound(base):
    revision = with_changes(
        base,
        moved={"u_arbiter._101_": SITE, "u_queue.count\\[1\\]$_SDFF_PN0_": -2 * SITE},
        resized={"u_queue._201_": "BUFx3_ASAP7_75t_L", "FILLER_0_1": "DECAPx6_ASAP7_75t_R"},
        swapped={"u_arbiter._102_": "AO21x1_ASAP7_75t_SL", "u_queue._202_": "OA21x2_ASAP7_75t_SL",
                 "FILLER_1_0": "FILLERxp5_ASAP7_75t_L"},
        removed={"hold1", "FILLER_2_2", "FILLER_2_3"},
    )
    fill = [component(f"FILLER_eco_{index}", "FILLER_ASAP7_75t_R", 30000 + index * 108, 2700)
            for index in range(5)]
    return revision + hold_buffers(397) + fill


def at_bound_list(revision):
    rows = [("u_arbiter._101_", "moved", "makes room for the aging count at the arbiter"),
            ("u_queue.count[1]$_SDFF_PN0_", "moved", "makes room for the aging count at the queue"),
            ("u_queue._201_", "resized", "drives the new compare select"),
            ("u_arbiter._102_", "swapped", "setup on the insert grant"),
            ("u_queue._202_", "swapped", "setup on the insert grant"),
            ("hold1", "removed", "its load was removed with the old grant logic")]
    rows += [(name, "added", "hold at FF on the aging count")
             for name, master, *_ in revision if name.startswith("hold_eco_")]
    return rows


# FILE WRITERS
def write_def(path, components, declared=None, with_section=True):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN fcp_bank ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 230500 122040 ) ;"]
    if with_section:
        lines.append(f"COMPONENTS {len(components) if declared is None else declared} ;")
        for index, (name, master, x, y, orientation, status) in enumerate(components):
            # Some writers break an entry over lines, and the reader must take both forms
            if index % 7 == 3:
                lines.append(f"    - {name} {master}\n      + SOURCE DIST\n      + {status} ( {x} {y} ) {orientation} ;")
            else:
                lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orientation} ;")
        lines.append("END COMPONENTS")
    lines += ["NETS 0 ;", "END NETS", "END DESIGN"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_list(path, rows):
    with open(path, "w") as stream:
        stream.write("instance,change,reason\n")
        for row in rows:
            stream.write(",".join(row) + "\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    base = base_components()
    revision = at_bound(base)
    rows = at_bound_list(revision)

    write_def(os.path.join(folder, "base.def"), base)
    write_def(os.path.join(folder, "at_bound.def"), revision)
    write_list(os.path.join(folder, "at_bound.csv"), rows)

    # Faults
    write_def(os.path.join(folder, "over_bound.def"), base + hold_buffers(401))
    write_list(os.path.join(folder, "missing_row.csv"), rows[:-1])
    write_list(os.path.join(folder, "unchanged_row.csv"), rows + [("u_arbiter._103_", "moved", "legalized")])
    write_list(os.path.join(folder, "no_reason.csv"), [(rows[0][0], rows[0][1], "")] + rows[1:])
    write_def(os.path.join(folder, "no_components.def"), base, with_section=False)
    write_def(os.path.join(folder, "wrong_count.def"), revision, declared=len(revision) + 1)


if __name__ == "__main__":
    main()
