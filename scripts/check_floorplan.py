#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# outlines: name in the faults, die, core, starting utilization
# The standard and fast grades keep the outline frozen at RTL freeze. The compact derivative's outline is smaller and
# starts at 0.60, with the same 15.12 um macro channels, halos and edge rows.
OUTLINES = {
    "standard": ("frozen", (0.0, 0.0, 175.50, 263.25), (2.16, 2.16, 173.34, 261.09), 0.53),
    "compact": ("compact", (0.0, 0.0, 165.24, 247.86), (2.16, 2.16, 163.08, 245.70), 0.60),
}
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
OUTLINE_TOLERANCE_UM = 0.001
HALO_UM = 2.0
CHANNEL_UM = (14.0, 16.0)
CHAIN_COUNT = 48
CHAIN_LIMIT = 400
SLVT_SHARE = 0.28
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
EDGE_TOLERANCE_UM = 1.0

ASYNC_INPUTS = ("rst_n", "ring_rst_n")
WEST = ("in_", "own_", "cpl_")
EAST = ("out_", "ack_")
BANK_MACRO = "fakeram_256x128"
STAGING_MACRO = "fakeregfile_64x64"


def platform_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.endswith(".lef")]


def read_lef(paths):
    # cell sizes and pin directions
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def statements(path):
    # DEF statements as word lists, by section
    section = None
    words = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            first = stripped.split()[0]
            if words == [] and first == "END" and len(stripped.split()) > 1:
                section = None
                continue
            if words == [] and first in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                         "BLOCKAGES", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS"):
                section = first
                continue
            words.extend(stripped.split())
            if words[-1] == ";":
                yield section, words[:-1]
                words = []


