#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.dont_write_bytecode = True
from check_spares import platform_lefs, read_lef  # noqa: E402

# A 50 um square of the centre band, in database units. It holds groups 50 to 52, 58 to 60 and 66 to 68 and
# 7,907 other cells, so the spare share and the reach stay within the check's own limits.
WINDOW = (59994, 129870, 109998, 179820)
ROW_HEIGHT = 270
SITE_WIDTH = 54

# Each move takes a pin off the net that it is on in the source and puts it on another, or on none. A net that the
# source lacks is made. The passing case takes a NAND2x1 with both inputs and an AOI22x1 with two, leaving B1 and
# B2 on the tie, and each drives the D input of a register.
USED = [
    ("spare_g59_nand2x1", "A", "spare_g59_low", "_022733_"),
    ("spare_g59_nand2x1", "B", "spare_g59_low", "_021335_"),
    ("spare_g59_nand2x1", "Y", None, "eco_net_1"),
    (r"u_tracker.pred_idx\[53\]\[1\]$_DFFE_PP_", "D", "_047858_", "eco_net_1"),
    ("spare_g67_aoi22x1", "A1", "spare_g67_low", "_044466_"),
    ("spare_g67_aoi22x1", "A2", "spare_g67_low", "_044425_"),
    ("spare_g67_aoi22x1", "Y", None, "eco_net_2"),
    (r"u_regs.scratch\[2\]$_DFFE_PP_", "D", "_044638_", "eco_net_2"),
]

# the bad case adds a NOR2x1 whose output is left open and an INVx2 whose input is left on no net
BROKEN = [
    ("spare_g51_nor2x1", "A", "spare_g51_low", "_027987_"),
    ("spare_g52_invx2", "A", "spare_g52_low", None),
    ("spare_g52_invx2", "Y", None, "eco_net_3"),
    (r"u_tracker.tail\[52\]$_DFF_P_", "D", "_037794_", "eco_net_3"),
]

CASES = (("spares_used", USED), ("spares_used_bad", USED + BROKEN))


def inside(box):
    return box[0] >= WINDOW[0] and box[1] >= WINDOW[1] and box[2] <= WINDOW[2] and box[3] <= WINDOW[3]


def read_source(path, sizes, classes):
    header = []
    row_orient = {}
    components = []
    nets = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[0] == "ROW":
                    row_orient[int(words[4])] = words[5]
                elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                    header.append(line.strip())
                elif words[0] in ("PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES"):
                    section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                kind = classes.get(master, "")
                if kind in ("CORE WELLTAP", "CORE SPACER"):
                    continue
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    x, y = int(words[at + 1]), int(words[at + 2])
                    width, height = (round(value * 1000) for value in sizes[master])
                    box = (x, y, x + width, y + height)
                else:
                    box = None
                components.append((name, master, kind, box, line.rstrip()))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    words = words[2:]
                elif net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(":
                        nets[net].append((words[index + 1], words[index + 2]))
    return header, row_orient, components, nets


def main():
    parser = argparse.ArgumentParser(description="cut the spare cell cases from the fast grade's finished DEF")
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build", "fast", "final", "wue.def"))
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    sizes, classes, _ = read_lef(platform_lefs())
    header, row_orient, components, nets = read_source(arguments.def_path, sizes, classes)

    # cells of the window, whole spare groups and every macro
    groups = {}
    for name, master, kind, box, line in components:
        if name.startswith("spare_g"):
            group = name.split("_")[1]
            groups[group] = groups.get(group, True) and box is not None and inside(box)
    kept = []
    for name, master, kind, box, line in components:
        if kind.startswith("BLOCK"):
            kept.append((name, line))
        elif name.startswith("spare_g"):
            if groups[name.split("_")[1]]:
                kept.append((name, line))
        elif box is not None and inside(box):
            kept.append((name, line))
    names = {name for name, line in kept}
    tie_nets = [f"spare_{group}_low" for group, whole in groups.items() if whole]

    bottom, top = WINDOW[1], WINDOW[3] - ROW_HEIGHT
    sites = (WINDOW[2] - WINDOW[0]) // SITE_WIDTH
    rows = [f"ROW ROW_{index} asap7sc7p5t {WINDOW[0]} {y} {row_orient[y]} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;"
            for index, y in enumerate((bottom, top))]

    for case, moves in CASES:
        connections = {net: list(nets[net]) for net in tie_nets}
        for name, pin, old, new in moves:
            for net in (old, new):
                if net is not None and net not in connections:
                    connections[net] = list(nets.get(net, []))
        for name, pin, old, new in moves:
            if name not in names:
                sys.exit(f"spares-cut: {name} is not in the cut")
            if old is not None:
                if (name, pin) not in connections[old]:
                    sys.exit(f"spares-cut: {name} {pin} is not on {old} in {arguments.def_path}")
                connections[old].remove((name, pin))
            elif any((name, pin) in terms for terms in nets.values()):
                sys.exit(f"spares-cut: {name} {pin} is on a net in {arguments.def_path}")
            if new is not None:
                connections[new].append((name, pin))
        for net, terms in connections.items():
            for part, pin in terms:
                if part not in names:
                    sys.exit(f"spares-cut: {net} reaches {part}, which is outside the cut")

        folder = os.path.join(arguments.out, case)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "wue.def"), "w") as out:
            out.write(f"# generated by tests/cases/spares_cut.py from release 2.0's finished DEF "
                      f"(build/fast/final/wue.def), {case} case\n")
            out.write("\n".join(header[:6] + rows) + "\n")
            out.write(f"COMPONENTS {len(kept)} ;\n")
            out.write("\n".join(line for name, line in kept) + "\n")
            out.write("END COMPONENTS\n")
            out.write(f"NETS {len(connections)} ;\n")
            for net, terms in connections.items():
                pins = [f"( {part} {pin} )" for part, pin in terms]
                lines = [" ".join(pins[start:start + 8]) for start in range(0, len(pins), 8)]
                out.write(f"    - {net} " + "\n      ".join(lines) + " + USE SIGNAL ;\n")
            out.write("END NETS\nEND DESIGN\n")
        print(f"spares-cut: {folder}/wue.def, {len(kept)} cells, {len(connections)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
