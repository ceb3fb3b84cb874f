#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s+|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s+|\w+)\s*\((.*)\)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if net and not net.lstrip().startswith("{"):
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=48)
    parser.add_argument("--include", help="write the chains as a SystemVerilog include")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if not flops:
        sys.exit(f"scan-chains: FAIL, no scan flops in {args.netlist}")

    # clock port behind a flop, through gates, buffers and inverters
    clock_cache = {}

    def clock_of(net):
        seen = []
        while net not in clock_cache:
            seen.append(net)
            source = driver.get(net)
            if source is None:
                clock_cache[net] = net if net in ("clk", "ring_clk") else f"undriven {net}"
                break
            master, pins = instances[source]
            if CLOCK_GATE.match(master):
                net = pins.get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            else:
                clock_cache[net] = f"{master} {source}"
                break
            if net in seen:
                clock_cache[net] = "loop"
                break
        for step in seen:
            clock_cache[step] = clock_cache[net]
        return clock_cache[net]

    # scan inputs and chain ends reached from a net through buffers and inverters
    def targets(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inversion))
            for name, pin in loads[current]:
                master, pins = instances[name]
                if pin == "SI" and name in flops:
                    found.append(("flop", name, inversion))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                    stack.append((pins["Y"], inversion ^ bool(INVERTER.match(master))))
        return found

    failures = []
    chains = []
    on_chain = set()
    for index in range(args.chains):
        port = f"scan_in[{index}]"
        net = port
        members = []
        inversion = 0
        while True:
            found = targets(net)
            if len(found) != 1:
                where = members[-1] if members else port
                what = "ends nowhere" if not found else "branches to " + ", ".join(item[1] for item in found[:4])
                failures.append(f"chain {index} {what} after {where}")
                members = None
                break
            kind, name, step_inversion = found[0]
            inversion ^= step_inversion
            if kind == "port":
                if name != f"scan_out[{index}]":
                    failures.append(f"chain {index} ends at {name}")
                    members = None
                break
            if name in on_chain:
                failures.append(f"chain {index} reaches {name} a second time")
                members = None
                break
            on_chain.add(name)
            members.append(name)
            inversion ^= 1
            net = instances[name][1].get("QN")
            if net is None:
                failures.append(f"chain {index}: {name} has no QN net")
                members = None
                break
        if members is None:
            chains.append((index, 0, "-", 0))
            continue
        if not members:
            failures.append(f"chain {index} holds no flop")
        clocks = sorted({clock_of(instances[name][1].get("CLK", "")) for name in members})
        if len(clocks) != 1 or clocks[0] not in ("clk", "ring_clk"):
            failures.append(f"chain {index} is clocked by {', '.join(clocks)}")
        chains.append((index, len(members), "/".join(clocks), inversion))

    off_chain = len(flops) - len(on_chain)
    if off_chain:
        failures.append(f"{off_chain} scan flops are on no chain")

    print("chain  clock     flops  inverts")
    for index, length, clock, inversion in chains:
        print(f"{index:5d}  {clock:8s}  {length:5d}  {inversion:7d}")
    print(f"scan-chains: {len(on_chain)} of {len(flops)} scan flops on {args.chains} chains,"
          f" longest {max(chain[1] for chain in chains)}")

    if args.include:
        with open(args.include, "w") as handle:
            lengths = ", ".join(str(chain[1]) for chain in chains)
            inversions = ", ".join(str(chain[3]) for chain in chains)
            clocks = ", ".join(f'"{chain[2]}"' for chain in chains)
            handle.write(f"localparam int CHAINS = {args.chains};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{inversions}}};\n")
            handle.write(f"localparam string CHAIN_CLOCK [CHAINS] = '{{{clocks}}};\n")

    for failure in failures:
        print(f"scan-chains: {failure}")
    if failures:
        print("scan-chains: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
