#!/usr/bin/env python3
import argparse
import re
import sys

from pin_order import ORIENTATIONS, place, read_def

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class LefError(ValueError):
    pass


def lef_words(path):
    # words of the file, comments dropped, each semicolon a word of its own
    words = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            words.extend((word, number) for word in line.split())
    return words


def read_lef(path, micron):
    # the one macro's size, pins and blockages, in database units
    words = lef_words(path)
    macro = None
    position = 0

    def take():
        nonlocal position
        if position >= len(words):
            raise LefError(f"{path} ends inside a statement")
        position += 1
        return words[position - 1]

    def statement():
        found = []
        while True:
            word, _ = take()
            if word == ";":
                return found
            found.append(word)

    def units(value, number):
        try:
            return round(float(value) * micron)
        except ValueError:
            raise LefError(f"{path} line {number}: {value} is not a number") from None

    def shapes():
        # LAYER and RECT statements up to END
        found = []
        layer = None
        while True:
            word, number = take()
            if word == "END":
                return found
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                values = statement()
                if len(values) != 4 or layer is None:
                    raise LefError(f"{path} line {number}: RECT not understood")
                found.append((layer, tuple(units(value, number) for value in values)))
            else:
                raise LefError(f"{path} line {number}: {word} not understood in a shape list")

    while position < len(words):
        word, number = take()
        if word == "END" and position < len(words) and words[position][0] == "LIBRARY":
            break
        if word == "MACRO":
            if macro is not None:
                raise LefError(f"{path} holds more than one macro")
            macro = {"name": take()[0], "size": None, "origin": (0, 0), "pins": {}, "blockages": []}
        elif macro is None:
            if word == "UNITS":
                skip_block(take, "UNITS")
            else:
                statement()
        elif word == "SIZE":
            values = statement()
            if len(values) != 3 or values[1] != "BY":
                raise LefError(f"{path} line {number}: SIZE not understood")
            macro["size"] = (units(values[0], number), units(values[2], number))
        elif word == "ORIGIN":
            values = statement()
            macro["origin"] = (units(values[0], number), units(values[1], number))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            statement()
        elif word == "PIN":
            name = take()[0]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while True:
                word, number = take()
                if word == "END":
                    if take()[0] != name:
                        raise LefError(f"{path} line {number}: pin {name} ends under another name")
                    break
                if word == "DIRECTION":
                    pin["direction"] = statement()[0]
                elif word == "USE":
                    pin["use"] = statement()[0]
                elif word == "SHAPE":
                    statement()
                elif word == "PORT":
                    pin["shapes"].extend(shapes())
                else:
                    raise LefError(f"{path} line {number}: {word} not understood in pin {name}")
            if name in macro["pins"]:
                raise LefError(f"{path}: pin {name} appears twice")
            macro["pins"][name] = pin
        elif word == "OBS":
            macro["blockages"].extend(shapes())
        elif word == "END":
            if take()[0] != macro["name"]:
                raise LefError(f"{path} line {number}: macro ends under another name")
            macro["ended"] = True
        else:
            raise LefError(f"{path} line {number}: {word} not understood in the macro")
    if macro is None or not macro.get("ended") or macro["size"] is None:
        raise LefError(f"{path} has no complete macro with a size")
    return macro


def skip_block(take, name):
    while True:
        word, _ = take()
        if word == "END":
            if take()[0] == name:
                return


def read_port_directions(path):
    # direction of each bit of the top module's ports
    directions = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if match:
                direction, name = match.group(1).upper(), match.group(5)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        directions[f"{name}[{bit}]"] = direction
                else:
                    directions[name] = direction
            elif directions and re.match(r"\s*(wire|reg|assign|endmodule)\b|\s*\w+\s+\S+\s*\(", line):
                break
    return directions


def uncovered(boxes, width, height):
    # area of the outline that no box covers, by strips between the boxes' x edges
    edges = sorted({0, width} | {x for box in boxes for x in (box[0], box[2]) if 0 < x < width})
    missing = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(box[1], 0), min(box[3], height)) for box in boxes if box[0] <= left and box[2] >= right)
        reached = 0
        for bottom, top in spans:
            if bottom > reached:
                missing += (bottom - reached) * (right - left)
            reached = max(reached, top)
        missing += max(height - reached, 0) * (right - left)
    return missing


