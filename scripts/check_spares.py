#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

KINDS = ("INVx2", "BUFx4", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "AO22x1", "XOR2x1")
LIBRARY = "_ASAP7_75t_R"
TIE_MASTER = "TIELOx1" + LIBRARY
SPARE_NAME = re.compile(r"spare_g(\d+)_([a-z0-9]+)$")
HALO_UM = 4.0
GRID_UM = 5.0
PRINTED_FAULTS = 100

HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
PROPERTY_OBJECTS = {"DESIGN", "REGION", "GROUP", "COMPONENT", "NET", "SPECIALNET", "ROW", "COMPONENTPIN",
                    "NONDEFAULTRULE"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO", "ROUTINGHALO",
                  "EEQMASTER", "GENERATE", "REGION", "PROPERTY", "MASKSHIFT"}
NET_KEYS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE",
            "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP", "ORIGINAL", "FIXEDBUMP", "FREQUENCY"}
SWAPPED = ("W", "E", "FW", "FE")


def platform_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.endswith(".lef")]


def read_lef(paths):
    # sizes, classes and pin directions of every cell and site
    sizes = {}
    classes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                    macro, pin = words[1], None
                elif words[0] == "CLASS" and macro and pin is None:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, classes, directions


class Design:
    def __init__(self, path, sizes):
        self.micron = 1000.0
        self.rows = []
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.ports = {}
        self.faults = []
        self.sections = set()
        self.ended = False
        self.sizes = sizes
        self.read(path)

    def unparsed(self, number, words, reason):
        text = " ".join(words)
        if len(text) > 80:
            text = text[:77] + "..."
        self.faults.append(f"def: line {number}: {reason}: {text}")

    def read(self, path):
        section = None
        declared = read = 0
        words = []
        start = 0
        with open(path) as source:
            for number, line in enumerate(source, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if not words:
                    start = number
                    if tokens[0] == "END" and len(tokens) == 2:
                        if tokens[1] == "DESIGN" and section is None:
                            self.ended = True
                        elif tokens[1] == section:
                            if declared is not None and read != declared:
                                self.faults.append(f"def: {section} declares {declared} statements, {read} read")
                            section = None
                        else:
                            self.unparsed(number, tokens, "END out of place")
                        continue
                    if self.ended:
                        self.unparsed(number, tokens, "after END DESIGN")
                        continue
                    if section is None and tokens == ["PROPERTYDEFINITIONS"]:
                        section, declared, read = tokens[0], None, 0
                        self.sections.add(section)
                        continue
                if ";" not in tokens:
                    words.extend(tokens)
                    continue
                for token in tokens:
                    if token != ";":
                        words.append(token)
                        continue
                    statement = words
                    words = []
                    if not statement:
                        self.unparsed(start, [";"], "empty statement")
                    elif section is None and statement[0] in SECTIONS:
                        section = statement[0]
                        self.sections.add(section)
                        read = 0
                        declared = None
                        if len(statement) == 2 and statement[1].isdigit():
                            declared = int(statement[1])
                        else:
                            self.unparsed(start, statement, "section header")
                    elif section is None:
                        self.header(start, statement)
                    else:
                        read += 1
                        self.statement(section, start, statement)
                    start = number
        if words:
            self.unparsed(start, words, "statement without its semicolon")
        if section is not None:
            self.faults.append(f"def: section {section} has no END")
        if not self.ended:
            self.faults.append("def: no END DESIGN")

    def header(self, number, words):
        if words[0] not in HEADER:
            self.unparsed(number, words, "unknown statement")
        elif words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4 or not words[3].isdigit():
                self.unparsed(number, words, "units")
                return
            self.micron = float(words[3])
        elif words[0] == "ROW":
            try:
                x, y = float(words[3]) / self.micron, float(words[4]) / self.micron
                count, step = int(words[7]), float(words[11]) / self.micron
                width, height = self.sizes[words[2]]
            except (IndexError, ValueError, KeyError):
                self.unparsed(number, words, "row")
                return
            self.rows.append((x, y, x + count * step, y + height))

    def statement(self, section, number, words):
        if section == "PROPERTYDEFINITIONS":
            if words[0] not in PROPERTY_OBJECTS or len(words) < 3:
                self.unparsed(number, words, "property definition")
        elif words[0] != "-" or len(words) < 2:
            self.unparsed(number, words, f"{section} statement")
        elif section == "COMPONENTS":
            self.component(number, words)
        elif section == "NETS":
            self.net(number, words)
        elif section == "PINS":
            self.port(words)

    def port(self, words):
        direction = place = None
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] == "DIRECTION" and index + 2 < len(words):
                direction = words[index + 2]
            elif word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER") and place is None:
                point = words[index + 2:index + 6]
                if len(point) == 4 and point[0] == "(" and point[3] == ")":
                    place = (float(point[1]) / self.micron, float(point[2]) / self.micron)
        self.ports[words[1]] = (direction, place)

    def component(self, number, words):
        if len(words) < 3 or words[2] == "+":
            self.unparsed(number, words, "component")
            return
        name, master = words[1], words[2]
        status = orient = None
        x = y = 0.0
        keys = [index for index, word in enumerate(words) if word == "+"]
        if (keys and keys[0] != 3) or (not keys and len(words) != 3):
            self.unparsed(number, words, "component")
            return
        for index in keys:
            key = words[index + 1] if index + 1 < len(words) else None
            if key not in COMPONENT_KEYS:
                self.unparsed(number, words, f"component key {key}")
                return
            if key in ("PLACED", "FIXED", "COVER"):
                place = words[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    self.unparsed(number, words, "component placement")
                    return
                status = key
                x, y = float(place[1]) / self.micron, float(place[2]) / self.micron
                orient = place[4]
            elif key == "UNPLACED":
                status = key
        if master not in self.sizes:
            self.faults.append(f"def: line {number}: {name} is of {master}, which no LEF defines")
            return
        width, height = self.sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        self.components[name] = (master, status, (x, y, x + width, y + height))

    def net(self, number, words):
        name = words[1]
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3:index + 4] == [")"]:
                close = index + 3
            elif words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                close = index + 5
            else:
                self.unparsed(number, words, "net connection")
                return
            terms.append((words[index + 1], words[index + 2]))
            index = close + 1
        if index < len(words) and words[index] == "MUSTJOIN":
            self.unparsed(number, words, "MUSTJOIN net")
            return
        if index < len(words) and words[index] != "+":
            self.unparsed(number, words, "net connection")
            return
        for position in range(index, len(words)):
            if words[position] == "+" and (position + 1 == len(words) or words[position + 1] not in NET_KEYS):
                self.unparsed(number, words, "net key")
                return
        if name in self.nets:
            self.faults.append(f"def: line {number}: net {name} appears twice")
        self.nets[name] = terms
        for term in terms:
            self.net_of[term] = name


