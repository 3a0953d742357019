#!/usr/bin/env python3
#------------------------------------------------------------------------------
# def_splice.py
# Routed nets spliced into an edited DEF
#------------------------------------------------------------------------------
"""Copy the wiring of the listed nets from a routed DEF into an edited one.

Every other net keeps its entry of the edited DEF unchanged. The script
fails when a listed net is missing from either DEF, has other pins in the
routed one, or has no wiring there.
"""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(lines):
    """Entries of the NETS section: name to (first line, last line)."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if text == "END NETS":
            if start is not None:
                raise ValueError(f"net {name} is not closed before END NETS")
            return entries
        if start is None:
            if not text.startswith("- "):
                if text:
                    raise ValueError(f"unparsed line {index + 1} in NETS: {text}")
                continue
            name = text.split()[1]
            start = index
        if text.endswith(";"):
            entries[name] = (start, index)
            start = None
    raise ValueError("no END NETS")


def pins(lines):
    """Pins of a net entry, from its lines ahead of the wiring."""
    head = []
    for line in lines:
        if "+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line:
            break
        head.append(line)
    return sorted(PIN.findall(" ".join(head)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF with the netlist edits and no wires on the changed nets")
    parser.add_argument("routed", help="DEF in which the changed nets were routed")
    parser.add_argument("nets", help="list of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        changed = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    with open(arguments.edited) as file:
        edited = file.read().split("\n")
    with open(arguments.routed) as file:
        routed = file.read().split("\n")
    edited_nets = net_entries(edited)
    routed_nets = net_entries(routed)

    faults = []
    replacements = {}
    for name in changed:
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in edited_nets else def_name
        if key not in edited_nets:
            faults.append(f"{name} is not in {arguments.edited}")
            continue
        if key not in routed_nets:
            faults.append(f"{name} is not a routed net of {arguments.routed}")
            continue
        first, last = edited_nets[key]
        new_first, new_last = routed_nets[key]
        old_lines = edited[first:last + 1]
        new_lines = routed[new_first:new_last + 1]
        if pins(old_lines) != pins(new_lines):
            faults.append(f"{name} has other pins in {arguments.routed}")
            continue
        if not any("+ ROUTED" in line for line in new_lines) and len(pins(new_lines)) > 1:
            faults.append(f"{name} has no wiring in {arguments.routed}")
            continue
        replacements[first] = (last, new_lines)

    if faults:
        for fault in faults:
            print(f"FAIL splice: {fault}")
        sys.exit(1)

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, new_lines = replacements[index]
            output.extend(new_lines)
            index = last + 1
        else:
            output.append(edited[index])
            index += 1
    with open(arguments.out, "w") as file:
        file.write("\n".join(output))
    print(f"splice: {len(replacements)} nets of {arguments.routed} in {arguments.out}, "
          f"{len(edited_nets) - len(replacements)} nets as edited")


if __name__ == "__main__":
    main()
