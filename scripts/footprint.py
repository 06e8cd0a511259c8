#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import Counter

# masters outside the standard cell library are macros and partitions
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

PLACEMENTS = ("PLACED", "FIXED", "COVER")

# pin shapes turn about the placement point, DEF orientation by orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

# pin keywords that say nothing of the footprint, skipped with their values
PIN_EXTRAS = ("ANTENNA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")

PIN_HEADER = ["pin", "name", "direction", "use", "port", "layer", "shape", "x", "y", "orientation", "status"]
EDGE_HEADER = ["edge", "side", "position", "name"]
INSTANCE_HEADER = ["instance", "name", "master", "x", "y", "orientation", "status"]


class Unreadable(Exception):
    pass


def points(tokens):
    text = " ".join(tokens)
    found = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", text).strip():
        raise Unreadable(f"no points in '{text}'")
    return [(int(x), int(y)) for x, y in found]


def shape_text(corners):
    return " ".join(f"( {x} {y} )" for x, y in corners)


def groups(tokens):
    # the fields of a statement between its plus signs
    group = []
    for token in tokens:
        if token == "+":
            if group:
                yield group
            group = []
        else:
            group.append(token)
    if group:
        yield group


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"pin statement '{' '.join(tokens[:6])}'")
    pin = {"name": tokens[1], "direction": "-", "use": "-", "ports": []}
    port = None
    for group in groups(tokens[2:]):
        keyword = group[0]
        if keyword in ("NET", "SPECIAL") or keyword.startswith(PIN_EXTRAS):
            continue
        if keyword == "DIRECTION" and len(group) == 2:
            pin["direction"] = group[1]
        elif keyword == "USE" and len(group) == 2:
            pin["use"] = group[1]
        elif keyword == "PORT" and len(group) == 1:
            port = {"shapes": [], "placement": ("UNPLACED", None, None, "-")}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "UNPLACED") or keyword in PLACEMENTS:
            # a pin of one port may leave out the PORT keyword
            if port is None:
                port = {"shapes": [], "placement": ("UNPLACED", None, None, "-")}
                pin["ports"].append(port)
            if keyword in ("LAYER", "POLYGON"):
                rest = group[2:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                corners = points(rest)
                if keyword == "LAYER" and len(corners) != 2 or keyword == "POLYGON" and len(corners) < 3:
                    raise Unreadable(f"pin {pin['name']}: shape '{' '.join(group)}'")
                port["shapes"].append((group[1], shape_text(corners)))
            elif keyword == "VIA":
                rest = group[2:] if group[1] != "MASK" else group[4:]
                via = group[1] if group[1] != "MASK" else group[3]
                port["shapes"].append((f"via {via}", shape_text(points(rest))))
            elif keyword == "UNPLACED":
                port["placement"] = ("UNPLACED", None, None, "-")
            else:
                (x, y), = points(group[1:-1])
                if group[-1] not in TURNS:
                    raise Unreadable(f"pin {pin['name']}: orientation '{group[-1]}'")
                port["placement"] = (keyword, x, y, group[-1])
        else:
            raise Unreadable(f"pin {pin['name']}: unknown field '{' '.join(group)}'")
    return pin


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"component statement '{' '.join(tokens[:6])}'")
    instance = {"name": tokens[1], "master": tokens[2], "placement": ("UNPLACED", None, None, "-")}
    for group in groups(tokens[3:]):
        if group[0] in PLACEMENTS:
            (x, y), = points(group[1:-1])
            instance["placement"] = (group[0], x, y, group[-1])
    return instance


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


