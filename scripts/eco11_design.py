#!/usr/bin/env python3
# ============================================================================
# eco11_design.py  Design description of the patched release 1.1 sources
# ============================================================================
"""Usage: eco11_design.py SOURCE_DIR

Rewrites SOURCE_DIR/design.json so that its RTL, bench, case and model paths
name the patched copies under SOURCE_DIR, and every bench run reads its
cases from there."""

import json
import sys

PATCHED = ("rtl/", "tb/", "tests/", "model/")


def relocate(path, source):
    return f"{source}/{path}" if path.startswith(PATCHED) else path


def main():
    source = sys.argv[1].rstrip("/")
    name = f"{source}/design.json"
    with open(name) as file:
        design = json.load(file)

    design["files"] = [relocate(path, source) for path in design["files"]]
    design["model"] = relocate(design["model"], source)
    bench = design["bench"]
    bench["files"] = [relocate(path, source) for path in bench["files"]]
    bench["data"] = [relocate(path, source) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={source}/tests/cases" for run in bench["plusargs"]]

    missing = [path for path in design["files"] + bench["files"] if not path.startswith(source)]
    if missing:
        sys.exit(f"eco11_design: paths outside {source}: {' '.join(missing)}")

    with open(name, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
