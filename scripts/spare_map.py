#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"spare_")
TIE = re.compile(r"spare_tie_\d+$")
TIE_NET = re.compile(r"spare_tie_net_(\d+)$")


class CannotRun(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


# components {name: (master, status, x, y, orientation)}, nets that touch a spare
# {net: [(instance, pin)]} and the database units of a micron
def read_def(path):
    if not path.is_file():
        raise CannotRun(f"no DEF {path}")
    components = {}
    nets = {}
    units = None
    section = None
    entry = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                elif re.match(r"(COMPONENTS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if stripped.startswith("- "):
                entry = stripped
            elif entry:
                entry += " " + stripped
            else:
                continue
            if section == "COMPONENTS":
                if not entry.endswith(";"):
                    continue
                match = re.match(r"- (\S+) (\S+)(.*);$", entry)
                if not match:
                    raise CannotRun(f"{path}:{number}: component not understood: {entry[:80]}")
                name, master, rest = plain_name(match.group(1)), match.group(2), match.group(3)
                placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
                if placement:
                    status, x, y, orientation = placement.groups()
                    components[name] = (master, status, int(x), int(y), orientation)
                else:
                    components[name] = (master, "UNPLACED", None, None, None)
                entry = ""
            else:
                # connections stand ahead of the first option; the routes after it are skipped
                head = entry.split(" + ")[0].rstrip(" ;")
                if " + " not in entry and not entry.endswith(";"):
                    continue
                match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)$", head)
                if not match:
                    raise CannotRun(f"{path}:{number}: net not understood: {head[:80]}")
                pins = [(plain_name(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
                if any(SPARE.match(instance) for instance, _ in pins) or TIE_NET.match(plain_name(match.group(1))):
                    nets[plain_name(match.group(1))] = pins
                entry = ""
    if units is None or not components:
        raise CannotRun(f"{path} has no units or no components")
    if section is not None:
        raise CannotRun(f"{path} ends inside {section}")
    return components, nets, units


# an ECO's table of the spares that it used, {name: (master, role)}, with a header line that
# names the columns spare (or name), master and role, and optionally the function that the
# spare was made to give, which the role then carries
def read_patch(path):
    if not path.is_file():
        raise CannotRun(f"no table of used spares {path}")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    if not rows:
        raise CannotRun(f"{path} has no header line")
    header = rows[0]
    name_column = next((header.index(key) for key in ("spare", "name") if key in header), None)
    if name_column is None or "master" not in header or "role" not in header:
        raise CannotRun(f"{path} names no columns spare, master and role: {header}")
    columns = (name_column, header.index("master"), header.index("role"))
    spares = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) <= max(columns):
            raise CannotRun(f"{path}: row {number} has {len(row)} columns")
        name, master, role = (row[column] for column in columns)
        if not SPARE.match(name) or name in spares:
            raise CannotRun(f"{path}: row {number} names {name}, not a spare used once")
        if "function" in header and len(row) > header.index("function"):
            role = f"{role} ({row[header.index('function')]})"
        spares[name] = (master, role)
    return spares


# spares left for an ECO, spares that an ECO has used, and what is wrong with the rest; with
# the ECO's table, only its spares may leave their ties, and with the placed layout's nets,
# every pin of a free spare that was tied there must still be tied
def inspect(components, nets, placed, patch=None, placed_nets=None):
    problems = []
    used = set()
    strays = {}
    for net, pins in sorted(nets.items()):
        members = [instance for instance, _ in pins if instance != "PIN"]
        ties = [instance for instance in members if TIE.match(instance)]
        tie_net = TIE_NET.match(net)
        if tie_net:
            strangers = [instance for instance in members if not SPARE.match(instance)]
            if patch is not None and ties and all(tie in patch for tie in ties):
                strangers = []
            if strangers or len(pins) != len(members):
                problems.append(f"tie net {net} reaches {', '.join(strangers) or 'a port'}")
            if ties != [f"spare_tie_{tie_net.group(1)}"]:
                problems.append(f"tie net {net} is driven by {', '.join(ties) or 'no tie'}")
        else:
            for instance in members:
                if SPARE.match(instance):
                    if TIE.match(instance):
                        problems.append(f"{instance} drives {net}, not its own tie net")
                    else:
                        used.add(instance)
                        if patch is not None and instance not in patch:
                            strays.setdefault(instance, net)
    for instance, net in sorted(strays.items()):
        problems.append(f"{instance} lost its tie: it is on {net}, and the ECO did not use it")
    if patch is not None:
        for name, (master, role) in sorted(patch.items()):
            if name not in components:
                problems.append(f"{name}, used as {role}, is not in the layout")
            elif components[name][0] != master:
                problems.append(f"{name}, used as {role}, is {components[name][0]}, the ECO's table says {master}")
            elif name not in used and not TIE.match(name):
                problems.append(f"{name}, used as {role}, is still on its tie alone")
    if placed_nets is not None:
        tied = {pin for net, pins in nets.items() if TIE_NET.match(net) for pin in pins}
        for net, pins in sorted(placed_nets.items()):
            if not TIE_NET.match(net):
                continue
            for instance, pin in pins:
                free = instance not in used and (patch is None or instance not in patch)
                if free and not TIE.match(instance) and instance in components and (instance, pin) not in tied:
                    problems.append(f"{instance} lost its tie: pin {pin} was on {net} at placement")
    for name, (master, status, *_) in sorted(components.items()):
        if SPARE.match(name) and status == "UNPLACED":
            problems.append(f"{name} is not placed")
    if placed is not None:
        for name, (master, *_) in sorted(placed.items()):
            if not SPARE.match(name):
                continue
            if name not in components:
                problems.append(f"{name} ({master}) was removed")
            elif components[name][0] != master:
                problems.append(f"{name} was resized from {master} to {components[name][0]}")
        for name in sorted(components):
            if SPARE.match(name) and name not in placed:
                problems.append(f"{name} was not there at placement")
    return used, problems


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="a level's final DEF")
    parser.add_argument("--placed", type=Path, help="the level's placed DEF, whose spares must all be left")
    parser.add_argument("--patch", type=Path, help="an ECO's table of the spares that it used and what they became")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        components, nets, units = read_def(args.def_path)
        placed, placed_nets, _ = read_def(args.placed) if args.placed else (None, None, None)
        patch = read_patch(args.patch) if args.patch else None
    except (CannotRun, OSError) as error:
        print(f"spare_map: cannot run, {error}")
        return 2

    spares = sorted((name for name in components if SPARE.match(name) and not TIE.match(name)), key=natural)
    ties = [name for name in components if TIE.match(name)]
    if not spares:
        print(f"spare_map: cannot run, {args.def_path} holds no spares")
        return 2
    used, problems = inspect(components, nets, placed, patch, placed_nets)
    for problem in problems[:20]:
        print(f"spare_map: {problem}")
    if problems:
        print(f"spare_map: FAILED, {len(problems)} problems with the spares of {args.def_path}")
        return 1

    # an ECO's map lists every spare with what it became, the others only the unused ones
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        if patch is None:
            out.write(f"# generated by scripts/spare_map.py from {args.def_path}; unused spares, cell origin in um\n")
            out.write("name\tmaster\tx\ty\torientation\n")
        else:
            out.write(f"# generated by scripts/spare_map.py from {args.def_path} and {args.patch}; every spare, "
                      f"cell origin in um, and the role of each that the ECO used\n")
            out.write("name\tmaster\tx\ty\torientation\tuse\n")
        for name in spares:
            if name in used and patch is None:
                continue
            master, _, x, y, orientation = components[name]
            use = "" if patch is None else "\t" + (patch[name][1] if name in patch else "free")
            out.write(f"{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orientation}{use}\n")

    kinds = {}
    for name in spares:
        counts = kinds.setdefault(components[name][0], [0, 0])
        counts[name in used] += 1
    print(f"spare_map: {'kind':24} {'free':>5} {'used':>5}")
    for master, (free, taken) in sorted(kinds.items()):
        print(f"spare_map: {master:24} {free:5} {taken:5}")
    print(f"spare_map: {len(spares) - len(used)} spares left and {len(used)} used, {len(ties)} tie cells, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
