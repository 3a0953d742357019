#------------------------------------------------------------------------------
# view_check.py
# Timing views against flat figures of the layout
#------------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# Table points at which the flat figures are taken: ports without a driving
# cell switch with no transition, and outputs carry the SDC's 10 fF
POINT = {
    "input_net_transition": 0.0,
    "related_pin_transition": 0.0,
    "constrained_pin_transition": 0.0,
    "total_output_net_capacitance": 0.010,
}
LIMIT_PCT = 2.0


class Unparsed(Exception):
    pass


#==============================================================================
# Liberty
#==============================================================================
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.+?)\s*;\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$', re.S)
COMMENT = re.compile(r'^\s*/\*.*\*/\s*$')


def numbers(text):
    return [float(value) for value in re.findall(r'[-+0-9.eE]+', text.replace('\\', ' '))]


def parse_liberty(path, unparsed):
    lines = path.read_text().split("\n")
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        index += 1
        # A statement with open parentheses goes on over the next lines
        while line.count("(") > line.count(")") and index < len(lines):
            line += "\n" + lines[index]
            index += 1
        if not line.strip() or COMMENT.match(line):
            continue
        if line.strip() == "}":
            if len(stack) == 1:
                raise Unparsed(f"{path}:{number}: closing brace without a group")
            stack.pop()
            continue
        match = GROUP.match(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2)
            continue
        unparsed.append(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if len(stack) != 1:
        raise Unparsed(f"{path}: {len(stack) - 1} groups left open")
    return root


def walk(group, kind):
    for child in group["groups"]:
        if child["kind"] == kind:
            yield child
        yield from walk(child, kind)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0], 0
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            break
    share = (point - axis[low]) / (axis[low + 1] - axis[low])
    return low, share


def lookup(table, template):
    values = numbers(table["attributes"]["values"])
    if template is None:
        return values[0]
    axes = []
    for position in (1, 2):
        variable = template["attributes"].get(f"variable_{position}")
        if variable is None:
            break
        if variable not in POINT:
            raise Unparsed(f"table variable {variable} has no flat point")
        index = table["attributes"].get(f"index_{position}", template["attributes"][f"index_{position}"])
        axes.append((numbers(index), POINT[variable]))
    if len(axes) == 1:
        axis, point = axes[0]
        low, share = interpolate(axis, values, point)
        return values[low] + share * (values[low + 1] - values[low])
    (rows, row_point), (columns, column_point) = axes
    row, row_share = interpolate(rows, values, row_point)
    column, column_share = interpolate(columns, values, column_point)
    width = len(columns)

    def at(r, c):
        return values[r * width + c]

    top = at(row, column) + column_share * (at(row, column + 1) - at(row, column))
    bottom = at(row + 1, column) + column_share * (at(row + 1, column + 1) - at(row + 1, column))
    return top + row_share * (bottom - top)


def view_figure(library, port, clock, timing_type, table_name, side):
    templates = {group["name"]: group for group in walk(library, "lu_table_template")}
    for pin in walk(library, "pin"):
        if pin["name"] != port:
            continue
        for timing in pin["groups"]:
            attributes = timing["attributes"]
            if timing["kind"] != "timing" or attributes.get("related_pin") != clock:
                continue
            if attributes.get("timing_type") != timing_type:
                continue
            # Early times stand in the groups with an sdf_cond
            if ("sdf_cond" in attributes) != (side == "early") and timing_type == "rising_edge":
                continue
            for table in timing["groups"]:
                if table["kind"] == table_name:
                    template = None if table["name"] == "scalar" else templates[table["name"]]
                    return lookup(table, template)
    return None


def load_view(arguments, corner, mode, libraries, failures):
    view = Path(arguments.views) / f"{arguments.top}_{corner}_{mode}.lib"
    if view not in libraries:
        try:
            libraries[view] = parse_liberty(view, failures)
        except OSError as error:
            failures.append(str(error))
            libraries[view] = None
    return view, libraries[view]


#==============================================================================
# Flat figures
#==============================================================================
MODES = r'(func|shift|capture)'
FIGURE = re.compile(rf'^figure (\S+) {MODES} (\S+) (\S+) (\w+) (\w+) (late|early) (derated|nominal) '
                    r'(-?\d+\.\d+)$')
