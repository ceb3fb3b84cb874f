#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SAIF_TOKEN = re.compile(r'"[^"]*"|[()]|(?:\\.|[^\s()\\])+')
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_saif(path, scope):
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    header = {}
    nets = {}
    instances = []
    found = False
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == ")":
                if instances:
                    instances.pop()
                position += 1
                continue
            if token != "(":
                sys.exit(f"saif-pins: FAIL, cannot read {path} at {token}")
            keyword = tokens[position + 1]
            if keyword in ("TIMESCALE", "DURATION", "DIVIDER"):
                end = tokens.index(")", position)
                header[keyword] = " ".join(tokens[position + 2:end])
                position = end + 1
            elif keyword == "INSTANCE":
                instances.append(plain(tokens[position + 2]))
                position += 3
            elif keyword == "NET":
                in_scope = "/".join(name for name in instances if name is not None) == scope
                found = found or in_scope
                instances.append(None)
                position += 2
                while tokens[position] == "(":
                    net = plain(tokens[position + 1])
                    position += 2
                    values = {}
                    while tokens[position] == "(":
                        values[tokens[position + 1]] = int(tokens[position + 2])
                        position += 4
                    position += 1
                    if in_scope:
                        nets[net] = values
            elif keyword == "SAIFILE":
                instances.append(None)
                position += 2
            else:
                depth = 0
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                    position += 1
                    if not depth:
                        break
    except (IndexError, ValueError):
        sys.exit(f"saif-pins: FAIL, {path} is cut short or malformed near token {position}")
    if instances:
        sys.exit(f"saif-pins: FAIL, {path} is cut short")

    for key in ("TIMESCALE", "DURATION", "DIVIDER"):
        if key not in header:
            sys.exit(f"saif-pins: FAIL, {path} has no {key}")
    if not found or not nets:
        sys.exit(f"saif-pins: FAIL, scope {scope} of {path} has no nets")
    return header, nets


def read_netlist(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    instances = []
    try:
        read_statements(tokens, instances, path)
    except (IndexError, ValueError):
        sys.exit(f"saif-pins: FAIL, {path} is cut short")
    return instances


def read_statements(tokens, instances, path):
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "endmodule":
            position += 1
            continue
        if token in ("module", "input", "output", "inout", "wire", "assign"):
            position = tokens.index(";", position) + 1
            continue
        master = token
        name = tokens[position + 1]
        if tokens[position + 2] != "(":
            sys.exit(f"saif-pins: FAIL, cannot read the statement at {master} {name} in {path}")
        position += 3
        pins = []
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                sys.exit(f"saif-pins: FAIL, positional connection on {name} in {path}")
            pin = tokens[position + 1]
            position += 3
            bits = []
            depth = 0
            while depth or tokens[position] != ")":
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                bits.append(tokens[position])
                position += 1
            position += 1
            pins.extend(connections(pin, bits, name, path))
        position += 1
        if tokens[position] != ";":
            sys.exit(f"saif-pins: FAIL, no semicolon after {name} in {path}")
        position += 1
        if not PHYSICAL.match(master):
            instances.append((plain(name.lstrip("\\")), pins))


def net_of(bits, name, path):
    if len(bits) == 1:
        return bits[0].lstrip("\\")
    if len(bits) == 4 and bits[1] == "[" and bits[3] == "]":
        return f"{bits[0]}[{bits[2]}]"
    sys.exit(f"saif-pins: FAIL, cannot read the connection {' '.join(bits)} on {name} in {path}")


def connections(pin, bits, name, path):
    if not bits:
        return []
    if bits[0] != "{":
        return [(pin, net_of(bits, name, path))]
    if bits[-1] != "}":
        sys.exit(f"saif-pins: FAIL, open concatenation on {name}.{pin} in {path}")
    parts = [[]]
    for token in bits[1:-1]:
        if token == ",":
            parts.append([])
        else:
            parts[-1].append(token)
    width = len(parts)
    return [(f"{pin}[{width - 1 - index}]", net_of(part, name, path)) for index, part in enumerate(parts)]


def durations_text(values):
    return " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC") if key in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="activity of the nets of the scope")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as wue_tb/dut")
    parser.add_argument("--output", required=True)
    parser.add_argument("--window-ns", nargs=2, type=float, metavar=("START", "END"),
                        help="the window that the file must cover")
    args = parser.parse_args()

    header, nets = read_saif(args.saif, args.scope)

    # window covered by the file
    if args.window_ns:
        match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", header["TIMESCALE"])
        if not match:
            sys.exit(f"saif-pins: FAIL, cannot read the time scale {header['TIMESCALE']} of {args.saif}")
        scale = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
        duration = int(header["DURATION"]) * scale
        start, end = args.window_ns
        if abs(duration - (end - start)) > 1e-3:
            sys.exit(f"saif-pins: FAIL, {args.saif} covers {duration:.3f} ns, "
                     f"not the {end - start:.3f} ns from {start} to {end}")

    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"saif-pins: FAIL, no cells in {args.netlist}")

    # Each pin of a cell takes the activity of its net. Only brackets are escaped, because a reader that finds
    # an escaped dot in a flattened instance name fails to match it.
    pins = 0
    missing = set()
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        '(DESIGN )',
        f"(DIVIDER {header['DIVIDER']} )",
        f"(TIMESCALE {header['TIMESCALE']})",
        f"(DURATION {header['DURATION']})",
    ]
    for level in args.scope.split("/"):
        lines.append(f"(INSTANCE {escaped(level)}")
    lines.append("(NET")
    for net, values in nets.items():
        lines.append(f"({escaped(net)} {durations_text(values)})")
    lines.append(")")
    for name, connected in instances:
        entries = []
        for pin, net in connected:
            values = nets.get(plain(net))
            if values is None:
                missing.add(net)
                continue
            entries.append(f"({escaped(pin)} {durations_text(values)})")
        if entries:
            lines.append(f"(INSTANCE {escaped(name)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
            pins += len(entries)
    lines.extend(")" for level in args.scope.split("/"))
    lines.append(")")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"saif-pins: {len(instances)} cells, {pins} pins from {len(nets)} nets, {len(missing)} nets without activity")
    if missing:
        print("saif-pins: without activity: " + " ".join(sorted(missing)[:10]))
    if len(missing) * 20 > len(nets):
        sys.exit(f"saif-pins: FAIL, {len(missing)} nets of {args.netlist} have no activity in {args.saif}")


if __name__ == "__main__":
    main()
