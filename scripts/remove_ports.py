#!/usr/bin/env python3
#------------------------------------------------------------------------------
# remove_ports.py
# Output ports turned into wires in a netlist
#------------------------------------------------------------------------------
import argparse
import re
import sys


def remove_port(text, module, port):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_ports: {module} has no port {port}")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    # The declaration stays as a wire, so that the cells keep their net
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.port:
        text = remove_port(text, args.top, port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
