#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

ESTIMATES = {"lulua_fec": 27000, "lulua_d2d": 16000}
PARTITIONS = 4

# instance name prefixes that the layout flow gives to the cells it adds
ADDED_KINDS = [
    ("spare cells", r"spare_", ""),
    ("tie cells, one a load", r".+_\d+$", r"TIE(HI|LO)"),
    ("port buffers", r"port_buffer_", ""),
    ("scan muxes and inverters", r".*_scan_(mux|en_n|inv)$", ""),
    ("scan lockup latches", r"scan_lockup_", ""),
    ("scan output buffers", r"scan_out_buffer_", ""),
    ("electrical repair buffers", r"(load_slew|wire|fanout|max_length|max_cap)\d+$", ""),
    ("setup repair buffers", r"(rebuffer|split)\d+$", ""),
    ("setup repair gates", r"(remap|clone|gate_clone)\d+$", ""),
    ("hold buffers", r"hold(_[a-z]+)?\d*$", ""),
    ("clock tree buffers", r"clkbuf_|clkload\d", ""),
]


def read_liberty(paths):
    outputs = defaultdict(set)
    kinds = {}
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match:
                    cell, pin = match.group(1), None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(2)
                elif pin is None and re.match(r"area\s*:", stripped):
                    areas[cell] = float(re.search(r":\s*\"?([\d.eE+-]+)", stripped).group(1))
                elif pin and re.match(r"direction\s*:\s*\"?output", stripped):
                    outputs[cell].add(pin)
                elif re.match(r"ff\s*\(", stripped):
                    kinds[cell] = "register"
                elif re.match(r"latch\s*\(", stripped):
                    kinds.setdefault(cell, "latch")
                elif stripped.startswith("clock_gating_integrated_cell"):
                    kinds[cell] = "clock gate"
    for cell in outputs:
        if re.match(r"TIE(HI|LO)", cell):
            kinds[cell] = "tie"
    return outputs, kinds, areas


def plain_name(name):
    return name.lstrip("\\").replace("\\", "").strip()


