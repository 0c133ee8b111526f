#!/usr/bin/env python3
"""Worst paths of each clock from the sign-off command's timing reports, as a table for a run record."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def paths(report):
    text = Path(report).read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M).group(1)
        slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
        data = block.split("data arrival time")[0]
        launch = data.split(f"{start}/")[0] if "/" in data else data
        stages = []
        seen_start = False
        for line in data.splitlines():
            match = ROW.match(line)
            if not match:
                continue
            delay, _time, pin, cell = match.groups()
            if pin.startswith(start + "/") or pin == start:
                seen_start = True
            if seen_start:
                stages.append((float(delay), pin, cell))
        if not stages:
            sys.exit(f"worst_paths: no data path read for {start} in {report}")
        yield group, slack, start, end, max(stages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the sign-off run's timing/MODE folder")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--all-corners", action="store_true", help="setup and hold at slow, typical and fast")
    args = parser.parse_args()
    folder = Path(args.timing)
    pairs = (("setup", "slow"), ("hold", "fast"))
    if args.all_corners:
        pairs = tuple((check, corner) for corner in ("slow", "typ", "fast") for check in ("setup", "hold"))
    for check, corner in pairs:
        reports = sorted(folder.glob(f"{corner}_*/{check}.rpt"))
        if len(reports) != 1:
            sys.exit(f"worst_paths: expected one {corner} {check} report in {folder}")
        by_group = {}
        for group, slack, start, end, stage in paths(reports[0]):
            by_group.setdefault(group, []).append((slack, start, end, stage))
        print(f"{check} at {reports[0].parent.name}")
        for group in sorted(by_group):
            for slack, start, end, (delay, pin, cell) in sorted(by_group[group])[: args.count]:
                print(f"  {group:12s} {slack:7.3f}  {start} -> {end}  largest stage {delay:.3f} ns at {pin} ({cell})")


if __name__ == "__main__":
    main()
