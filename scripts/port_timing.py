#!/usr/bin/env python3
"""Compares the port arcs of a block's Liberty model with the block's own timing of its ports."""
import argparse
import bisect
import re
import runpy
import sys

# ps; the model is read at the operating point of the own report, so table
# interpolation and rounding stay well inside this
TOLERANCE = 2.0

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise ValueError(f"unparsed text {text[position:].strip()[:40]!r}")


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError("the file ends inside a group")
        token = stream[index]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {index}")
        index += 1
        return token

    def arguments():
        take("(")
        values = []
        while stream[index] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while stream[index] != "}":
            name = take()
            if stream[index] == ":":
                take(":")
                value = take()
                while stream[index] != ";":
                    value += " " + take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif stream[index] == "(":
                values = arguments()
                if stream[index] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index] == ";":
                        take(";")
                    group.complex[name] = values
            else:
                raise ValueError(f"unexpected {stream[index]!r} after {name!r}")
        take("}")

    name = take()
    top = Group(name, arguments())
    body(top)
    return top


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def table_value(table, templates, point):
    name = table.arguments[0] if table.arguments else "scalar"
    if name not in templates and name != "scalar":
        raise ValueError(f"table template {name} is not defined")
    template = templates.get(name, {})
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
    indices = [table.complex.get(f"index_{axis}") or template.get(f"index_{axis}") for axis in (1, 2)]
    rows = numbers(table.complex["values"])
    axes = []
    for variable, index in zip(variables, indices):
        if variable is None:
            continue
        if variable not in point:
            raise ValueError(f"no operating point for {variable}")
        axes.append(([float(item) for item in index[0].split(",")], point[variable]))

    def between(grid, value):
        if len(grid) == 1:
            return 0, 0, 0.0
        place = min(max(bisect.bisect_right(grid, value) - 1, 0), len(grid) - 2)
        return place, place + 1, (value - grid[place]) / (grid[place + 1] - grid[place])

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        low, high, share = between(*axes[0])
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[low] + share * (line[high] - line[low])
    (low1, high1, share1), (low2, high2, share2) = between(*axes[0]), between(*axes[1])
    near = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return near + share1 * (far - near)


def model_arcs(library, load, derates):
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            entry = dict(group.attributes)
            entry.update({key: value for key, value in group.complex.items() if key.startswith("index_")})
            templates[group.arguments[0]] = entry
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")
    arcs = {}
    # the timer adds the pin's own capacitance, which stands for the wire inside, to the
    # load, and derates delay arcs as it does every cell's; check arcs take no derate
    for pin in pins:
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0))}
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            tables = {table.kind: table_value(table, templates, point) for table in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                role = kind.split("_")[0]
                value = max(tables[name] for name in ("rise_constraint", "fall_constraint") if name in tables)
            elif kind == "rising_edge":
                delays = [tables[name] for name in ("cell_rise", "cell_fall") if name in tables]
                role = "early" if "sdf_cond" in timing.attributes else "late"
                value = min(delays) if role == "early" else max(delays)
                value *= derates[role]
            else:
                raise ValueError(f"{pin.arguments[0]}: arc of type {kind} is not compared")
            arcs[(pin.arguments[0], role, clock)] = value
    return arcs


def own_figures(path):
    figures = {}
    bounded = set()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "bounded":
            bounded.add((fields[0], fields[1]))
        elif len(fields) == 4 and fields[1] in ("setup", "hold", "late", "early"):
            figures[(fields[0], fields[1], fields[2])] = float(fields[3])
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
    return figures, bounded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--sdc", required=True, help="constraints whose load and derates the model is read at")
    parser.add_argument("--case", default="", help="file whose edit(text) changes the model first")
    options = parser.parse_args()

    try:
        constraints = open(options.sdc).read()
        loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", constraints, re.M)
        if len(loads) != 1:
            raise ValueError(f"{options.sdc}: {len(loads)} set_load lines for all outputs, not one")
        derates = {}
        for side, role in (("early", "early"), ("late", "late")):
            found = re.findall(rf"^\s*set_timing_derate\s+-{side}\s+(\S+)\s*$", constraints, re.M)
            if len(found) > 1:
                raise ValueError(f"{options.sdc}: {len(found)} design-wide {side} derates")
            derates[role] = float(found[0]) if found else 1.0
        text = open(options.liberty).read()
        if options.case:
            text = runpy.run_path(options.case)["edit"](text)
        arcs = model_arcs(parse(text), float(loads[0]), derates)
        figures, bounded = own_figures(options.ports)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"port_timing: cannot compare: {error}")
        return 2
    if not figures or not arcs:
        print(f"port_timing: cannot compare: {len(figures)} own figures, {len(arcs)} model arcs")
        return 2

    faults = 0
    worst = (0.0, None)
    for key, own in sorted(figures.items()):
        if key not in arcs:
            print(f"MISSING {' '.join(key)}: own {own:.2f} ps, no arc in the model")
            faults += 1
            continue
        difference = arcs[key] - own
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > TOLERANCE:
            print(f"DIFFER {' '.join(key)}: model {arcs[key]:.2f} ps, own {own:.2f} ps, {difference:+.2f} ps")
            faults += 1
    # a port that only a set_max_delay bounds has setup arcs in the model that no own check matches
    skipped = 0
    for key in sorted(set(arcs) - set(figures)):
        if (key[0], key[1]) in bounded:
            skipped += 1
            continue
        print(f"MISSING {' '.join(key)}: model {arcs[key]:.2f} ps, no path in the block")
        faults += 1
    where = f" ({' '.join(worst[1])})" if worst[1] else ""
    print(f"{options.liberty}: {len(figures)} figures, {skipped} arcs of bounded ports left out, "
          f"largest difference {worst[0]:+.2f} ps{where}, tolerance {TOLERANCE:.1f} ps: "
          f"{'PASS' if faults == 0 else f'FAIL, {faults} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