def read_netlist(path):
    ports = {}
    instances = []
    current = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if current is None:
                match = re.match(r"(input|output|inout)\s+(\[[^\]]*\]\s*)?(\S+);", stripped)
                if match:
                    ports[plain_name(match.group(3))] = match.group(1)
                    continue
                match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[\w$]+)\s*\($", stripped)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (plain_name(match.group(2)), match.group(1), {})
                continue
            if stripped.startswith(");"):
                instances.append(current)
                current = None
                continue
            match = re.match(r"\.(\w+)\((.*)\),?$", stripped)
            if match:
                expression = match.group(2).strip()
                if expression.startswith("{"):
                    nets = [item.strip() for item in expression.strip("{} ").split(",")]
                else:
                    nets = [expression] if expression else []
                current[2][match.group(1)] = [plain_name(net) for net in nets if net]
    return ports, instances


def unit_of(name, level):
    head = name.split(".")[0]
    return head if head.startswith("u_") and "." in name else level


class Synthesized:
    def __init__(self, level, path, outputs, kinds, blocks):
        _, instances = read_netlist(path)
        self.instances = {name: cell for name, cell, _ in instances}
        self.macros = {name for name, cell, _ in instances if cell in blocks}
        partitions = {name for name, cell, _ in instances if cell == "lulua_fec"}
        self.kind = {}
        for name, cell, _ in instances:
            if name in self.macros:
                self.kind[name] = "macro"
            elif cell in kinds:
                self.kind[name] = kinds[cell]
            elif re.match(r"(BUF|HB)", cell):
                self.kind[name] = "buffer"
            else:
                self.kind[name] = "logic"

        # drivers and loads of every net
        driver = {}
        loads = defaultdict(list)
        for name, cell, pins in instances:
            cell_outputs = blocks.get(cell, outputs.get(cell, set()))
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell_outputs:
                        driver[net] = (name, pin)
                    else:
                        loads[net].append((name, pin))

        # inverters right behind a register's inverted output
        self.polarity = {}
        self.register_to_register = set()
        for name, cell, pins in instances:
            if self.kind[name] == "logic" and re.match(r"INV", cell):
                source = driver.get(pins.get("A", [None])[0])
                if source and self.kind[source[0]] == "register" and source[1].endswith("N"):
                    self.polarity[name] = source[0]
                    targets = loads.get(pins.get("Y", [None])[0], [])
                    if targets and all(self.kind[load] == "register" and pin == "D" for load, pin in targets):
                        self.register_to_register.add(name)
        for name in self.polarity:
            self.kind[name] = "polarity inverter"

        # combinational logic named without a unit path (a flat netlist) takes the unit of the
        # registers and macros that it feeds; where it feeds several, or only ports and
        # partitions, that of its sources decides. A unit whose outputs are not registered
        # loses its logic to its neighbours this way, so only a netlist with unit paths gives
        # exact unit figures.
        self.units = sorted({unit_of(name, level) for name, kind in self.kind.items() if kind != "logic"})
        bit = {unit: 1 << index for index, unit in enumerate(self.units)}
        combinational = {name for name, kind in self.kind.items() if kind in ("logic", "buffer", "polarity inverter")}
        fanout = {name: [] for name in combinational}
        fanin = {name: [] for name in combinational}
        sink = defaultdict(int)
        source = defaultdict(int)
        for name, cell, pins in instances:
            if name not in combinational:
                continue
            cell_outputs = outputs.get(cell, set())
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell_outputs:
                        for load, _ in loads.get(net, []):
                            if load in combinational:
                                fanout[name].append(load)
                            elif load not in partitions:
                                sink[name] |= bit[unit_of(load, level)]
                    else:
                        start = driver.get(net)
                        if start is None:
                            continue
                        if start[0] in combinational:
                            fanin[name].append(start[0])
                        elif start[0] not in partitions:
                            source[name] |= bit[unit_of(start[0], level)]
        reach_out = propagate(combinational, fanout, sink)
        reach_in = propagate(combinational, fanin, source)
        self.unit = {}
        for name in combinational:
            if name in self.polarity:
                self.unit[name] = unit_of(self.polarity[name], level)
            elif unit_of(name, level) != level:
                self.unit[name] = unit_of(name, level)
            else:
                self.unit[name] = decide(reach_out[name], reach_in[name], self.units)
        for name, kind in self.kind.items():
            if name not in self.unit:
                self.unit[name] = unit_of(name, level)

    def count(self, kind, unit=None):
        return sum(1 for name, cell_kind in self.kind.items()
                   if cell_kind == kind and (unit is None or self.unit[name] == unit))

    def cells(self):
        return sum(1 for kind in self.kind.values() if kind != "macro")

    def comparable(self, unit=None):
        return sum(self.count(kind, unit) for kind in ("register", "latch", "clock gate", "logic"))


def propagate(nodes, edges, seeds):
    # units reached from each node along its edges, depth first without recursion
    reached = {}
    for start in nodes:
        if start in reached:
            continue
        stack = [(start, iter(edges[start]))]
        reached[start] = None
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if child not in reached:
                    reached[child] = None
                    stack.append((child, iter(edges[child])))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            mask = seeds.get(node, 0)
            for child in edges[node]:
                mask |= reached[child] or 0
            reached[node] = mask
    return reached


def decide(out_mask, in_mask, units):
    def single(mask):
        found = [unit for index, unit in enumerate(units) if mask >> index & 1]
        return found[0] if len(found) == 1 else None
    for mask in (out_mask, in_mask, out_mask & in_mask):
        unit = single(mask)
        if unit:
            return unit
    return "shared"


def read_def(path):
    components = []
    inside = False
    entry = ""
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if ";" not in line:
                continue
            fields = entry.split()
            entry = ""
            location = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(fields))
            x, y = (int(location.group(1)), int(location.group(2))) if location else (None, None)
            components.append((plain_name(fields[1]), fields[2], x, y))
    return components


def standard(master):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None


