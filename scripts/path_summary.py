#!/usr/bin/env python3
"""Table of the worst paths of a sign-off timing report.

usage: path_summary.py REPORT GROUP COUNT

REPORT is a setup.rpt or hold.rpt that sign-off wrote with full clock paths, GROUP a path group
such as clk_core, or all for every group. Each path gives its start and end, slack, the unit of its end point, its data
delay and the launch and capture clock latencies, and whether the data path or the skew between
the two clocks costs it more. The report prints output pins only, so each data delay holds the
wire delay into the next cell.
"""

import re
import sys

NUMBER = r"-?\d+\.\d+"
PATH_LINE = re.compile(rf"^\s*(\d+\s+{NUMBER}\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)")
EDGE_LINE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)")


def unit_of(name):
    match = re.match(r"^([^.]+)\.", name)
    return match.group(1) if match else "top"


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        group = next(line.split()[2] for line in lines if line.startswith("Path Group: "))
        kind = next(line.split()[2] for line in lines if line.startswith("Path Type: "))
        slack_lines = [line for line in lines if line.rstrip().endswith(")") and "slack (" in line]
        if not slack_lines:
            raise ValueError(f"no slack line for the path from {start}")
        slack = float(slack_lines[0].split()[0])

        # launch clock, data path, capture clock
        part = 0
        edges = []
        launch = capture = None
        data = 0.0
        for line in lines:
            edge = EDGE_LINE.match(line)
            if edge:
                edges.append(float(edge.group(2)))
                part += 1
                continue
            if "data arrival time" in line:
                part = 2
                continue
            found = PATH_LINE.match(line)
            if not found:
                continue
            delay, time, pin = float(found.group(3)), float(found.group(4)), found.group(5)
            if part == 1 and launch is None:
                if pin.startswith(start + "/") or pin == start:
                    launch = time - edges[0]
                    part = 11
                continue
            if part == 11:
                data += delay
            if part == 3 and capture is None and pin.split("/")[0] == end.split("/")[0]:
                capture = time - edges[1]
        if launch is None:
            launch = 0.0
        if capture is None:
            capture = 0.0
        paths.append(dict(start=start, end=end, group=group, kind=kind, slack=slack, data=data,
                          launch=launch, capture=capture))
    return paths


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, group, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    paths = [path for path in parse(open(report).read()) if group in ("all", path["group"])]
    if not paths:
        sys.exit(f"{report}: no paths of group {group}")
    paths.sort(key=lambda path: path["slack"])
    for path in paths[:count]:
        skew = path["launch"] - path["capture"]
        # Late launch costs setup, early launch costs hold.
        cost = skew if path["kind"] == "max" else -skew
        if path["kind"] == "max":
            dominant = "clock skew" if cost > path["data"] else "data path"
        else:
            dominant = "clock skew" if cost > 0 else "short data path"
        print(f"{path['slack'] * 1000:7.1f} ps  {unit_of(path['end']):<18} {path['start']} -> {path['end']}  "
              f"data {path['data'] * 1000:.1f} ps, launch {path['launch'] * 1000:.1f} ps, "
              f"capture {path['capture'] * 1000:.1f} ps, skew cost {cost * 1000:+.1f} ps; {dominant}")

if __name__ == "__main__":
    main()
