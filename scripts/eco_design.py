#!/usr/bin/env python3
"""Design description of an ECO's patched copy: sources under the copy, the rest as in the base."""
import json
import os
import sys

base, copy, out = sys.argv[1:4]
patched = ("rtl/", "tb/", "model/", "tests/")


def moved(path):
    if path.startswith(patched):
        moved_path = os.path.join(copy, path)
        if not os.path.exists(moved_path):
            sys.exit(f"eco design: {moved_path} missing from the patched copy")
        return moved_path
    return path


design = json.load(open(base))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
