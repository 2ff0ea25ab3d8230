#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py  Design description of a patched source copy
# -----------------------------------------------------------------------------
"""Print a patched copy's design.json with its source paths pointing into
the copy, since the sign-off reads every path from the project's root."""

import json
import os
import sys

SOURCE_FOLDERS = ("rtl/", "tb/", "model/")


def moved(path, tree):
    return os.path.join(tree, path) if path.startswith(SOURCE_FOLDERS) else path


def main():
    source, tree = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    design["files"] = [moved(path, tree) for path in design["files"]]
    design["model"] = moved(design["model"], tree)
    design["bench"]["files"] = [moved(path, tree) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