class Checker:
    def __init__(self, design, classes, directions, arguments):
        self.design = design
        self.classes = classes
        self.directions = directions
        self.arguments = arguments
        self.faults = []
        self.notes = []
        self.groups = defaultdict(dict)
        self.core = None
        if design.rows:
            self.core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                         max(row[2] for row in design.rows), max(row[3] for row in design.rows))
        for name in design.components:
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                self.fault(f"group: {name} is named as a spare cell but belongs to no group")
                continue
            self.groups[int(match.group(1))][match.group(2)] = name
        self.used = {}
        for group, members in sorted(self.groups.items()):
            for kind, name in sorted(members.items()):
                if kind != "tie" and self.taken(name, f"spare_g{group}_low"):
                    self.used[name] = group

    def fault(self, text):
        self.faults.append(text)

    def pins(self, name, direction):
        master = self.design.components[name][0]
        return sorted(pin for pin, kind in self.directions.get(master, {}).items() if kind == direction)

    def loads(self, name, pin):
        net = self.design.net_of.get((name, pin))
        return [term for term in self.design.nets.get(net, []) if term != (name, pin)]

    def taken(self, name, tie_net):
        # A change of the metal layers takes a spare by moving an input off its tie or by giving its output a load.
        if any(self.design.net_of.get((name, pin)) != tie_net for pin in self.pins(name, "INPUT")):
            return True
        return any(self.loads(name, pin) for pin in self.pins(name, "OUTPUT"))

    def complete(self):
        kinds = {kind.lower(): kind for kind in KINDS}
        for group, members in sorted(self.groups.items()):
            for kind in list(kinds) + ["tie"]:
                if kind not in members:
                    self.fault(f"group: group {group} has no {kind}")
            for kind, name in sorted(members.items()):
                master = self.design.components[name][0]
                if kind == "tie":
                    wanted = TIE_MASTER
                elif kind in kinds:
                    wanted = kinds[kind] + LIBRARY
                else:
                    self.fault(f"group: {name} is of no spare kind")
                    continue
                if master != wanted:
                    self.fault(f"group: {name} is {master}, not {wanted}")

    def tied(self):
        for group, members in sorted(self.groups.items()):
            tie = members.get("tie")
            tie_net = self.design.net_of.get((tie, "L")) if tie else None
            if tie and tie_net is None:
                self.fault(f"tied: {tie} L is on no net")
            elif tie and tie_net != f"spare_g{group}_low":
                self.fault(f"tied: {tie} L is on {tie_net}, not spare_g{group}_low")
            allowed = {(tie, "L")}
            for kind, name in members.items():
                if kind != "tie":
                    allowed.update((name, pin) for pin in self.pins(name, "INPUT"))
            if tie_net is not None:
                for part, pin in self.design.nets[tie_net]:
                    if (part, pin) not in allowed:
                        self.fault(f"tied: {tie_net} also connects {part} {pin}")

    def centre(self, part, pin):
        if part == "PIN":
            return self.design.ports.get(pin, (None, None))[1]
        box = self.design.components[part][2]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def driver(self, part, pin):
        if part == "PIN":
            return self.design.ports.get(pin, (None, None))[0] == "INPUT"
        return self.directions.get(self.design.components[part][0], {}).get(pin) == "OUTPUT"

    def reach(self, origin, terms):
        distances = [abs(point[0] - origin[0]) + abs(point[1] - origin[1])
                     for point in (self.centre(*term) for term in terms) if point is not None]
        if not distances:
            return ""
        return f" up to {max(distances):.1f} um (mean {sum(distances) / len(distances):.1f} um)"

    def wired(self):
        if not self.used:
            self.notes.append("used: no spare cell is used")
            return
        spares = sum(1 for members in self.groups.values() for kind in members if kind != "tie")
        groups = sorted(set(self.used.values()))
        self.notes.append(f"used: {len(self.used)} of {spares} spare logic cells, in groups "
                          f"{', '.join(str(group) for group in groups)}; the share still counts them as spare cells, "
                          f"the spread leaves out these {len(groups)} groups, and distances run along x and y "
                          f"between cell centres")
        for name, group in self.used.items():
            master, status, box = self.design.components[name]
            origin = self.centre(name, None)
            tie_net = f"spare_g{group}_low"
            inputs = self.pins(name, "INPUT")
            logic = [pin for pin in inputs if self.design.net_of.get((name, pin)) not in (None, tie_net)]
            open_inputs = [pin for pin in inputs if self.design.net_of.get((name, pin)) is None]
            tied = [pin for pin in inputs if self.design.net_of.get((name, pin)) == tie_net]
            drivers = {term for pin in logic for term in self.loads(name, pin) if self.driver(*term)}
            parts = []
            if logic:
                parts.append(f"{' '.join(logic)} from {len(drivers)} driver{'s' if len(drivers) != 1 else ''}"
                             f"{self.reach(origin, drivers)}")
            if open_inputs:
                parts.append(f"{' '.join(open_inputs)} on no net")
            if tied:
                parts.append(f"{' '.join(tied)} on the tie")
            for pin in self.pins(name, "OUTPUT"):
                loads = self.loads(name, pin)
                if loads:
                    parts.append(f"{pin} to {len(loads)} load{'s' if len(loads) != 1 else ''}"
                                 f"{self.reach(origin, loads)}")
                else:
                    parts.append(f"{pin} to no load")
                    self.fault(f"used: {name} {pin} drives nothing")
                if loads and not logic and not open_inputs:
                    self.fault(f"used: {name} {pin} drives {self.design.net_of[(name, pin)]} but every input is "
                               f"still on {tie_net}")
            for pin in open_inputs:
                self.fault(f"used: {name} {pin} is on no net")
            self.notes.append(f"used: {name} ({master}) at ({box[0]:.3f}, {box[1]:.3f}), {', '.join(parts)}")

    def count(self):
        spares = ties = macros = physical = others = 0
        for name, (master, status, box) in self.design.components.items():
            kind = self.classes.get(master, "")
            if name.startswith("spare_"):
                if master == TIE_MASTER:
                    ties += 1
                else:
                    spares += 1
            elif kind.startswith("BLOCK"):
                macros += 1
            elif kind in ("CORE WELLTAP", "CORE SPACER"):
                physical += 1
            else:
                others += 1
        share = 100.0 * spares / others if others else 0.0
        self.notes.append(f"count: {spares} spare logic cells against {others} other standard cells, {share:.2f}% "
                          f"(not counted: {ties} spare ties, {physical} taps, fill and decaps, {macros} macros)")
        if self.used:
            self.notes.append(f"count: {spares - len(self.used)} unused spare logic cells, "
                              f"{100.0 * (spares - len(self.used)) / others if others else 0.0:.2f}% of the other "
                              f"cells")
        if share < self.arguments.min_share:
            self.fault(f"count: spare logic cells are {share:.2f}% of the other cells, under "
                       f"{self.arguments.min_share:.2f}%")
        elif share > self.arguments.max_share:
            self.fault(f"count: spare logic cells are {share:.2f}% of the other cells, over "
                       f"{self.arguments.max_share:.2f}%")

    def spread(self):
        centres = {}
        for group, members in self.groups.items():
            if any(name in self.used for name in members.values()):
                continue
            boxes = [self.design.components[name][2] for name in members.values()
                     if self.design.components[name][1] in ("PLACED", "FIXED")]
            if boxes:
                centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        if not centres or self.core is None:
            self.fault("spread: no placed group with every spare unused, or no core")
            return
        keep_out = [(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
                    for master, status, box in self.design.components.values()
                    if self.classes.get(master, "").startswith("BLOCK")]
        left, bottom, right, top = self.core
        xs = [left + step * GRID_UM for step in range(int((right - left) / GRID_UM) + 1)] + [right]
        ys = [bottom + step * GRID_UM for step in range(int((top - bottom) / GRID_UM) + 1)] + [top]
        samples = 0
        farthest = (-1.0, None, None)
        for x in xs:
            for y in ys:
                if any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in keep_out):
                    continue
                samples += 1
                nearest = min(centres, key=lambda group: math.hypot(x - centres[group][0], y - centres[group][1]))
                distance = math.hypot(x - centres[nearest][0], y - centres[nearest][1])
                if distance > farthest[0]:
                    farthest = (distance, (x, y), nearest)
        distance, where, nearest = farthest
        if where is None:
            self.fault("spread: no core point lies outside the macros")
            return
        plural = "s" if len(centres) != 1 else ""
        self.notes.append(f"spread: {len(centres)} group{plural}, {samples} core points on a {GRID_UM:g} um grid, the "
                          f"farthest ({where[0]:.2f}, {where[1]:.2f}) is {distance:.1f} um from group {nearest}")
        if distance > self.arguments.reach_um:
            self.fault(f"spread: ({where[0]:.2f}, {where[1]:.2f}) is {distance:.1f} um from the nearest group, "
                       f"over {self.arguments.reach_um:g} um")

    def placed(self):
        for group, members in sorted(self.groups.items()):
            for kind, name in sorted(members.items()):
                master, status, box = self.design.components[name]
                if status not in ("PLACED", "FIXED"):
                    self.fault(f"placed: {name} is {status or 'without a placement'}")
                elif self.core and not (box[0] >= self.core[0] - 1e-3 and box[1] >= self.core[1] - 1e-3 and
                                        box[2] <= self.core[2] + 1e-3 and box[3] <= self.core[3] + 1e-3):
                    self.fault(f"placed: {name} at ({box[0]:.3f}, {box[1]:.3f}) is outside the core")


