#!/usr/bin/env python3
import argparse
import re
import sys


def flop_on(text, net):
    pattern = re.compile(r"\n( SDFH\w+ (\\\S+ |\w+) \((?:[^;]*?)\.SI\(" + re.escape(net) + r"\)\);)")
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"break-chain: {len(matches)} flops take their scan input from {net}")
    return matches[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--fault", choices=["scan-enable", "skip"], required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    port = f"scan_in[{args.chain}]"
    first = flop_on(text, port)

    # first flop of the chain captures its functional input while shifting
    if args.fault == "scan-enable":
        original = first
        broken = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", first)

    # second flop of the chain reads the chain input, passing the first flop by
    else:
        output = re.search(r"\.QN\(([^)]*)\)", first).group(1)
        original = flop_on(text, output)
        broken = original.replace(f".SI({output})", f".SI({port})")

    if broken == original:
        sys.exit("break-chain: the netlist was not changed")
    text = text.replace(original, broken)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break-chain: {args.fault} fault on chain {args.chain}")


if __name__ == "__main__":
    main()
