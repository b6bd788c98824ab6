#!/usr/bin/env python3
"""Design description of a patched source copy"""

import json
import sys


# Prefix every file path of the copy's design.json with the copy's folder
# The bench runs from the project's root, so each run also names the copy's case folder.
def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: design_json.py COPY/design.json COPY_FOLDER")
    design = json.load(open(sys.argv[1]))
    folder = sys.argv[2].rstrip("/")

    def prefix(paths):
        return [f"{folder}/{path}" for path in paths]

    design["files"] = prefix(design["files"])
    design["inc"] = prefix(design["inc"])
    design["bench"]["files"] = prefix(design["bench"]["files"])
    design["bench"]["inc"] = prefix(design["bench"]["inc"])
    design["bench"]["data"] = prefix(design["bench"]["data"])
    design["bench"]["plusargs"] = [f"{plusarg} +cases={folder}/tests/cases" for plusarg in design["bench"]["plusargs"]]
    design["spec"] = f"{folder}/{design['spec']}"
    design["model"] = f"{folder}/{design['model']}"
    design["flow"]["config"] = f"{folder}/{design['flow']['config']}"
    design["flow"]["sdc"] = prefix(design["flow"]["sdc"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