def read_def(lines):
    # only the header, COMPONENTS and PINS are read, and reading stops after both
    layout = {"design": None, "units": None, "diearea": None, "pins": None, "instances": None}
    section = None
    declared = 0
    entries = []
    statement = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if section is None:
            if fields[0] in ("COMPONENTS", "PINS"):
                if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                    raise Unreadable(f"line {number}: '{line.strip()}'")
                section, declared, entries, statement = fields[0], int(fields[1]), [], []
            elif fields[0] == "DESIGN" and len(fields) == 3:
                layout["design"] = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) == 5:
                layout["units"] = fields[3]
            elif fields[0] == "DIEAREA":
                if fields[-1] != ";":
                    raise Unreadable(f"line {number}: DIEAREA over several lines")
                layout["diearea"] = shape_text(points(fields[1:-1]))
            elif fields[:2] == ["END", "DESIGN"]:
                break
            continue

        if fields[0] == "END":
            if fields[1:] != [section] or statement:
                raise Unreadable(f"line {number}: {section} ends inside a statement")
            if len(entries) != declared:
                raise Unreadable(f"{section} declares {declared} entries and holds {len(entries)}")
            layout["pins" if section == "PINS" else "instances"] = entries
            section = None
            if layout["pins"] is not None and layout["instances"] is not None:
                break
            continue
        statement += fields
        if not statement[-1].endswith(";"):
            continue
        statement[-1] = statement[-1][:-1]
        if not statement[-1]:
            statement.pop()
        if section == "PINS":
            entries.append(parse_pin(statement))
        elif len(statement) > 2 and STANDARD_CELL.search(statement[2]):
            entries.append(None)
        else:
            entries.append(parse_component(statement))
        statement = []

    if section:
        raise Unreadable(f"{section} has no end")
    missing = [key for key in ("design", "units", "diearea") if layout[key] is None]
    missing += [name for key, name in (("pins", "PINS"), ("instances", "COMPONENTS")) if layout[key] is None]
    if missing:
        raise Unreadable("no " + ", ".join(missing))
    layout["instances"] = [instance for instance in layout["instances"] if instance]
    layout["edges"] = edges(layout)
    return layout


def edges(layout):
    # the side of a pin is the one die edge that its shapes touch; pins that touch none
    # or several (the supply grid) have no place in an edge's order
    die = points(layout["diearea"].split())
    left, right = min(x for x, _ in die), max(x for x, _ in die)
    bottom, top = min(y for _, y in die), max(y for _, y in die)
    sides = {"N": [], "E": [], "S": [], "W": []}
    for pin in layout["pins"]:
        corners = []
        for port in pin["ports"]:
            status, x, y, orientation = port["placement"]
            if x is None:
                continue
            for layer, shape in port["shapes"]:
                for dx, dy in points(shape.split()):
                    turned = TURNS[orientation](dx, dy)
                    corners.append((x + turned[0], y + turned[1]))
        if not corners:
            continue
        low_x, high_x = min(x for x, _ in corners), max(x for x, _ in corners)
        low_y, high_y = min(y for _, y in corners), max(y for _, y in corners)
        touched = [side for side, touches in (("N", high_y >= top), ("E", high_x >= right),
                                              ("S", low_y <= bottom), ("W", low_x <= left)) if touches]
        if len(touched) == 1:
            along = low_x + high_x if touched[0] in "NS" else low_y + high_y
            sides[touched[0]].append((along, pin["name"]))
    return {side: [name for _, name in sorted(found)] for side, found in sides.items()}


def rows(layout):
    yield ["design", layout["design"]]
    yield ["units", layout["units"]]
    yield ["diearea", layout["diearea"]]
    yield ["#"] + PIN_HEADER
    for pin in layout["pins"]:
        for index, port in enumerate(pin["ports"]):
            status, x, y, orientation = port["placement"]
            for layer, shape in port["shapes"] or [("-", "-")]:
                yield ["pin", pin["name"], pin["direction"], pin["use"], str(index), layer, shape,
                       "-" if x is None else str(x), "-" if y is None else str(y), orientation, status]
    yield ["#"] + EDGE_HEADER + ["(north and south from west to east, east and west from south to north)"]
    for side, names in layout["edges"].items():
        for position, name in enumerate(names, 1):
            yield ["edge", side, str(position), name]
    yield ["#"] + INSTANCE_HEADER
    for instance in layout["instances"]:
        status, x, y, orientation = instance["placement"]
        yield ["instance", instance["name"], instance["master"], "-" if x is None else str(x),
               "-" if y is None else str(y), orientation, status]


def summary(layout):
    pins = {}
    for pin in layout["pins"]:
        ports = [(port["placement"], Counter(port["shapes"])) for port in pin["ports"]]
        pins[pin["name"]] = (pin["direction"], pin["use"], ports)
    places = {name: (side, position) for side, names in layout["edges"].items()
              for position, name in enumerate(names, 1)}
    instances = {instance["name"]: (instance["master"], instance["placement"]) for instance in layout["instances"]}
    return pins, places, instances