class Design:
    def __init__(self, path, sizes):
        self.micron = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        for section, words in statements(path):
            if section is None:
                if words[0] == "UNITS":
                    self.micron = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = [value / self.micron for value in numbers[:4]]
                elif words[0] == "ROW":
                    x, y = float(words[3]) / self.micron, float(words[4]) / self.micron
                    count, step = int(words[7]), float(words[11]) / self.micron
                    width, height = sizes[words[2]]
                    self.rows.append((x, y, x + count * step, y + height))
            elif section == "COMPONENTS":
                self.add_component(words, sizes)
            elif section == "PINS":
                self.add_pin(words)
            elif section == "NETS":
                self.add_net(words)
            elif section == "SPECIALNETS":
                name = words[1]
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and words[index + 1].startswith("M"):
                        self.special_layers[words[index + 1]].add(name)

    def add_component(self, words, sizes):
        name, master = words[1], words[2]
        status = orient = None
        x = y = 0.0
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x = float(words[index + 2]) / self.micron
                y = float(words[index + 3]) / self.micron
                orient = words[index + 5]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        self.components[name] = {"master": master, "status": status, "orient": orient,
                                 "box": (x, y, x + width, y + height)}

    def add_pin(self, words):
        name = words[1]
        pin = {"net": None, "direction": None, "layer": None, "at": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
                pin["at"] = (float(words[index + 2]) / self.micron, float(words[index + 3]) / self.micron)
        self.pins.setdefault(name, pin)

    def add_net(self, words):
        name = words[1]
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = terms


class Checker:
    def __init__(self, design, directions, netlist_area, flow_dirs, outline):
        self.design = design
        self.directions = directions
        self.netlist_area = netlist_area
        self.flow_dirs = flow_dirs
        self.frozen_label, self.frozen_die, self.frozen_core, self.utilization_target = OUTLINES[outline]
        self.faults = []
        self.notes = []
        self.macros = {name: part for name, part in design.components.items()
                       if part["master"] in (BANK_MACRO, STAGING_MACRO)}
        self.core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                     max(row[2] for row in design.rows), max(row[3] for row in design.rows))
        self.net_of = {}
        self.driver = {}
        for net, terms in design.nets.items():
            for term in terms:
                self.net_of[term] = net
                if self.is_output(term):
                    self.driver[net] = term

    def fault(self, text):
        self.faults.append(text)

    def is_output(self, term):
        part, pin = term
        if part == "PIN":
            return self.design.pins.get(pin, {}).get("direction") == "INPUT"
        master = self.design.components[part]["master"]
        return self.directions.get(master, {}).get(pin) == "OUTPUT"

    def outline(self):
        # fixed before layout, so a changed netlist may not move it
        for label, frozen, found in (("die", self.frozen_die, self.design.die),
                                     ("core", self.frozen_core, self.core)):
            if any(abs(a - b) > OUTLINE_TOLERANCE_UM for a, b in zip(frozen, found)):
                self.fault(f"outline: {label} is ({', '.join(f'{v:.3f}' for v in found)}) um, "
                           f"not the {self.frozen_label} ({', '.join(f'{v:.2f}' for v in frozen)})")
        x0, y0, x1, y1 = self.design.die
        aspect = (y1 - y0) / (x1 - x0)
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            self.fault(f"outline: height over width is {aspect:.3f}, not {ASPECT}")
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        macro_area = sum((part["box"][2] - part["box"][0]) * (part["box"][3] - part["box"][1])
                         for part in self.macros.values())
        utilization = (self.netlist_area + macro_area) / core_area
        if abs(utilization - self.utilization_target) > UTILIZATION_TOLERANCE:
            self.fault(f"utilization: {utilization:.3f} of the core from the synthesized cells and macros, "
                       f"not {self.utilization_target:.2f}")
        placed_area = sum((part["box"][2] - part["box"][0]) * (part["box"][3] - part["box"][1])
                          for part in self.design.components.values()
                          if not part["master"].startswith(("FILLER", "DECAP")))
        placed_cells = [part for name, part in self.design.components.items()
                        if name not in self.macros and not part["master"].startswith(("FILLER", "DECAP"))]
        self.notes.append(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, starting utilization {utilization:.3f}, "
                          f"placed {placed_area / core_area:.3f}")
        # Fill and decaps are left out of the placed figure, so that it is the same before and after filling.
        self.notes.append(f"utilization of the {core_area:.1f} um2 core: starting {utilization:.3f} from "
                          f"{self.netlist_area:.1f} um2 of synthesized cells, placed {placed_area / core_area:.3f} "
                          f"from {placed_area - macro_area:.1f} um2 in {len(placed_cells)} cells of this stage, "
                          f"taps included, both with {macro_area:.1f} um2 in {len(self.macros)} macros")

    def halos(self):
        # no row, and so no placed cell, within a macro's halo
        boxes = [part["box"] for part in self.macros.values()]
        for x0, y0, x1, y1 in self.design.rows:
            for mx0, my0, mx1, my1 in boxes:
                if x0 < mx1 + HALO_UM - 1e-3 and mx0 - HALO_UM + 1e-3 < x1 and \
                        y0 < my1 + HALO_UM - 1e-3 and my0 - HALO_UM + 1e-3 < y1:
                    self.fault(f"halo: a row at ({x0:.2f}, {y0:.2f}) lies within {HALO_UM} um of a macro")
                    break

    def macro_rows(self):
        banks = defaultdict(list)
        staging = []
        for name, part in self.macros.items():
            if part["status"] != "FIXED":
                self.fault(f"macro: {name} is not fixed")
            bank = re.search(r"g_bank\\?\[(\d)\\?\]", name)
            if part["master"] == BANK_MACRO and bank:
                banks[int(bank.group(1))].append(part)
            elif part["master"] == STAGING_MACRO:
                staging.append(part)
            else:
                self.fault(f"macro: {name} belongs to no bank")
        if sorted(banks) != [0, 1, 2, 3] or any(len(pair) != 2 for pair in banks.values()):
            self.fault("macro: the four banks do not each hold two macros")
        for bank, pair in sorted(banks.items()):
            if len(pair) != 2:
                continue
            # the northern banks are flipped, so that their clock and address pins face the centre band
            self.facing_pair(f"bank {bank}", pair, ("FN", "N") if bank < 2 else ("S", "FS"))
            bottom = min(part["box"][1] for part in pair)
            top = max(part["box"][3] for part in pair)
            if bank < 2 and bottom - self.core[1] > 2.2:
                self.fault(f"macro: bank {bank} is not on the south edge")
            if bank >= 2 and self.core[3] - top > 2.2:
                self.fault(f"macro: bank {bank} is not on the north edge")
        middle = (self.design.die[0] + self.design.die[2]) / 2
        if len(staging) != 10 or any(part["box"][0] < middle for part in staging):
            self.fault("macro: the staging buffer is not ten macros in the east half")
            return
        columns = defaultdict(list)
        for part in staging:
            columns[round(part["box"][0], 2)].append(part)
        if len(columns) != 2 or any(len(column) != 5 for column in columns.values()):
            self.fault("macro: the staging buffer is not two columns of five")
            return
        west, east = (columns[x] for x in sorted(columns))
        for west_part, east_part in zip(sorted(west, key=lambda p: p["box"][1]), sorted(east, key=lambda p: p["box"][1])):
            self.facing_pair("staging", [west_part, east_part])

    def facing_pair(self, label, pair, orients=("FN", "N")):
        west, east = sorted(pair, key=lambda part: part["box"][0])
        if (west["orient"], east["orient"]) != orients:
            self.fault(f"orientation: {label} is {west['orient']} and {east['orient']}, not {orients[0]} and "
                       f"{orients[1]} facing")
            return
        channel = east["box"][0] - west["box"][2]
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            self.fault(f"channel: {label} macros are {channel:.2f} um apart")

    def pin_sides(self):
        x0, y0, x1, y1 = self.design.die
        for name, pin in self.design.pins.items():
            if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
                if pin["layer"] != SUPPLY_PIN_LAYER:
                    self.fault(f"pins: supply pin {name} is on {pin['layer']}")
                continue
            if pin["at"] is None:
                self.fault(f"pins: {name} is not placed")
                continue
            x, y = pin["at"]
            if name.startswith(WEST):
                side, ok = "west", abs(x - x0) < EDGE_TOLERANCE_UM
            elif name.startswith(EAST):
                side, ok = "east", abs(x - x1) < EDGE_TOLERANCE_UM
            else:
                side, ok = "north", abs(y - y1) < EDGE_TOLERANCE_UM
            if not ok:
                self.fault(f"pins: {name} is not on the {side} edge")

    def clock_of(self, part):
        net = self.net_of.get((part, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.design.components[driver[0]]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = self.net_of.get((driver[0], source))
        return None

    def source_of(self, net):
        # register or port behind a net, through buffers
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.design.components[driver[0]]["master"]
            if not master.startswith("BUF"):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def first_stage(self, part, clock):
        # A synchronizer's first stage takes its data from an asynchronous input or from a register of another
        # clock.
        source = self.source_of(self.net_of.get((part, "D")))
        if source is None:
            return False
        if source[0] == "PIN":
            return source[1] in ASYNC_INPUTS
        master = self.design.components[source[0]]["master"]
        return master.startswith("SDF") and self.clock_of(source[0]) != clock

    def reached(self, net):
        # The repair puts buffers, inverters and hold delay cells into the scan paths too, so loads are followed through them.
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for term in self.design.nets.get(net, []):
                if term == self.driver.get(net):
                    continue
                if term[0] != "PIN" and self.design.components[term[0]]["master"].startswith(("BUF", "INV", "CKINVDC", "HB")):
                    pending.append(self.net_of.get((term[0], "Y")))
                else:
                    found.append(term)
        return found

    def chains(self):
        scan_flops = {name for name, part in self.design.components.items() if part["master"].startswith("SDF")}
        stitched = set()
        ports = sorted((name for name in self.design.pins if name.startswith("scan_in")),
                       key=lambda name: int(re.search(r"(\d+)", name).group(1)))
        if len(ports) != CHAIN_COUNT:
            self.fault(f"chains: {len(ports)} scan inputs, not {CHAIN_COUNT}")
        lengths = []
        for port in ports:
            index = re.search(r"(\d+)", port).group(1)
            net = self.design.pins[port]["net"]
            members = []
            end = None
            while net is not None and len(members) <= len(scan_flops):
                loads = self.reached(net)
                outputs = [term[1] for term in loads if term[0] == "PIN" and term[1].startswith("scan_out")]
                if outputs:
                    end = outputs[0]
                    break
                following = [term[0] for term in loads if term[1] == "SI" and term[0] not in stitched]
                if len(following) != 1:
                    break
                members.append(following[0])
                stitched.add(following[0])
                net = self.net_of.get((following[0], "QN"))
            if end is None or re.search(r"(\d+)", end).group(1) != index:
                self.fault(f"chains: {port} does not end at scan_out[{index}]")
                continue
            lengths.append(len(members))
            if len(members) > CHAIN_LIMIT:
                self.fault(f"chains: chain {index} holds {len(members)} flops, over {CHAIN_LIMIT}")
            clocks = {self.clock_of(flop) for flop in members}
            if len(clocks) != 1 or None in clocks:
                self.fault(f"chains: chain {index} mixes clocks {sorted(map(str, clocks))}")
            elif self.first_stage(members[-1], clocks.pop()):
                self.fault(f"chains: chain {index} ends on a synchronizer's first stage")
        missing = len(scan_flops - stitched)
        if missing:
            self.fault(f"chains: {missing} scan flops are on no chain")
        if lengths:
            self.notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")

    def layers(self):
        # A script in a later folder takes the place of one of the same name in an earlier folder, as the compact
        # derivative's floorplan script does that of flow/.
        scripts = {}
        for folder in self.flow_dirs:
            for name in sorted(os.listdir(folder)):
                if name.endswith(".tcl"):
                    scripts[name] = os.path.join(folder, name)
        settings = ""
        for name in sorted(scripts):
            with open(scripts[name]) as script:
                settings += script.read()
        ranges = re.findall(r"set_routing_layers\s+(.*)", settings)
        if not ranges:
            self.fault("layers: the flow sets no routing layers")
        for line in ranges:
            for kind, low, high in re.findall(r"-(signal|clock)\s+M(\d)-M(\d)", line):
                if int(high) > int(SIGNAL_TOP[1:]) or int(low) < 1:
                    self.fault(f"layers: {kind} nets route on M{low} to M{high}")
        for layer in SUPPLY_LAYERS:
            others = self.design.special_layers.get(layer, set()) - {"VDD", "VSS"}
            if others:
                self.fault(f"layers: {layer} carries {sorted(others)}")

    def thresholds(self):
        counts = defaultdict(int)
        for part in self.design.components.values():
            if part["master"].startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", part["master"])
            if match:
                counts[match.group(1)] += 1
        total = sum(counts.values())
        share = counts["SL"] / total if total else 0.0
        if share > SLVT_SHARE:
            self.fault(f"threshold: SLVT is {share:.1%} of the cells, over {SLVT_SHARE:.0%}")
        self.notes.append(f"{total} cells, SLVT {share:.1%}")


def netlist_area(path, sizes):
    area = 0.0
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+\S+\s*\($", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if not match.group(1).startswith(("fakeram", "fakeregfile")):
                    area += width * height
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--flow", required=True, nargs="+", help="folders of the flow's Tcl settings, in order")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="standard", help="outline and starting utilization")
    arguments = parser.parse_args()

    sizes, directions = read_lef(platform_lefs())
    design = Design(arguments.def_path, sizes)
    checker = Checker(design, directions, netlist_area(arguments.netlist, sizes), arguments.flow, arguments.outline)
    for step in (checker.outline, checker.halos, checker.macro_rows, checker.pin_sides,
                 checker.chains, checker.layers, checker.thresholds):
        step()
    for note in checker.notes:
        print(note)
    for fault in checker.faults[:50]:
        print("FAIL", fault)
    if len(checker.faults) > 50:
        print(f"FAIL and {len(checker.faults) - 50} more")
    if not design.rows or not design.components:
        print("FAIL the design holds no rows or no cells")
        return 1
    print("floorplan check", "FAILED" if checker.faults else "passed")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
