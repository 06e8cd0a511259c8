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


# spares left for an ECO, spares that an ECO has used, and what is wrong with the rest
def inspect(components, nets, placed):
    problems = []
    used = set()
    for net, pins in sorted(nets.items()):
        members = [instance for instance, _ in pins if instance != "PIN"]
        ties = [instance for instance in members if TIE.match(instance)]
        tie_net = TIE_NET.match(net)
        if tie_net:
            strangers = [instance for instance in members if not SPARE.match(instance)]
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
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        components, nets, units = read_def(args.def_path)
        placed = read_def(args.placed)[0] if args.placed else None
    except (CannotRun, OSError) as error:
        print(f"spare_map: cannot run, {error}")
        return 2

    spares = sorted((name for name in components if SPARE.match(name) and not TIE.match(name)), key=natural)
    ties = [name for name in components if TIE.match(name)]
    if not spares:
        print(f"spare_map: cannot run, {args.def_path} holds no spares")
        return 2
    used, problems = inspect(components, nets, placed)
    for problem in problems[:20]:
        print(f"spare_map: {problem}")
    if problems:
        print(f"spare_map: FAILED, {len(problems)} problems with the spares of {args.def_path}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/spare_map.py from {args.def_path}; unused spares, cell origin in um\n")
        out.write("name\tmaster\tx\ty\torientation\n")
        for name in spares:
            if name in used:
                continue
            master, _, x, y, orientation = components[name]
            out.write(f"{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orientation}\n")
    print(f"spare_map: {len(spares) - len(used)} spares left and {len(used)} used, {len(ties)} tie cells, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
