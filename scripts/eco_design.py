#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_design.py
# Design description of the patched source copy
#------------------------------------------------------------------------------
"""Write design.json with its RTL and testbench files taken from a copy."""

import argparse
import json
import sys


def moved(path, copy):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the release sources")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
    arguments = parser.parse_args()

    with open(arguments.design) as file:
        design = json.load(file)
    design["files"] = [moved(path, arguments.copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, arguments.copy) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
