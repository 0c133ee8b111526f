#!/usr/bin/env python3
"""Point the design.json of a patched source copy at the copied files."""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_source.py SOURCE_FOLDER")
    folder = sys.argv[1].rstrip("/")
    path = os.path.join(folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def copied(name):
        moved = os.path.join(folder, name)
        if not os.path.isfile(moved):
            sys.exit(f"ECO-SOURCE FAIL: {moved} is not in the copy")
        return moved

    # Sources, bench and model move to the copy; documents and flow settings stay
    design["files"] = [copied(name) for name in design["files"]]
    design["bench"]["files"] = [copied(name) for name in design["bench"]["files"]]
    design["model"] = copied(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"ECO-SOURCE {len(design['files'])} design files and "
          f"{len(design['bench']['files'])} bench files in {folder}")


if __name__ == "__main__":
    main()