MISSING = re.compile(rf'^missing (\S+) {MODES} (\S+) (\S+) (\w+) (\w+) (late|early) (derated|nominal)$')
CLOCKS = re.compile(rf'^clocks (\S+) {MODES} (\S+(?: \S+)*)$')
HELD = re.compile(rf'^held (\S+) {MODES}((?: \S+=[01])*)$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of TOP_CORNER_MODE.lib")
    parser.add_argument("--top", default="plrx")
    parser.add_argument("--table", required=True)
    parser.add_argument("figures", nargs="+")
    arguments = parser.parse_args()

    failures = []
    flat = {}
    sessions = {}
    for figures in arguments.figures:
        session = {}
        for number, line in enumerate(Path(figures).read_text().splitlines(), 1):
            match = CLOCKS.match(line) or HELD.match(line)
            if match:
                corner, mode, names = match.groups()
                kind = line.split()[0]
                if kind in session:
                    failures.append(f"{figures}:{number}: second {kind} line")
                session[kind] = (corner, mode, names.split())
                continue
            match = FIGURE.match(line)
            if not match:
                failures.append(f"{figures}:{number}: " +
                                ("no flat path: " if MISSING.match(line) else "unparsed line: ") + line)
                continue
            *key, derates, value = match.groups()
            flat.setdefault(tuple(key), {})[derates] = float(value)
        if set(session) != {"clocks", "held"} or session["clocks"][:2] != session["held"][:2]:
            failures.append(f"{figures}: lacks the clocks and held ports of its session")
            continue
        corner, mode, clocks = session["clocks"]
        held = dict(name.split("=") for name in session["held"][2])
        sessions[(corner, mode)] = (set(clocks), held)

    # A view's delay arcs carry no derates, which the chip applies as to any
    # cell, while its setup and hold figures carry the block's own. Each is
    # compared with the flat figure of the same kind, and the other is shown
    # beside it. Neither carries clock uncertainty.
    rows = []
    libraries = {}
    for key, figures in flat.items():
        corner, mode, port, clock, timing_type, table, side = key
        arc = f"{port} {timing_type} {table} {side}"
        if set(figures) != {"derated", "nominal"}:
            failures.append(f"{corner} {mode}: {arc} lacks a flat figure with or without derates")
            continue
        view, library = load_view(arguments, corner, mode, libraries, failures)
        if library is None:
            continue
        figure = view_figure(library, port, clock, timing_type, table, side)
        if figure is None:
            failures.append(f"{view.name}: arc missing: {arc} to {clock}")
            continue
        like, other = ("nominal", "derated") if timing_type == "rising_edge" else ("derated", "nominal")
        difference = figure - figures[like]
        share = 100.0 * difference / abs(figures[like]) if figures[like] else float("inf")
        rows.append((arc, corner, mode, figure, figures[like], difference, share, figures[other]))

    # A port that the constraints hold carries no arc in the view, and every
    # arc is related to a clock that the constraints define
    for (corner, mode), (clocks, held) in sessions.items():
        view, library = load_view(arguments, corner, mode, libraries, failures)
        if library is None:
            continue
        for pin in walk(library, "pin"):
            timings = [group["attributes"] for group in pin["groups"] if group["kind"] == "timing"]
            related = sorted({timing["related_pin"] for timing in timings if "related_pin" in timing})
            if timings and pin["name"] in held:
                failures.append(f"{view.name}: arc on held port: {pin['name']} "
                                f"({', '.join(sorted({timing.get('timing_type', '') for timing in timings}))}), "
                                f"held at {held[pin['name']]}")
            for name in related:
                if name not in clocks:
                    failures.append(f"{view.name}: arc to a clock the constraints lack: {pin['name']} to {name}")

    width = max([len(row[0]) for row in rows] + [3])
    rule = f"{'=' * width}  ================  =======  =======  =======  ==========  ========  ======="
    text = [rule,
            f"{'Arc':<{width}}  Corner            Mode     Liberty  Flat     Difference  Percent   Other",
            rule]
    for arc, corner, mode, figure, like, difference, share, other in rows:
        mark = "*" if abs(share) > LIMIT_PCT else " "
        text.append(f"{arc:<{width}}  {corner:<16}  {mode:<7}  {figure:7.3f}  {like:7.3f}  "
                    f"{difference:+10.3f}  {share:+7.1f}{mark}  {other:7.3f}")
    text.append(rule)
    Path(arguments.table).write_text("\n".join(text) + "\n")
    print("\n".join(text))

    over = sum(1 for row in rows if abs(row[6]) > LIMIT_PCT)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"view_check: {len(rows)} arcs compared, {over} over {LIMIT_PCT:.0f}% (marked *), "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
