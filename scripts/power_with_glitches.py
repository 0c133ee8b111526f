#!/usr/bin/env python3
"""Sign-off power with the glitch increment of the same layout added."""

import argparse
import json
import math
import re
import sys

ENERGY = re.compile(r"^Energy:\s+(\S+) J in (\S+) s: .* glitches ([0-9.]+)%")
TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[0-9.]+%$")
PARASITICS = re.compile(r"^# Parasitics: (.+)$")
ACTIVITY = re.compile(r"^# Activity: (.+), glitches (counted|not counted)$")


class Failure(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{what} is not a number: '{text}'")
    if not math.isfinite(value):
        raise Failure(f"{what} is not finite: '{text}'")
    return value


def read_estimate(path, glitches):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    found = {}
    for line in lines:
        for key, pattern in (("energy", ENERGY), ("total", TOTAL), ("parasitics", PARASITICS), ("activity", ACTIVITY)):
            match = pattern.match(line)
            if match:
                if key in found:
                    raise Failure(f"{path} holds two '{key}' lines")
                found[key] = match.groups()
    for key in ("energy", "total", "parasitics", "activity"):
        if key not in found:
            raise Failure(f"{path} holds no {key} line")

    counted = found["activity"][1] == "counted"
    if counted != glitches:
        raise Failure(f"{path} is an estimate with glitches {found['activity'][1]}, expected the other")
    if not found["parasitics"][0].startswith("extracted, "):
        raise Failure(f"{path} is not on extracted parasitics: {found['parasitics'][0]}")

    energy = number(found["energy"][0], f"{path} energy")
    duration = number(found["energy"][1], f"{path} duration")
    if energy <= 0 or duration <= 0:
        raise Failure(f"{path} has no energy over its run ({energy} J in {duration} s)")
    power_mw = energy / duration * 1e3

    # The table's total has three digits, the energy line five
    total_mw = number(found["total"][3], f"{path} total") * 1e3
    if abs(total_mw - power_mw) > 0.006 * power_mw:
        raise Failure(f"{path}: energy gives {power_mw:.3f} mW but the table's total is {total_mw:.3f} mW")

    return {
        "power_mw": power_mw,
        "share": number(found["energy"][2], f"{path} glitch share"),
        "parasitics": found["parasitics"][0],
        "activity": found["activity"][0],
    }


def read_signoff(path):
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        raise Failure(f"{path} holds no sign-off power_mw")
    return float(value)


def pending_row(path, key):
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return None
    for line in lines:
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off's report.json")
    parser.add_argument("--plain", required=True, help="estimate without glitches")
    parser.add_argument("--glitch", required=True, help="estimate with glitches")
    parser.add_argument("--goal", required=True, type=float, help="goal in mW")
    parser.add_argument("--pending", required=True, help="the sign-off's pending list")
    args = parser.parse_args()

    key = "power_with_glitches_mw"
    try:
        signoff_mw = read_signoff(args.signoff)
        plain = read_estimate(args.plain, False)
        glitch = read_estimate(args.glitch, True)
        for item in ("parasitics", "activity"):
            if plain[item] != glitch[item]:
                raise Failure(f"the estimates differ in {item}: '{plain[item]}' and '{glitch[item]}'")
        if plain["share"] != 0:
            raise Failure(f"the estimate without glitches gives them {plain['share']}% of the energy")
        increment_mw = glitch["power_mw"] - plain["power_mw"]
        if increment_mw < 0:
            raise Failure(f"glitches lower the estimate by {-increment_mw:.3f} mW")
    except Failure as failure:
        print(f"POWER-WITH-GLITCHES FAIL: {failure}")
        return 1

    figure = signoff_mw + increment_mw
    print(f"signoff_power_mw {signoff_mw:.3f}")
    print(f"estimate_without_glitches_mw {plain['power_mw']:.3f}")
    print(f"estimate_with_glitches_mw {glitch['power_mw']:.3f}")
    print(f"glitch_share_pct {glitch['share']:.1f}")
    print(f"glitch_increment_mw {increment_mw:.3f}")
    print(f"{key} {figure:.3f}")
    print(f"goal_mw {args.goal:.2f}")

    row = pending_row(args.pending, key)
    if figure <= args.goal:
        if row is not None:
            print(f"POWER-WITH-GLITCHES FAIL: the goal is met, but {args.pending} still lists {key}")
            return 1
        print(f"POWER-WITH-GLITCHES PASS: {figure:.3f} mW within {args.goal:.2f} mW")
        return 0
    if row is None:
        print(f"POWER-WITH-GLITCHES FAIL: {figure:.3f} mW over {args.goal:.2f} mW")
        return 1
    print(f"POWER-WITH-GLITCHES OPEN: {figure:.3f} mW over {args.goal:.2f} mW, listed in {args.pending}: {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
