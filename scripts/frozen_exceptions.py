#!/usr/bin/env python3
"""Write the [frozen] exceptions of the change's sign-off configuration from the change stage's report."""

import argparse
import re
import sys

BEGIN = "# Exceptions, written by scripts/frozen_exceptions.py from the change stage's report"
END = "# End of the exceptions"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="reports/change.rpt of the change's build")
    parser.add_argument("config", help="sign-off configuration whose [frozen] table takes the list")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, change nothing")
    args = parser.parse_args()

    removed = []
    registers = []
    buffers = []
    with open(args.report) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "removed":
                removed.append(words[1])
            elif len(words) >= 2 and words[0] == "added_register":
                registers.append(words[1])
            elif len(words) >= 2 and words[0] == "added_leaf_buffer":
                buffers.append(words[1])
    if not registers:
        sys.exit(f"FROZEN-EXCEPTIONS FAIL: {args.report} names no added register")

    # A bus of new registers is one pattern up to its index
    patterns = []
    for name in registers:
        pattern = re.sub(r"\\\[.*$", r"\\[*", name)
        if pattern not in patterns:
            patterns.append(pattern)
    lines = [BEGIN, "except = ["]
    lines.append("  # Sinks added to the clk_core tree: the event time's registers, clock gates and select")
    lines += [f"  '{pattern}'," for pattern in sorted(patterns)]
    lines.append("  # Leaf buffers added under the new clock gates")
    lines += [f"  '{name}'," for name in sorted(buffers)]
    lines.append("  # Removed: gates and repair buffers of release 1.2's reply-word multiplexer, which")
    lines.append("  # drove nothing once the reply word took the patch's multiplexer")
    lines += [f"  '{name}'," for name in sorted(removed)]
    lines.append("]")
    lines.append(END)
    block = "\n".join(lines)

    with open(args.config) as handle:
        text = handle.read()
    match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
    if match is None:
        sys.exit(f"FROZEN-EXCEPTIONS FAIL: {args.config} has no exception block")
    updated = text[:match.start()] + block + text[match.end():]
    if args.check:
        if updated != text:
            sys.exit(f"FROZEN-EXCEPTIONS FAIL: {args.config} does not list the change's exceptions; "
                     f"run scripts/frozen_exceptions.py {args.report} {args.config}")
        print(f"FROZEN-EXCEPTIONS PASS: {len(patterns)} register patterns, {len(buffers)} leaf buffers, "
              f"{len(removed)} removed cells")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"frozen_exceptions: {len(patterns)} register patterns, {len(buffers)} leaf buffers, "
          f"{len(removed)} removed cells in {args.config}")


if __name__ == "__main__":
    main()
