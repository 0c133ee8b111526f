#!/usr/bin/env python3
"""Judge a testbench log of the resets runs at a period where the testbench's own stimulus
check cannot hold: pass only if every failure is that stimulus check."""

import argparse
import re
import sys

STIMULUS = "no clk_adc beat between clk_core edges 2, 3 and 4 after rst_core_n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.logs:
        text = open(path).read()
        fails = re.findall(r"^BENCH FAIL at [\d.]+ ns: (.*)$", text, re.M)
        checks = re.findall(r"^CHECK (.*) (passed|failed)$", text, re.M)
        verdict = re.findall(r"^BENCH (PASS|FAIL: \d+ errors)$", text, re.M)
        other = [message for message in fails if message != STIMULUS]
        if not verdict or not checks:
            print(f"RESETS-STANDIN FAIL: {path} holds no verdict or no named check")
            failed = True
            continue
        if other:
            print(f"RESETS-STANDIN FAIL: {path}: {len(other)} failures other than the stimulus check, first: {other[0]}")
            failed = True
            continue
        if verdict[-1] != "PASS" and verdict[-1] != f"FAIL: {len(fails)} errors":
            print(f"RESETS-STANDIN FAIL: {path}: the verdict '{verdict[-1]}' does not match {len(fails)} failure lines")
            failed = True
            continue
        passed = sum(1 for _, result in checks if result == "passed")
        print(f"RESETS-STANDIN {path}: {passed} of {len(checks)} named checks passed, "
              f"{len(fails)} releases without a clk_adc beat on each side")
    if failed:
        sys.exit(1)
    print("RESETS-STANDIN PASS")


if __name__ == "__main__":
    main()
