#!/usr/bin/env python3
"""Write a design file whose testbench runs take another core period, for the stand-in runs."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--keep-test", default="resets", help="runs of this test keep the design's own period")
    args = parser.parse_args()

    design = json.load(open(args.design))
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(cores) != 1:
        sys.exit(f"standin_design: {args.design} has {len(cores)} clk_core entries, not one")
    own_period = cores[0]["period_ns"]
    cores[0]["period_ns"] = args.period
    cores[0]["target_ns"] = args.period

    # The bench reads the first +period_ns, and the sign-off adds the clock's own last
    kept = 0
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = [word for word in plusargs.split() if not word.startswith("+period_ns=")]
        if f"+test={args.keep_test}" in words:
            words.append(f"+period_ns={own_period}")
            kept += 1
        else:
            words.append(f"+period_ns={args.period}")
        runs.append(" ".join(words))
    if kept == 0:
        sys.exit(f"standin_design: no run of +test={args.keep_test} in {args.design}")
    design["bench"]["plusargs"] = runs
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
