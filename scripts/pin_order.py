#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ("west", "north", "east", "south")

# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    # units, die and the PINS section, whose statements end with a semicolon
    micron = None
    die = None
    pins = []
    words = []
    in_pins = False
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not in_pins:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    micron = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise ValueError("the die is not a rectangle")
                    die = numbers
                elif stripped.startswith("PINS "):
                    in_pins = True
                continue
            if stripped.startswith("END PINS"):
                break
            words.extend(stripped.split())
            if words and words[-1] == ";":
                pins.append(parse_pin(words[:-1]))
                words = []
        else:
            raise ValueError("no complete PINS section")
    if micron is None or die is None:
        raise ValueError("no units or die area ahead of the pins")
    return micron, die, pins


def parse_pin(words):
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "at": None, "orient": None}
    layer = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            pin["shapes"].append((layer, numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
            pin["at"] = (int(words[index + 2]), int(words[index + 3]))
            pin["orient"] = words[index + 5]
        index += 1
    return pin


def read_ports(path):
    # bit names of the top module's ports, from the declarations ahead of the first wire
    ports = []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if match:
                name = match.group(5)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    ports.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
                else:
                    ports.append(name)
            elif ports and re.match(r"\s*(wire|reg|assign|endmodule)\b|\s*\w+\s+\S+\s*\(", line):
                break
    return ports


def place(pin, micron, die):
    # edge, layer and the pin's middle in um, or a fault
    if pin["at"] is None:
        return None, "has no placement"
    if len(pin["shapes"]) != 1:
        return None, f"has {len(pin['shapes'])} shapes, not one"
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    transform = ORIENTATIONS.get(pin["orient"])
    if transform is None:
        return None, f"has an unknown orientation {pin['orient']}"
    corners = [transform(x, y) for x, y in ((x0, y0), (x1, y1))]
    left = min(x for x, _ in corners) + pin["at"][0]
    right = max(x for x, _ in corners) + pin["at"][0]
    bottom = min(y for _, y in corners) + pin["at"][1]
    top = max(y for _, y in corners) + pin["at"][1]
    if left < die[0] or bottom < die[1] or right > die[2] or top > die[3]:
        return None, "lies outside the die"
    touching = [edge for edge, touches in zip(EDGES, (left == die[0], top == die[3], right == die[2],
                                                       bottom == die[1])) if touches]
    if len(touching) != 1:
        where = "no edge" if not touching else " and ".join(touching)
        return None, f"touches {where}"
    edge = touching[0]
    middle_x = (left + right) / 2 / micron
    middle_y = (bottom + top) / 2 / micron
    position = middle_y if edge in ("west", "east") else middle_x
    return {"edge": edge, "layer": layer, "position": position, "x": middle_x, "y": middle_y,
            "box": (layer, left, bottom, right, top)}, None


def overlaps(first, second):
    return (first[0] == second[0] and first[1] < second[3] and second[1] < first[3]
            and first[2] < second[4] and second[2] < first[4])


def main():
    parser = argparse.ArgumentParser(description="Port order along each edge of the block, from its DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog of the same layout, whose ports must all be pinned")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    try:
        micron, die, pins = read_def(arguments.def_path)
        ports = read_ports(arguments.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f"pin-order: cannot read the layout: {error}")
        return 1
    if not ports:
        print(f"pin-order: no ports in {arguments.netlist}")
        return 1

    # signal pins on the edges
    rows = []
    pinned = set()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pinned.add(pin["name"])
        placed, fault = place(pin, micron, die)
        if fault:
            faults.append(f"{pin['name']} {fault}")
            continue
        rows.append({"port": pin["name"], "direction": (pin["direction"] or "").lower(), **placed})

    for port in ports:
        if port not in pinned:
            faults.append(f"{port} of the netlist has no pin")
    for name in sorted(pinned - set(ports)):
        faults.append(f"{name} is pinned but is no port of the netlist")

    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["position"], row["layer"]))
    for edge in EDGES:
        for layer in sorted({row["layer"] for row in rows}):
            line = [row for row in rows if row["edge"] == edge and row["layer"] == layer]
            for first, second in zip(line, line[1:]):
                if overlaps(first["box"], second["box"]):
                    faults.append(f"{first['port']} and {second['port']} overlap on {layer}")

    if faults:
        for fault in faults[:20]:
            print(f"pin-order: {fault}")
        if len(faults) > 20:
            print(f"pin-order: and {len(faults) - 20} more")
        print(f"pin-order: FAIL, {len(faults)} faults")
        return 1

    with open(arguments.out, "w", newline="") as output:
        output.write("# pin order of wue, written by make views from the routed layout\n")
        writer = csv.writer(output)
        writer.writerow(["port", "direction", "edge", "layer", "position_um", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["port"], row["direction"], row["edge"], row["layer"], f"{row['position']:.3f}",
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])

    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}
    print("pin-order: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES) + f", {len(rows)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