def read_table(path):
    layout = {"design": None, "units": None, "diearea": None, "pins": [], "instances": [],
              "edges": {"N": [], "E": [], "S": [], "W": []}}
    pins = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            wanted = {"design": 2, "units": 2, "diearea": 2, "pin": len(PIN_HEADER), "edge": len(EDGE_HEADER),
                      "instance": len(INSTANCE_HEADER)}.get(kind)
            if wanted != len(fields):
                raise Unreadable(f"{path} line {number}: '{line.strip()}'")
            if kind in ("design", "units", "diearea"):
                layout[kind] = fields[1]
            elif kind == "pin":
                _, name, direction, use, port, layer, shape, x, y, orientation, status = fields
                if name not in pins:
                    pins[name] = {"name": name, "direction": direction, "use": use, "ports": []}
                    layout["pins"].append(pins[name])
                ports = pins[name]["ports"]
                if int(port) == len(ports):
                    ports.append({"shapes": [], "placement": (status, None if x == "-" else int(x),
                                                              None if y == "-" else int(y), orientation)})
                elif int(port) != len(ports) - 1:
                    raise Unreadable(f"{path} line {number}: port {port} out of order")
                if layer != "-":
                    ports[-1]["shapes"].append((layer, shape))
            elif kind == "edge":
                _, side, position, name = fields
                if side not in layout["edges"] or int(position) != len(layout["edges"][side]) + 1:
                    raise Unreadable(f"{path} line {number}: edge place out of order")
                layout["edges"][side].append(name)
            else:
                _, name, master, x, y, orientation, status = fields
                layout["instances"].append({"name": name, "master": master, "placement": (
                    status, None if x == "-" else int(x), None if y == "-" else int(y), orientation)})
    missing = [key for key in ("design", "units", "diearea") if layout[key] is None]
    if missing or not layout["pins"]:
        raise Unreadable(f"{path} has no " + ", ".join(missing or ["pins"]))
    return layout


def placement_text(placement):
    status, x, y, orientation = placement
    return status if x is None else f"{status} ( {x} {y} ) {orientation}"


def compare(new, table):
    differences = []
    for key in ("design", "units", "diearea"):
        if new[key] != table[key]:
            differences.append(f"{key} {new[key]}, the table has {table[key]}")

    new_pins, new_places, new_instances = summary(new)
    old_pins, old_places, old_instances = summary(table)
    for name, (direction, use, ports) in old_pins.items():
        if name not in new_pins:
            differences.append(f"pin {name}: missing")
            continue
        new_direction, new_use, new_ports = new_pins[name]
        if new_direction != direction:
            differences.append(f"pin {name}: direction {new_direction}, the table has {direction}")
        if new_use != use:
            differences.append(f"pin {name}: use {new_use}, the table has {use}")
        if len(new_ports) != len(ports):
            differences.append(f"pin {name}: {len(new_ports)} ports, the table has {len(ports)}")
            continue
        for index, ((placement, shapes), (new_placement, new_shapes)) in enumerate(zip(ports, new_ports)):
            port = f" port {index}" if len(ports) > 1 else ""
            if new_placement != placement:
                differences.append(f"pin {name}{port}: placed {placement_text(new_placement)}, "
                                   f"the table has {placement_text(placement)}")
            if new_shapes != shapes:
                extra = ", ".join(f"{layer} {shape}" for layer, shape in (new_shapes - shapes).elements())
                lost = ", ".join(f"{layer} {shape}" for layer, shape in (shapes - new_shapes).elements())
                differences.append(f"pin {name}{port}: shapes {extra or 'none'} in place of {lost or 'none'}")
    for name in new_pins:
        if name not in old_pins:
            differences.append(f"pin {name}: not in the table")

    # pins that change side, then the order on each side of the pins on it in both, so that
    # an added or missing pin does not shift the places of all those after it
    common = set(new_pins) & set(old_pins)
    for name in sorted(common):
        new_side, old_side = (places[name][0] if name in places else None for places in (new_places, old_places))
        if new_side != old_side:
            differences.append(f"edge order: pin {name} on side {new_side or 'none'}, "
                               f"the table has side {old_side or 'none'}")
    for side, names in table["edges"].items():
        old_order = [name for name in names if name in common and new_places.get(name, ("",))[0] == side]
        new_order = [name for name in new["edges"][side] if name in set(old_order)]
        for position, (new_name, old_name) in enumerate(zip(new_order, old_order), 1):
            if new_name != old_name:
                differences.append(f"edge order: side {side} place {position} of the pins on it in both holds "
                                   f"{new_name}, the table has {old_name}")

    for name, (master, placement) in old_instances.items():
        if name not in new_instances:
            differences.append(f"instance {name}: missing")
            continue
        new_master, new_placement = new_instances[name]
        if new_master != master:
            differences.append(f"instance {name}: master {new_master}, the table has {master}")
        if new_placement != placement:
            differences.append(f"instance {name}: placed {placement_text(new_placement)}, "
                               f"the table has {placement_text(placement)}")
    for name, (master, _) in new_instances.items():
        if name not in old_instances:
            differences.append(f"instance {name}: {master} not in the table")
    return differences