def layout_breakdown(synthesized, path, areas, edit=None):
    components = read_def(path)
    if edit:
        components = edit(components)
    counts = Counter()
    area = Counter()
    spares = Counter()
    resized = Counter()
    gap = Counter()
    other = Counter()
    seen = set()
    partition_bottom = min((y for name, master, x, y in components if master == "lulua_fec" and y is not None), default=None)
    for name, master, x, y in components:
        if re.match(r"FILLER|DECAP", master):
            kind = "fill"
        elif re.match(r"TAPCELL", master):
            kind = "gap-row taps" if name.startswith("GAP_TAP_") else "taps and end caps"
        elif not standard(master):
            kind = "macros and partitions"
        elif name in synthesized.instances:
            seen.add(name)
            kind = synthesized.kind[name]
            kind = {"register": "registers", "latch": "registers", "clock gate": "clock gates",
                    "polarity inverter": "polarity inverters", "buffer": "logic", "tie": "tie cells"}.get(kind, kind)
            if master != synthesized.instances[name] and not scan_twin(synthesized.instances[name], master):
                resized[kind] += 1
        else:
            kind = next((label for label, pattern, cells in ADDED_KINDS
                         if re.match(pattern, name) and re.match(cells, master)), None)
            if kind is None:
                kind = "other"
                other[re.sub(r"\d+", "N", name)] += 1
        counts[kind] += 1
        if standard(master):
            area[kind] += areas.get(master, 0.0)
        if kind == "spare cells":
            spares["tie cells" if re.match(r"TIE(HI|LO)", master) else "gates and flops"] += 1
        if partition_bottom is not None and y is not None and y < partition_bottom and kind != "macros and partitions":
            gap[kind] += 1
    removed = Counter()
    for name, cell in synthesized.instances.items():
        if name not in seen and synthesized.kind[name] != "macro":
            removed[synthesized.kind[name]] += 1
    return counts, resized, removed, gap, other, area, spares


def scan_twin(synthesized_master, master):
    plain = re.match(r"DFF([HL])QN(x\d)_(\w+)$", synthesized_master)
    return bool(plain) and master == f"SDF{plain.group(1)}{plain.group(2)}_{plain.group(3)}"


SYNTHESIZED_ROWS = ["registers", "clock gates", "logic", "polarity inverters", "tie cells"]
ADDED_ROWS = [label for label, _, _ in ADDED_KINDS] + ["other"]
ORIGINS = [
    ("synthesized function", ["registers", "clock gates", "logic"]),
    ("polarity inverters", ["polarity inverters"]),
    ("tie cells", ["tie cells", "tie cells, one a load"]),
    ("scan cells", ["scan muxes and inverters", "scan lockup latches", "scan output buffers"]),
    ("port buffers", ["port buffers"]),
    ("repair buffers and gates", ["electrical repair buffers", "setup repair buffers", "setup repair gates"]),
    ("hold buffers", ["hold buffers"]),
    ("clock tree buffers", ["clock tree buffers"]),
    ("spare cells", ["spare cells"]),
    ("other", ["other"]),
]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def synthesized_report(title, synthesized):
    rows = []
    for unit in synthesized.units + ["shared", None]:
        registers = synthesized.count("register", unit) + synthesized.count("latch", unit)
        gates = synthesized.count("clock gate", unit)
        logic = synthesized.count("logic", unit)
        inverters = synthesized.count("polarity inverter", unit)
        others = synthesized.count("buffer", unit) + synthesized.count("tie", unit)
        macros = synthesized.count("macro", unit)
        cells = registers + gates + logic + inverters + others
        if cells + macros == 0:
            continue
        rows.append([unit or "total", number(registers), number(gates), number(logic),
                     number(registers + gates + logic), number(inverters), number(others), number(cells), macros])
    header = ["unit", "registers", "clock gates", "logic", "comparable", "polarity inverters", "buffers, ties",
              "cells", "macros"]
    registers = synthesized.count("register") + synthesized.count("latch")
    return (f"{title}: synthesized cells by unit\n\n{table(header, rows)}\n\n"
            f"{title}: {number(len(synthesized.polarity))} inverters behind the inverted output of "
            f"{number(len(set(synthesized.polarity.values())))} of {number(registers)} registers, "
            f"{number(len(synthesized.register_to_register))} of them between two registers alone")


