#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
ADJUST = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library (?:setup|hold) time|output external delay|input external delay|max_delay|min_delay)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class Unread(Exception):
    pass


def paths(lines):
    # one full path report a block, from its start point to its slack
    block = None
    for line in lines:
        if line.startswith("Startpoint:"):
            block = [line]
        elif block is not None:
            block.append(line)
            if SLACK.match(line):
                yield block
                block = None


def parse(block):
    path = {"start": None, "end": None, "type": None, "points": [], "adjust": {}, "slack": None}
    side = "launch"
    for line in block:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Type:"):
            path["type"] = line.split()[2]
        elif "data arrival time" in line and side == "launch":
            side = "capture"
        elif (match := SLACK.match(line)):
            path["slack"] = float(match.group(1))
        elif (match := ADJUST.match(line)):
            path["adjust"][match.group(3)] = float(match.group(1))
        elif (match := POINT.match(line)):
            path["points"].append({"side": side, "delay": float(match.group(4)), "time": float(match.group(5)),
                                   "pin": match.group(7), "cell": match.group(8) or "port"})
    if None in (path["start"], path["end"], path["type"], path["slack"]) or not path["points"]:
        raise Unread(f"a path report without start, end, type, slack or points: {block[0].strip()}")
    return path


def summary(label, path):
    launch = [point for point in path["points"] if point["side"] == "launch"]
    capture = [point for point in path["points"] if point["side"] == "capture"]
    # the start's clock pin, or for a port the point ahead of it, ends the launch clock
    start = next((index for index, point in enumerate(launch) if point["pin"].startswith(path["start"] + "/")), None)
    if start is None:
        start = next((index - 1 for index, point in enumerate(launch) if point["pin"] == path["start"]), None)
    if start is None:
        raise Unread(f"{label}: the start point {path['start']} is not on the path")
    launch_clock = launch[start]["time"] if start >= 0 else 0.0
    data = launch[start + 1:]
    if not data:
        raise Unread(f"{label}: no data path after the launch clock")
    data_delay = data[-1]["time"] - launch_clock
    capture_clock = capture[-1]["time"] if capture else None
    cells = [point for point in data if point["cell"] != "port" and not point["pin"].endswith(("/D", "/SI"))]
    largest = max(data, key=lambda point: point["delay"])
    text = [f"{label}: slack {path['slack'] * 1000:+.1f} ps, {path['start']} to {data[-1]['pin']}"]
    clock_text = f"launch clock at {launch_clock * 1000:.1f} ps"
    if capture_clock is not None:
        clock_text += f", capture clock at {capture_clock * 1000:.1f} ps"
    text.append(f"  {clock_text}; data path {data_delay * 1000:.1f} ps through {len(cells)} cells, "
                f"largest step {largest['delay'] * 1000:.1f} ps at {largest['pin']} ({largest['cell']})")
    adjust = ", ".join(f"{name} {value * 1000:+.1f} ps" for name, value in path["adjust"].items())
    if adjust:
        text.append(f"  {adjust}")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT, a full path report of the sign-off timing")
    arguments = parser.parse_args()
    failed = False
    for item in arguments.reports:
        label, _, report = item.partition("=")
        try:
            with open(report) as source:
                found = [parse(block) for block in paths(source)]
            if not found:
                raise Unread(f"{report} holds no path")
            print(summary(label, min(found, key=lambda path: path["slack"])))
        except (OSError, Unread) as error:
            print(f"worst-paths: {label}: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