def supply_shapes(pin):
    # every shape of a supply pin of the DEF, placed
    transform = ORIENTATIONS[pin["orient"]]
    placed = set()
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        corners = [transform(x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = [x + pin["at"][0] for x, _ in corners]
        ys = [y + pin["at"][1] for _, y in corners]
        placed.add((layer, (min(xs), min(ys), max(xs), max(ys))))
    return placed


def edge_of(box, width, height):
    touching = [edge for edge, touches in (("west", box[0] == 0), ("north", box[3] == height),
                                            ("east", box[2] == width), ("south", box[1] == 0)) if touches]
    return " and ".join(touching) if touching else "no edge"


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF of the block against its routed DEF and netlist.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    try:
        micron, die, def_pins = read_def(arguments.def_path)
        directions = read_port_directions(arguments.netlist)
        macro = read_lef(arguments.lef, micron)
    except (OSError, ValueError, IndexError) as error:
        print(f"check-abstract: cannot read the views: {error}")
        return 1
    if not directions:
        print(f"check-abstract: no ports in {arguments.netlist}")
        return 1

    faults = []
    width, height = macro["size"]
    if die[0] != 0 or die[1] != 0 or macro["origin"] != (0, 0):
        faults.append("the DEF's die or the abstract's origin is not at 0 0")
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"the abstract is {width / micron} by {height / micron} um, the DEF's die "
                      f"{(die[2] - die[0]) / micron} by {(die[3] - die[1]) / micron} um")

    # signal pins against the netlist and the routed pins
    routed = {pin["name"]: pin for pin in def_pins}
    pins = macro["pins"]
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {}
    for port, direction in directions.items():
        pin = pins.get(port)
        if pin is None:
            faults.append(f"{port} of the netlist has no pin in the abstract")
            continue
        if port not in routed:
            faults.append(f"{port} has no pin in the routed DEF")
            continue
        placed, fault = place(routed[port], micron, die)
        if fault:
            faults.append(f"{port} in the DEF {fault}")
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{port} has {len(pin['shapes'])} shapes in the abstract, not one")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        if layer != placed["layer"]:
            faults.append(f"{port} is on {layer} in the abstract and on {placed['layer']} in the DEF")
        if edge != placed["edge"]:
            where = "no edge" if edge == "no edge" else f"the {edge} edge"
            faults.append(f"{port} is on {where} in the abstract and on the {placed['edge']} edge in the DEF")
        elif box != placed["box"][1:]:
            faults.append(f"{port} lies at {[value / micron for value in box]} in the abstract, "
                          f"at {[value / micron for value in placed['box'][1:]]} in the DEF")
        routed_direction = routed[port]["direction"]
        if not (pin["direction"] == routed_direction == direction):
            faults.append(f"{port} is {pin['direction']} in the abstract, {routed_direction} in the DEF "
                          f"and {direction} in the netlist")
        edges[edge] = edges.get(edge, 0) + 1
    for name in sorted(signals - set(directions)):
        faults.append(f"{name} is a pin of the abstract but no port of the netlist")

    # The abstract blocks M1 to M7 over the whole outline and leaves M8 and M9 to the supply pins.
    blockages = {}
    for layer, box in macro["blockages"]:
        blockages.setdefault(layer, []).append(box)
    for layer in SIGNAL_LAYERS:
        missing = uncovered(blockages.get(layer, []), width, height)
        if missing:
            faults.append(f"{layer} is not blocked over the whole outline, {missing / micron ** 2:.1f} um2 open")
    for layer in SUPPLY_LAYERS:
        if layer in blockages:
            faults.append(f"{layer} has blockages, which would hide the supply straps")

    # supply pins and their straps on M9
    straps = {}
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} has no pin in the abstract")
            continue
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}, not {use}")
        top = {(layer, box) for layer, box in pin["shapes"] if layer == "M9"}
        straps[name] = len(top)
        if name not in routed or routed[name]["at"] is None:
            faults.append(f"{name} has no placed pin in the routed DEF")
            continue
        expected = {shape for shape in supply_shapes(routed[name]) if shape[0] == "M9"}
        if not top:
            faults.append(f"{name} has no shape on M9")
        elif top != expected:
            faults.append(f"{name} has {len(top)} shapes on M9 in the abstract, {len(expected)} in the DEF, "
                          f"{len(top ^ expected)} of them unmatched")

    if faults:
        for fault in faults[:30]:
            print(f"check-abstract: {fault}")
        if len(faults) > 30:
            print(f"check-abstract: and {len(faults) - 30} more")
        print(f"check-abstract: FAIL, {len(faults)} faults")
        return 1

    sides = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    print(f"check-abstract: {len(directions)} ports pinned as routed ({sides}), M1 to M7 blocked over "
          f"{width / micron} by {height / micron} um, VDD {straps['VDD']} and VSS {straps['VSS']} straps on M9")
    print("check-abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