def main():
    parser = argparse.ArgumentParser(description="check the spare cell groups of a placed or finished DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--min-share", type=float, default=0.8, help="percent of the other standard cells")
    parser.add_argument("--max-share", type=float, default=1.5, help="percent of the other standard cells")
    parser.add_argument("--reach-um", type=float, default=30.0)
    arguments = parser.parse_args()
    if arguments.min_share > arguments.max_share:
        parser.error("--min-share is over --max-share")

    sizes, classes, directions = read_lef(platform_lefs())
    try:
        design = Design(arguments.def_path, sizes)
    except OSError as error:
        print(f"check-spares: FAIL, {error}")
        return 1
    for section in ("COMPONENTS", "NETS"):
        if section not in design.sections:
            design.faults.append(f"def: no {section} section")
    if not design.rows:
        design.faults.append("def: no rows, so no core")
    checker = Checker(design, classes, directions, arguments)
    if not checker.groups:
        design.faults.append("group: the DEF holds no spare cells")

    # A DEF read in part would bury its own faults under those of every cell and net that it lost.
    if not design.faults:
        for step in (checker.complete, checker.tied, checker.count, checker.spread, checker.wired, checker.placed):
            step()

    faults = design.faults + checker.faults
    print(f"check-spares: {arguments.def_path}, {len(checker.groups)} groups")
    for note in checker.notes:
        print(f"check-spares: {note}")
    for fault in faults[:PRINTED_FAULTS]:
        print(f"check-spares: FAIL {fault}")
    if len(faults) > PRINTED_FAULTS:
        print(f"check-spares: FAIL and {len(faults) - PRINTED_FAULTS} more")
    if faults:
        print(f"check-spares: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    used = f", {len(checker.used)} spare cells used and wired" if checker.used else ""
    print(f"check-spares: PASS, {len(checker.groups)} complete groups, tied, free and placed{used}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