def load_case(path):
    case = {}
    exec(compile(open(path).read(), path, "exec"), case)
    if "edit" not in case or "case_level" not in case:
        raise Unreadable(f"case {path} defines no case_level or edit")
    return case


def copy_with_case(source, case, build, name):
    os.makedirs(build, exist_ok=True)
    target = os.path.join(build, f"{name}.def")
    try:
        with open_text(source) as text, open(target, "w") as copy:
            copy.writelines(case["edit"](text))
    except Exception as error:
        raise Unreadable(f"case {name} could not edit {source}: {error!r}")
    return target


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(options):
    with open_text(options.def_path) as text:
        layout = read_def(text)
    origin = options.origin or options.def_path
    lines = [f"# generated by scripts/footprint.py from {origin}",
             f"# {os.path.basename(options.def_path)} sha256 {sha256(options.def_path)}"]
    lines += ["\t".join(row) for row in rows(layout)]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    sides = ", ".join(f"{side} {len(names)}" for side, names in layout["edges"].items())
    print(f"footprint {layout['design']}: wrote {options.out}, {len(layout['pins'])} pins "
          f"(on the edges {sides}), {len(layout['instances'])} instances")
    return 0


def check(options):
    table = read_table(options.table)
    path = options.def_path
    if options.case:
        case = load_case(options.case)
        if case["case_level"] != table["design"]:
            raise Unreadable(f"case {options.case} is for {case['case_level']}, the table for {table['design']}")
        name = os.path.splitext(os.path.basename(options.case))[0]
        path = copy_with_case(path, case, options.build, name)
        print(f"footprint: case {options.case} on {case['case_level']}, copied to {path}")
    with open_text(path) as text:
        layout = read_def(text)
    differences = compare(layout, table)
    for line in differences:
        print(line)
    places = sum(len(names) for names in table["edges"].values())
    verdict = "FAIL" if differences else "PASS"
    count = f"{len(differences)} difference" + ("" if len(differences) == 1 else "s")
    print(f"footprint {table['design']}: {verdict}, {count} against {options.table} (die area, "
          f"{len(table['pins'])} pins, {places} edge places, {len(table['instances'])} instances)")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--origin", default="", help="where the DEF comes from, for the table's first line")
    checker = modes.add_parser("check")
    checker.add_argument("--def", dest="def_path", required=True)
    checker.add_argument("--table", required=True)
    checker.add_argument("--case", default="", help="a fault: case_level and edit(lines) in Python")
    checker.add_argument("--build", default="build/footprint", help="where a case writes its copy of the DEF")
    options = parser.parse_args()

    missing = [path for path in (options.def_path, getattr(options, "table", ""), getattr(options, "case", ""))
               if path and not os.path.isfile(path)]
    try:
        if missing:
            raise Unreadable("missing " + ", ".join(missing))
        return write(options) if options.mode == "write" else check(options)
    except (Unreadable, OSError, UnicodeError, ValueError, KeyError) as error:
        print(f"footprint: FAIL, cannot {options.mode}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
