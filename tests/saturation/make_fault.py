#!/usr/bin/env python3
"""Write a copy of an RTL file with one fault of a fault list put in.

Usage: make_fault.py FAULTS NAME SOURCE OUT

FAULTS holds one fault a line: a name, the text as it stands and the text of the fault,
separated by tabs; lines starting with '#' are comments. The text must occur exactly once in
SOURCE. Any other case fails.
"""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    faults_path, name, source_path, out_path = sys.argv[1:]
    found = None
    with open(faults_path) as faults:
        for number, line in enumerate(faults, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"make_fault: {faults_path}:{number}: {len(fields)} fields, not 3")
            if fields[0] == name:
                if found:
                    sys.exit(f"make_fault: {faults_path}: fault {name} named twice")
                found = fields
    if not found:
        sys.exit(f"make_fault: {faults_path}: no fault {name}")
    text = open(source_path).read()
    count = text.count(found[1])
    if count != 1:
        sys.exit(f"make_fault: fault {name}: its text occurs {count} times in {source_path}, not once")
    with open(out_path, "w") as out:
        out.write(text.replace(found[1], found[2]))
    print(f"make_fault: {out_path}: fault {name}")


if __name__ == "__main__":
    main()