def layout_report(level, synthesized, stages):
    rows = []
    names = [stage for stage, _ in stages]
    results = [result for _, result in stages]
    for kind in SYNTHESIZED_ROWS:
        rows.append([f"synthesized {kind}"] + [number(result[0][kind]) for result in results])
        if any(result[1][kind] for result in results):
            rows.append([f"  of which resized"] + [number(result[1][kind]) for result in results])
    rows.append(["synthesized cells removed"] + [number(sum(result[2].values())) for result in results])
    for kind in ADDED_ROWS:
        if any(result[0][kind] for result in results):
            rows.append([f"added {kind}"] + [number(result[0][kind]) for result in results])
    cells = [sum(result[0][kind] for kind in SYNTHESIZED_ROWS + ADDED_ROWS) for result in results]
    areas = [sum(result[5][kind] for kind in SYNTHESIZED_ROWS + ADDED_ROWS) for result in results]
    rows.append(["standard cells"] + [number(value) for value in cells])
    rows.append(["standard-cell area, um2"] + [f"{value:,.1f}" for value in areas])
    if any(result[0]["spare cells"] for result in results):
        rows.append(["standard cells without spares"]
                    + [number(value - result[0]["spare cells"]) for value, result in zip(cells, results)])
        rows.append(["standard-cell area without spares, um2"]
                    + [f"{value - result[5]['spare cells']:,.1f}" for value, result in zip(areas, results)])
    for kind in ("taps and end caps", "gap-row taps", "fill", "macros and partitions"):
        if any(result[0][kind] for result in results):
            rows.append([kind] + [number(result[0][kind]) for result in results])
    lines = [f"{level}: cells of the layout", "", table(["kind"] + names, rows)]
    for name, result in stages:
        if result[3]:
            parts = ", ".join(f"{kind} {number(count)}" for kind, count in sorted(result[3].items()))
            lines.append(f"{level} {name}: in the gap rows under the partitions: {parts}")
        if result[2]:
            parts = ", ".join(f"{kind} {number(count)}" for kind, count in sorted(result[2].items()))
            lines.append(f"{level} {name}: synthesized cells removed: {parts}")
        if result[6]:
            spares = sum(result[6].values())
            lines.append(f"{level} {name}: {number(spares)} spare cells ({number(result[6]['gates and flops'])} gates "
                         f"and flops, {number(result[6]['tie cells'])} tie cells), {result[5]['spare cells']:,.1f} um2, "
                         f"{100.0 * spares / cells[names.index(name)]:.2f} % of the standard cells and "
                         f"{100.0 * result[5]['spare cells'] / areas[names.index(name)]:.2f} % of their area")
        if result[4]:
            parts = ", ".join(f"{pattern} {count}" for pattern, count in result[4].most_common(8))
            lines.append(f"{level} {name}: other cells: {parts}")
    return "\n".join(lines), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fec-synth", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--fec-layouts", nargs="+", required=True, help="STAGE=DEF, in flow order")
    parser.add_argument("--top-layouts", nargs="+", required=True, help="STAGE=DEF, in flow order")
    parser.add_argument("--fec-units", default="", help="a netlist whose cells carry the path of their unit")
    parser.add_argument("--top-units", default="", help="a netlist whose cells carry the path of their unit")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--out", default="")
    parser.add_argument("--case", default="", help="a fault: case_level and edit(components) in Python")
    options = parser.parse_args()

    libraries = sorted({path for pattern in options.lib for path in glob.glob(pattern)})
    layouts = {level: [entry.split("=", 1) for entry in entries]
               for level, entries in (("lulua_fec", options.fec_layouts), ("lulua_d2d", options.top_layouts))}
    inputs = [options.fec_synth, options.top_synth] + [path for entries in layouts.values() for _, path in entries]
    inputs += [path for path in (options.fec_units, options.top_units, options.case) if path]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing or not libraries:
        print("size_report: cannot run, missing " + ", ".join(missing or ["Liberty files"]))
        return 2

    outputs, kinds, areas = read_liberty(libraries)
    partition_ports, _ = read_netlist(options.fec_synth)
    blocks = {"lulua_fec": {port for port, direction in partition_ports.items() if direction == "output"}}
    for cell, pins in outputs.items():
        if cell not in kinds and not standard(cell):
            blocks[cell] = pins

    case = {}
    if options.case:
        exec(compile(open(options.case).read(), options.case, "exec"), case)
        print(f"size_report: case {options.case} on {case['case_level']}")

    report = []
    comparable = {}
    placed = {}
    final = {}
    unaccounted = []
    for level, path, units in (("lulua_fec", options.fec_synth, options.fec_units),
                               ("lulua_d2d", options.top_synth, options.top_units)):
        synthesized = Synthesized(level, path, outputs, kinds, blocks)
        report.append(synthesized_report(level, synthesized))
        if units:
            report.append(synthesized_report(f"{level} with its units kept apart",
                                             Synthesized(level, units, outputs, kinds, blocks)))
        edit = case["edit"] if case.get("case_level") == level else None
        stages = [(stage, layout_breakdown(synthesized, layout, areas, edit)) for stage, layout in layouts[level]]
        unaccounted += [(level, stage, result[4]) for stage, result in stages if result[4]]
        text, cells = layout_report(level, synthesized, stages)
        report.append(text)
        comparable[level] = synthesized.comparable()
        placed[level] = (synthesized.cells(), cells[-1])
        final[level] = [(stage, result[0]) for stage, result in stages]

    rows = []
    for level in ("lulua_fec", "lulua_d2d"):
        rows.append([level, number(ESTIMATES[level]), number(placed[level][0]), number(comparable[level]),
                     f"{100.0 * comparable[level] / ESTIMATES[level] - 100:+.0f} %", number(placed[level][1])])
    bridge = {key: PARTITIONS * values[0] + values[1] for key, values in
              (("estimate", (ESTIMATES["lulua_fec"], ESTIMATES["lulua_d2d"])),
               ("synthesized", (placed["lulua_fec"][0], placed["lulua_d2d"][0])),
               ("comparable", (comparable["lulua_fec"], comparable["lulua_d2d"])),
               ("final", (placed["lulua_fec"][1], placed["lulua_d2d"][1])))}
    rows.append([f"bridge ({PARTITIONS} partitions and top)", number(bridge["estimate"]), number(bridge["synthesized"]),
                 number(bridge["comparable"]), f"{100.0 * bridge['comparable'] / bridge['estimate'] - 100:+.0f} %",
                 number(bridge["final"])])
    report.append("comparable logic: registers, clock gates and logic of synthesis, without polarity inverters, "
                  "buffers, ties, scan and layout cells\n\n"
                  + table(["level", "estimate", "synthesized", "comparable", "over", "final layout"], rows))

    header = ["origin"] + [f"{level} {stage}" for level in ("lulua_fec", "lulua_d2d") for stage, _ in final[level]]
    rows = []
    totals = [("standard cells", SYNTHESIZED_ROWS + ADDED_ROWS)]
    if any(counts["spare cells"] for level in final for _, counts in final[level]):
        totals.append(("standard cells without spares", [kind for kind in totals[0][1] if kind != "spare cells"]))
    for origin, kinds_of_origin in ORIGINS + totals:
        values = {level: [sum(counts[kind] for kind in kinds_of_origin) for _, counts in final[level]]
                  for level in ("lulua_fec", "lulua_d2d")}
        bridge = PARTITIONS * values["lulua_fec"][-1] + values["lulua_d2d"][-1]
        if bridge or any(values["lulua_fec"] + values["lulua_d2d"]):
            rows.append([origin] + [number(value) for value in values["lulua_fec"] + values["lulua_d2d"]]
                        + [number(bridge)])
    report.append("layout cells by origin, the bridge as four final partitions and the final top\n\n"
                  + table(header + ["bridge"], rows))

    text = "\n\n".join(report) + "\n"
    print(text, end="")
    if options.out:
        with open(options.out, "w") as output:
            output.write(text)

    # a cell of no known kind means that the flow adds something this account misses
    for level, stage, other in unaccounted:
        print(f"size_report: {level} {stage} has {sum(other.values())} cells of no known kind ("
              + ", ".join(f"{pattern} {count}" for pattern, count in other.most_common(5)) + ")")
    return 1 if unaccounted else 0


if __name__ == "__main__":
    sys.exit(main())
