#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.1
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")

# instance names that the layout flow gives to the cells it adds
NAMED_KINDS = [
    ("spare", re.compile(r"spare_")),
    ("hold", re.compile(r"hold(_[a-z]+)?\d+$")),
    ("repair", re.compile(r"(port_buffer_|(rebuffer|split|load_slew|wire|fanout|max_length|max_cap|remap|clone|gate_clone|input|output)\d+$)")),
    ("clock", re.compile(r"(clkbuf_|clkload\d)")),
]

# what a buffer group is named after in the buffer table
BUFFER_FAMILY = re.compile(r"(port_buffer|hold_[a-z]+|hold|rebuffer|split|load_slew|wire|fanout|max_length|max_cap|remap|clone|gate_clone|input|output)")

# classes of the pins that a cell's output reaches first, kept in the low bits of each reach value
CLOCK, DATA, SCAN_IN, SCAN_ENABLE, RESET, PORT, ENABLE = 1, 2, 4, 8, 16, 32, 64
CLASS_BITS = 8
CLASS_NAMES = [(DATA, "D"), (SCAN_IN, "SI"), (SCAN_ENABLE, "SE"), (RESET, "reset"), (ENABLE, "clock enable"),
               (CLOCK, "clock"), (PORT, "ports")]

KIND_ROWS = [
    ("sram_clock", "SRAM clock pins"),
    ("sram_allowance", "SRAM power assumed by the requirements"),
    ("sram_rest", "SRAM, rest of the Liberty power"),
    ("register_clock", "Register clock pins"),
    ("clock", "Clock tree buffers and clock gates"),
    ("register_data", "Data registers"),
    ("logic", "Logic"),
    ("repair", "Repair and port buffers"),
    ("hold", "Hold buffers"),
    ("spare", "Spare cells"),
    ("physical", "Physical cells"),
    ("leakage", "Leakage, every cell"),
]


class Unreadable(Exception):
    pass


class Mismatch(Exception):
    pass


class Inputs:
    def __init__(self, case):
        self.case = case

    def lines(self, level, folder, relative):
        path = os.path.join(folder, relative)
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
        with open(path) as text:
            lines = text.read().splitlines()
        if self.case and self.case.get("case_level") == level:
            lines = self.case["edit"](relative, lines)
        return path, lines


# liberty

def liberty_number_list(text):
    rows = re.findall(r'"([^"]*)"', text)
    return [[float(value) for value in row.replace("\\", "").split(",") if value.strip()] for row in rows]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        energy_unit, time_unit = 1e-15, 1e-12
        stack = []
        cell = pin = power = table = None
        values = None
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                if values is not None:
                    values.append(stripped)
                    joined = " ".join(values)
                    if joined.count("(") == joined.count(")"):
                        table["values"] = liberty_number_list(joined)
                        values = None
                    continue
                opens, closes = stripped.count("{"), stripped.count("}")
                if opens or closes:
                    opening = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
                    if opening:
                        opens -= 1
                        group, name = opening.group(1), opening.group(2).strip()
                        stack.append(group)
                        if group == "cell" and len(stack) == 2:
                            cell = cells[name] = {"pins": {}, "kind": "logic", "energy": energy_unit, "time": time_unit}
                        elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                            pin = cell["pins"].setdefault(name, {"direction": "", "clock": False, "power": []})
                        elif group == "internal_power" and pin is not None and pin["clock"] and len(stack) == 4:
                            power = {"when": "", "rise_power": None, "fall_power": None}
                            pin["power"].append(power)
                        elif group in ("rise_power", "fall_power") and power is not None and len(stack) == 5:
                            table = power[group] = {"index": None, "values": None}
                        elif group in ("ff", "latch") and cell is not None and cell["kind"] != "clock gate":
                            cell["kind"] = "register"
                    stack += ["?"] * opens
                    for _ in range(closes):
                        closed = stack.pop() if stack else None
                        if closed == "cell":
                            cell = None
                        elif closed in ("pin", "bus") and len(stack) == 2:
                            pin = None
                        elif closed == "internal_power" and len(stack) == 3:
                            power = None
                        elif closed in ("rise_power", "fall_power"):
                            table = None
                    continue
                if len(stack) == 1:
                    unit = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", stripped)
                    if unit:
                        energy_unit = float(unit.group(1)) * {"ff": 1e-15, "pf": 1e-12}[unit.group(2).lower()]
                    unit = re.match(r"time_unit\s*:\s*\"?([\d.]+)(\w+)\"?", stripped)
                    if unit:
                        time_unit = float(unit.group(1)) * {"ps": 1e-12, "ns": 1e-9}[unit.group(2).lower()]
                    continue
                if cell is None:
                    continue
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "clock gate"
                elif pin is not None and power is None:
                    attribute = re.match(r"(direction|clock|clock_gate_clock_pin)\s*:\s*\"?(\w+)\"?", stripped)
                    if attribute and attribute.group(1) == "direction":
                        pin["direction"] = attribute.group(2)
                    elif attribute:
                        pin["clock"] = pin["clock"] or attribute.group(2) == "true"
                elif power is not None:
                    if table is None:
                        when = re.match(r'when\s*:\s*"([^"]*)"', stripped)
                        if when:
                            power["when"] = when.group(1)
                    elif stripped.startswith("index_1"):
                        table["index"] = liberty_number_list(stripped)[0]
                    elif stripped.startswith("values"):
                        values = [stripped]
                        if stripped.count("(") == stripped.count(")"):
                            table["values"] = liberty_number_list(stripped)
                            values = None
    return cells


def table_value(table, slew):
    if table is None or table["values"] is None:
        return 0.0
    values = [row[0] for row in table["values"]] if len(table["values"]) > 1 else table["values"][0]
    index = table["index"]
    if not index or len(values) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and slew > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (slew - low) / (high - low)


def when_probability(expression, probability):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*&|+^()']|1|0", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise Unreadable(f"unbalanced when expression {expression!r}")
            result = value
        elif token in ("0", "1"):
            result = float(token)
        elif token and re.match(r"[A-Za-z_]", token):
            result = probability(token)
        else:
            raise Unreadable(f"cannot read the when expression {expression!r}")
        while peek() == "'":
            take()
            result = 1.0 - result
        return result

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            other = differ()
            value = value + other - value * other
        return value

    return either()


def clock_pin_energy(cell, pin_name, slew_seconds, probability):
    pin = cell["pins"][pin_name]
    slew = slew_seconds / cell["time"]
    energy = 0.0
    for power in pin["power"]:
        average = (table_value(power["rise_power"], slew) + table_value(power["fall_power"], slew)) / 2
        duty = when_probability(power["when"], probability) if power["when"] else 1.0
        energy += average * duty
    return energy * cell["energy"]


# sign-off outputs

def read_table(inputs, level, folder):
    path, lines = inputs.lines(level, folder, "power/instances.tsv")
    if not lines:
        raise Unreadable(f"{path} is empty")
    header = lines[0].split("\t")
    for column in COLUMNS:
        if column not in header:
            raise Unreadable(f"{path} has no column {column}")
    where = [header.index(column) for column in COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line[:80]!r}")
        try:
            name, cell = fields[where[0]], fields[where[1]]
            internal, switching, leakage, total = (float(fields[index]) for index in where[2:])
        except ValueError:
            raise Unreadable(f"{path} line {number} cannot be read: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise Unreadable(f"{path} line {number}: internal, switching and leakage do not add up to total_w")
        if name in rows:
            raise Unreadable(f"{path} line {number} repeats the instance {name}")
        rows[name] = (cell, internal, switching, leakage)
    return rows


def read_activity(inputs, level, folder):
    path, lines = inputs.lines(level, folder, "activity/activity.tcl")
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach"):
            break
        match = pattern.match(line)
        if not match:
            raise Unreadable(f"{path} line {number} cannot be read: {line[:80]!r}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Unreadable(f"{path} line {number} cannot be read: {line[:80]!r}")
    else:
        raise Unreadable(f"{path} ends before the script that applies the activity, so it looks cut short")
    return activity


def read_report(inputs, level, folder):
    path, lines = inputs.lines(level, folder, "report.json")
    try:
        figures = json.loads("\n".join(lines))["figures"]
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path} cannot be read as a sign-off report")
    for figure in ("power_mw", "clock_slew_ps"):
        if not isinstance(figures.get(figure), (int, float)):
            raise Unreadable(f"{path} has no figure {figure}")
    return figures


def net_list(expression, widths, path):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable(f"{path}: cannot read the connection {expression[:80]!r}")
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    nets = []
    for part in parts:
        part = part.strip()
        if part.startswith("\\"):
            nets.append(part[1:].strip())
        elif re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", part):
            nets.append(None)
        elif re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", part):
            if part in widths:
                high, low = widths[part]
                step = 1 if low >= high else -1
                nets += [f"{part}[{bit}]" for bit in range(high, low + step, step)]
            else:
                nets.append(part)
        else:
            raise Unreadable(f"{path}: cannot read the net {part[:80]!r}")
    return nets


def read_netlist(inputs, level, folder):
    path, lines = inputs.lines(level, folder, "layout/final.v")
    text = "\n".join(lines)
    text = re.sub(r"//[^\n]*", "", text)
    module, ports, widths, instances, aliases = None, {}, {}, [], {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        word = statement.split(None, 1)[0]
        if word == "module":
            match = re.match(r"module\s+(\S+?)\s*(\(|$)", statement)
            if not match:
                raise Unreadable(f"{path}: cannot read the module header")
            module = match.group(1)
            continue
        if word in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if not match:
                raise Unreadable(f"{path}: cannot read {statement[:80]!r}")
            for name in match.group(5).split(","):
                name = name.strip().lstrip("\\").strip()
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if word != "wire":
                    ports[name] = (word, widths.get(name))
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise Unreadable(f"{path}: cannot read {statement[:80]!r}")
            aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read {statement[:80]!r}")
        body = match.group(3)
        connections = re.findall(r"\.([\w$]+)\s*\(([^()]*)\)", body)
        if re.sub(r"\.([\w$]+)\s*\(([^()]*)\)", "", body).replace(",", "").strip():
            raise Unreadable(f"{path}: cannot read the connections of {match.group(2)}")
        pins = []
        for pin, expression in connections:
            nets = net_list(expression, widths, path)
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                pins += [(f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
        instances.append((match.group(2).lstrip("\\").strip(), match.group(1), pins))
    if module is None:
        raise Unreadable(f"{path} holds no module")

    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net, seen = aliases[net], seen + 1
        return net

    if aliases:
        instances = [(name, cell, [(pin, resolve(net) if net else net) for pin, net in pins]) for name, cell, pins in instances]
    port_bits = {}
    for name, (direction, width) in ports.items():
        if width:
            step = 1 if width[1] >= width[0] else -1
            for bit in range(width[0], width[1] + step, step):
                port_bits[resolve(f"{name}[{bit}]")] = (direction, f"{name}[{bit}]")
        else:
            port_bits[resolve(name)] = (direction, name)
    return module, ports, port_bits, instances


# one level

def unit_of(name, module):
    return name.split(".", 1)[0] if "." in name else module


def folded(name):
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def pin_base(pin):
    return pin.split("[", 1)[0]


class Level:
    def __init__(self, name, folder, liberty, macro_mw, inputs, partition=None):
        self.folder = folder
        self.report = read_report(inputs, name, folder)
        self.rows = read_table(inputs, name, folder)
        self.activity = read_activity(inputs, name, folder)
        self.module, self.ports, self.port_bits, self.instances = read_netlist(inputs, name, folder)
        self.liberty = liberty
        self.macro_mw = macro_mw
        self.partition = partition
        self.notes = []
        self.check_names()
        self.classify()
        self.connect()
        self.reach()
        self.assign_units()
        self.split_power()

    def cell_pins(self, cell):
        if cell in self.liberty:
            return self.liberty[cell]["pins"]
        if self.partition and cell == self.partition.module:
            if not hasattr(self, "partition_pins"):
                self.partition_pins = {name: {"direction": direction, "clock": False, "power": []}
                                       for name, (direction, width) in self.partition.ports.items()}
            return self.partition_pins
        raise Unreadable(f"{self.folder}: no Liberty and no partition netlist for the cell {cell}")

    def check_names(self):
        placed = {name for name, cell, pins in self.instances}
        for name, (cell, internal, switching, leakage) in self.rows.items():
            if name not in placed and not PHYSICAL.match(cell):
                raise Unreadable(f"{self.folder}: {name} ({cell}) is in power/instances.tsv but not in layout/final.v")
        for name, cell, pins in self.instances:
            if name not in self.rows:
                raise Unreadable(f"{self.folder}: {name} ({cell}) is in layout/final.v but not in power/instances.tsv")

    def classify(self):
        self.kind = {}
        for name, (cell, internal, switching, leakage) in self.rows.items():
            if PHYSICAL.match(cell):
                kind = "physical"
            elif self.partition and cell == self.partition.module:
                kind = "partition"
            elif cell in self.macro_mw or (cell in self.liberty and self.liberty[cell]["pins"] and
                                            any(pin["clock"] for pin in self.liberty[cell]["pins"].values()) and
                                            self.liberty[cell]["kind"] == "logic"):
                kind = "sram"
            else:
                kind = next((kind for kind, pattern in NAMED_KINDS if pattern.match(name)), None)
                if kind is None:
                    if cell not in self.liberty:
                        raise Unreadable(f"{self.folder}: no Liberty for the cell {cell} of {name}")
                    kind = {"register": "register", "clock gate": "clock gate"}.get(self.liberty[cell]["kind"], "logic")
            self.kind[name] = kind

    def connect(self):
        self.cells = []
        self.sinks = defaultdict(list)
        self.driver = {}
        self.outputs = []
        self.inputs = []
        for number, (name, cell, pins) in enumerate(self.instances):
            self.cells.append((name, cell))
            directions = self.cell_pins(cell)
            outputs, inputs = [], []
            for pin, net in pins:
                if net is None:
                    continue
                base = pin_base(pin)
                description = directions.get(pin) or directions.get(base)
                if description is None:
                    raise Unreadable(f"{self.folder}: the cell {cell} has no pin {pin} (on {name})")
                if description["direction"] == "output":
                    outputs.append(net)
                    self.driver[net] = number
                else:
                    inputs.append((pin, net))
                    self.sinks[net].append((number, pin))
            self.outputs.append(outputs)
            self.inputs.append(inputs)

    def pin_class(self, number, pin):
        name, cell = self.cells[number]
        kind = self.kind[name]
        if kind == "partition":
            return self.partition.port_classes.get(pin, DATA)
        description = self.cell_pins(cell).get(pin) or self.cell_pins(cell).get(pin_base(pin))
        if description["clock"]:
            return CLOCK
        base = pin_base(pin)
        if base == "SI":
            return SCAN_IN
        if base == "SE":
            return SCAN_ENABLE
        if re.search(r"(SET|RESET|CLR|PRE)", base):
            return RESET
        if kind == "clock gate":
            return ENABLE
        return DATA

    def reach(self):
        # endpoints are sequential cells, macros and ports, sorted so that each unit and each
        # register group holds a contiguous run of bits
        entries = []
        for number, (name, cell) in enumerate(self.cells):
            if self.kind[name] in ("register", "sram", "partition", "clock gate"):
                unit = name if self.kind[name] == "partition" else unit_of(name, self.module)
                entries.append((unit, folded(name), name, number))
        for net, (direction, bit) in self.port_bits.items():
            entries.append(("ports", folded(bit), bit, ("port", net, direction)))
        entries.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
        self.endpoint_bit = {}
        self.unit_ranges = {}
        self.group_ranges = {}
        self.unit_groups = defaultdict(list)
        for position, (unit, group, name, key) in enumerate(entries):
            self.endpoint_bit[key if isinstance(key, int) else key[1] + "\0" + key[2]] = position
            low, high = self.unit_ranges.get(unit, (position, position))
            self.unit_ranges[unit] = (low, position + 1)
            low, high = self.group_ranges.get((unit, group), (position, position))
            self.group_ranges[(unit, group)] = (low, position + 1)
        for (unit, group), (low, high) in self.group_ranges.items():
            self.unit_groups[unit].append((group, low, high))
        self.output_port = {net: self.endpoint_bit[net + "\0output"] for net, (direction, bit) in self.port_bits.items() if direction == "output"}
        self.input_port = {net: self.endpoint_bit[net + "\0input"] for net, (direction, bit) in self.port_bits.items() if direction == "input"}

        def forward_children(net):
            children, direct = [], 0
            for number, pin in self.sinks.get(net, ()):
                kind = self.kind[self.cells[number][0]]
                pin_kind = self.pin_class(number, pin) if kind in ("register", "sram", "partition", "clock gate") else 0
                if kind in ("register", "sram", "partition") or (kind == "clock gate" and pin_kind != CLOCK):
                    direct |= (1 << (CLASS_BITS + self.endpoint_bit[number])) | pin_kind
                else:
                    children += self.outputs[number]
            if net in self.output_port:
                direct |= (1 << (CLASS_BITS + self.output_port[net])) | PORT
            return children, direct

        self.forward, self.loops = self.walk(self.sinks.keys() | self.driver.keys(), forward_children)

    def walk(self, starts, expand, value=None):
        value = {} if value is None else value
        loops = 0
        for start in starts:
            if start in value:
                continue
            children, direct = expand(start)
            value[start] = None
            stack = [(start, children, direct, 0)]
            while stack:
                net, children, direct, position = stack[-1]
                while position < len(children) and children[position] in value:
                    position += 1
                if position < len(children):
                    stack[-1] = (net, children, direct, position + 1)
                    child = children[position]
                    grandchildren, child_direct = expand(child)
                    value[child] = None
                    stack.append((child, grandchildren, child_direct, 0))
                    continue
                stack.pop()
                total = direct
                for child in children:
                    if value[child] is None:
                        loops += 1
                    else:
                        total |= value[child]
                value[net] = total
        return value, loops

    def backward(self, nets):
        def backward_children(net):
            number = self.driver.get(net)
            if number is None:
                bit = self.input_port.get(net)
                return [], ((1 << (CLASS_BITS + bit)) | PORT) if bit is not None else 0
            kind = self.kind[self.cells[number][0]]
            if kind in ("register", "sram", "partition", "clock gate"):
                return [], 1 << (CLASS_BITS + self.endpoint_bit[number])
            return [net for pin, net in self.inputs[number]], 0

        if not hasattr(self, "backward_memo"):
            self.backward_memo = {}
        value, loops = self.walk(nets, backward_children, self.backward_memo)
        total = 0
        for net in nets:
            total |= value[net] or 0
        return total

    def unit_counts(self, bits):
        counts = {}
        for unit, (low, high) in self.unit_ranges.items():
            count = ((bits >> low) & ((1 << (high - low)) - 1)).bit_count()
            if count:
                counts[unit] = count
        return counts

    def main_group(self, bits, unit):
        best, most = None, 0
        for group, low, high in self.unit_groups[unit]:
            count = ((bits >> low) & ((1 << (high - low)) - 1)).bit_count()
            if count > most:
                best, most = group, count
        return best

    def assign_units(self):
        self.unit = {}
        self.reached = {}
        self.classes = {}
        self.structural_clock = 0
        for number, (name, cell) in enumerate(self.cells):
            kind = self.kind[name]
            if kind in ("register", "sram"):
                self.unit[name] = unit_of(name, self.module)
                continue
            if kind == "partition":
                self.unit[name] = name
                continue
            value = 0
            for net in self.outputs[number]:
                value |= self.forward.get(net) or 0
            classes, bits = value & ((1 << CLASS_BITS) - 1), value >> CLASS_BITS
            if kind == "logic" and classes == CLOCK:
                kind = self.kind[name] = "clock"
                self.structural_clock += 1
            self.classes[name] = classes
            counts = self.unit_counts(bits)
            if kind in ("clock", "clock gate"):
                self.unit[name] = next(iter(counts)) if len(counts) == 1 else "clock tree (shared)"
                self.reached[name] = bits
                continue
            counts.pop("ports", None)
            if not counts:
                bits = self.backward([net for pin, net in self.inputs[number]]) >> CLASS_BITS
                counts = self.unit_counts(bits)
                if len(counts) > 1:
                    counts.pop("ports", None)
                if classes == 0 and not counts:
                    self.unit[name] = "no load"
                    continue
            self.unit[name] = min(counts, key=lambda unit: (-counts[unit], unit)) if counts else "ports"
            self.reached[name] = bits

    def split_power(self):
        slew = self.report["clock_slew_ps"] * 1e-12
        self.power = defaultdict(float)
        self.count = Counter()
        self.by_unit = defaultdict(lambda: defaultdict(float))
        self.register_groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        self.buffer_groups = defaultdict(lambda: [0, 0.0, Counter()])
        self.sram_energy = set()
        self.sram_toggles = defaultdict(list)
        self.capped = 0
        self.missing_probability = 0
        self.quiet = []
        for name, (cell, internal, switching, leakage) in self.rows.items():
            kind = self.kind[name]
            unit = self.unit.get(name, "physical")
            self.power["leakage"] += leakage
            self.by_unit[unit]["leakage"] += leakage
            if kind == "sram":
                clock = 0.0
                for pin, description in self.liberty[cell]["pins"].items():
                    if not description["clock"]:
                        continue
                    toggles = self.activity.get(f"{name}.{pin}")
                    if toggles is None:
                        raise Unreadable(f"{self.folder}: activity/activity.tcl has no toggle rate for {name}.{pin}")
                    energy = clock_pin_energy(self.liberty[cell], pin, slew, lambda signal: 0.5)
                    self.sram_energy.add(round(energy * 1e12, 4))
                    self.sram_toggles[(cell, pin)].append(toggles[0])
                    clock += energy * toggles[0]
                milliwatts = self.macro_mw.get(cell, 0.0)
                self.add("sram_clock", clock)
                self.add("sram_rest", internal + switching - clock, False)
                self.add("sram_allowance", milliwatts / 1e3, False)
                self.by_unit[unit]["sram"] += internal + switching + milliwatts / 1e3
                continue
            if kind == "register":
                library = self.liberty[cell]
                clock_pins = [pin for pin, description in library["pins"].items() if description["clock"]]
                clock = 0.0
                for pin in clock_pins:
                    toggles = self.activity.get(f"{name}.{pin}")
                    if toggles is None:
                        raise Unreadable(f"{self.folder}: activity/activity.tcl has no toggle rate for {name}.{pin}")

                    def probability(signal, name=name):
                        found = self.activity.get(f"{name}.{signal}")
                        if found is None:
                            self.missing_probability += 1
                            return 0.5
                        return found[1]

                    clock += clock_pin_energy(library, pin, slew, probability) * toggles[0]
                if clock > internal:
                    clock = internal
                    self.capped += 1
                if all(self.activity.get(f"{name}.{pin}", (1, 0))[0] == 0 for pin in library["pins"] if pin not in clock_pins) and internal > 0:
                    self.quiet.append(clock / internal)
                self.add("register_clock", clock)
                self.add("register_data", internal - clock + switching, False)
                self.by_unit[unit]["register_clock"] += clock
                self.by_unit[unit]["register_data"] += internal - clock + switching
                group = self.register_groups[folded(name)]
                group[0] += 1
                group[1] += clock
                group[2] += internal - clock + switching
                group[3] += leakage
                continue
            if kind == "partition":
                self.add("partition", internal + switching)
                continue
            row = {"clock gate": "clock"}.get(kind, kind)
            self.add(row, internal + switching)
            self.by_unit[unit][{"hold": "buffers", "repair": "buffers", "spare": "logic", "physical": "logic"}.get(row, row)] += internal + switching
            if kind in ("hold", "repair"):
                family = BUFFER_FAMILY.match(name)
                family = family.group(1) if family else kind
                classes = self.classes.get(name, 0)
                pins = ", ".join(label for bit, label in CLASS_NAMES if classes & bit) or "none"
                group = self.buffer_groups[(family, unit, pins)]
                group[0] += 1
                group[1] += internal + switching + leakage
                bits = self.reached.get(name, 0)
                if bits and unit in self.unit_ranges:
                    group[2][self.main_group(bits, unit)] += internal + switching + leakage
        if self.missing_probability:
            self.notes.append(f"{self.missing_probability} register pins had no static probability, so 0.5 stood in")

    def add(self, row, watts, counted=True):
        self.power[row] += watts
        if counted:
            self.count[row] += 1

    def input_classes(self):
        classes = {}
        for net, (direction, bit) in self.port_bits.items():
            if direction == "input":
                classes[bit] = (self.forward.get(net) or 0) & ((1 << CLASS_BITS) - 1) & ~PORT or DATA
                classes[pin_base(bit)] = classes.get(pin_base(bit), 0) | classes[bit]
        return classes

    def own_total(self):
        return sum(watts for row, watts in self.power.items() if row != "partition")


# tables

def simple_table(header, rows, right=None):
    right = right if right is not None else [False] + [True] * (len(header) - 1)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align else str(value).ljust(width) for value, width, align in zip(row, widths, right)]
        return " ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def milliwatts(watts, places=2):
    return f"{watts * 1e3:.{places}f}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def kind_table(level, total_mw):
    rows = []
    for row, label in KIND_ROWS:
        if row == "physical" and not level.power.get(row):
            continue
        watts = level.power.get(row, 0.0)
        if row == "sram_clock" and level.sram_energy:
            energies = " and ".join(f"{energy:g}" for energy in sorted(level.sram_energy))
            label = f"SRAM clock pins ({energies} pJ an edge times the toggle rate)"
        if row == "sram_allowance":
            parts = Counter(cell for name, (cell, *_) in level.rows.items() if level.kind[name] == "sram")
            label += " (" + ", ".join(f"{count} x {level.macro_mw.get(cell, 0):g} mW" for cell, count in sorted(parts.items())) + ")"
        if row == "register_clock":
            label += " (estimate)"
        cells = level.count.get(row, "") if row not in ("sram_rest", "sram_allowance", "register_data", "leakage") else ""
        if row == "leakage":
            cells = sum(1 for name in level.rows if level.kind[name] not in ("physical", "partition"))
        if row == "register_data":
            cells = level.count.get("register_clock", "")
        rows.append([label, cells, milliwatts(watts), f"{100 * watts * 1e3 / total_mw:.1f}"])
    total = level.own_total()
    rows.append(["Total", sum(1 for name in level.rows if level.kind[name] not in ("physical", "partition")),
                 milliwatts(total), "100.0"])
    return simple_table(["Kind", "Cells", "mW", "%"], rows)


UNIT_COLUMNS = [("register_clock", "Reg. clock"), ("register_data", "Reg. data"), ("logic", "Logic"), ("buffers", "Buffers"),
                ("clock", "Clock tree"), ("sram", "SRAM"), ("leakage", "Leakage")]


def unit_table(level):
    rows = []
    totals = defaultdict(float)
    for unit, parts in level.by_unit.items():
        total = sum(parts.values())
        if total == 0:
            continue
        rows.append((total, unit, parts))
    rows.sort(key=lambda row: (-row[0], row[1]))
    lines = []
    for total, unit, parts in rows:
        lines.append([unit] + [milliwatts(parts.get(column, 0.0)) for column, label in UNIT_COLUMNS] + [milliwatts(total)])
        for column, label in UNIT_COLUMNS:
            totals[column] += parts.get(column, 0.0)
    lines.append(["Total"] + [milliwatts(totals[column]) for column, label in UNIT_COLUMNS] + [milliwatts(sum(totals.values()))])
    return simple_table(["Unit"] + [label for column, label in UNIT_COLUMNS] + ["Total"], lines)


def register_table(level, count=15):
    groups = sorted(level.register_groups.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))
    rows = [[f"``{group}``", values[0], milliwatts(values[1], 3), milliwatts(values[2], 3), milliwatts(values[3], 3),
             milliwatts(values[1] + values[2] + values[3], 3)] for group, values in groups[:count]]
    return simple_table(["Register group", "Bits", "Clock pins", "Data", "Leakage", "mW"], rows)


def buffer_table(level, smallest=0.0001):
    groups = sorted(level.buffer_groups.items(), key=lambda item: -item[1][1])
    rows, rest, rest_cells = [], 0.0, 0
    for (family, unit, pins), (cells, watts, mostly) in groups:
        if watts < smallest:
            rest += watts
            rest_cells += cells
            continue
        main = mostly.most_common(1)[0][0] if mostly else ""
        rows.append([family, unit, pins, f"``{main}``" if main else "", cells, milliwatts(watts, 3)])
    if rest_cells:
        rows.append(["others", "", "", "", rest_cells, milliwatts(rest, 3)])
    rows.append(["Total", "", "", "", sum(values[0] for values in level.buffer_groups.values()),
                 milliwatts(sum(values[1] for values in level.buffer_groups.values()), 3)])
    return simple_table(["Buffers", "Unit", "Pins reached", "Mostly before", "Cells", "mW"], rows,
                        [False, False, False, False, True, True])


def level_notes(level):
    notes = []
    if level.sram_toggles:
        pins = ", ".join(f"{cell} {pin} at {statistics.mean(rates) / 1e9:.3f}e9" for (cell, pin), rates in sorted(level.sram_toggles.items()))
        notes.append(f"The SRAM clock pins are the Liberty energy of each edge times the pin's toggle rate in the activity "
                     f"(mean toggles a second: {pins}). The rest of each SRAM's internal and switching power is listed "
                     f"apart, and the power assumed by the requirements is the macro_mw of the sign-off limits for each copy.")
    notes.append(f"The register clock pins are estimated from the TT Liberty tables of each register's CLK pin at the "
                 f"level's clock slew ({level.report['clock_slew_ps']:.1f} ps, the report's clock_slew_ps), with each "
                 f"when condition weighted by the static probabilities in the activity and multiplied by the CLK toggle "
                 f"rate. The rest of each register's internal power, its switching power included, is given to data.")
    if level.quiet:
        notes.append(f"For the {len(level.quiet)} registers whose other pins never toggle, the estimate is "
                     f"{100 * statistics.median(level.quiet):.1f} % of the timer's internal power (median).")
    if level.capped:
        notes.append(f"The estimate exceeded the timer's internal power for {level.capped} registers, "
                     f"where it was cut to that power.")
    if level.structural_clock:
        notes.append(f"{level.structural_clock} other cells whose outputs reach only clock pins, such as clock muxes, "
                     f"count as clock tree.")
    eco = sum(level.rows[name][1] + level.rows[name][2] for name in level.rows if name.startswith("eco_"))
    eco_cells = sum(1 for name in level.rows if name.startswith("eco_"))
    if eco_cells:
        notes.append(f"Logic includes {eco_cells} cells of the ECO (eco_*), {eco * 1e3:.3f} mW.")
    if level.loops:
        notes.append(f"{level.loops} loops through logic were met and cut when tracing loads.")
    return notes + level.notes


def level_section(level, title, total_mw):
    lines = heading(title, "-")
    lines += [f"Sign-off folder {level.folder}, power_mw {level.report['power_mw']:.2f}.", ""]
    lines += heading("By kind", "~") + kind_table(level, total_mw) + [""]
    lines += ["Leakage is summed over every cell and left out of the other rows. " + " ".join(level_notes(level)), ""]
    lines += heading("By unit", "~") + unit_table(level) + [""]
    lines += [UNIT_RULE, ""]
    lines += heading("Largest register groups", "~") + register_table(level) + [""]
    lines += ["Bit indices are folded into ``[*]``. Clock pins, data and leakage are split as in the table by kind.", ""]
    lines += heading("Hold, repair and port buffers by what they drive", "~") + buffer_table(level) + [""]
    lines += ["The unit and the pins are those of the loads that each buffer reaches first through logic. "
              "The last text column names the register group that most of the group's power sits before. "
              "Leakage is included here.", ""]
    return lines


UNIT_RULE = ("Registers and SRAMs go to the first level of their names, and registers without one to the level's own "
             "module. Every other cell goes to the unit holding most of the registers, SRAMs and partition pins that "
             "its output reaches first through logic, ties to the first name. A cell that reaches only output ports "
             "goes to the unit of the registers that drive it, and to ports if only input ports do, and a cell "
             "whose output has no load goes to no load. Clock tree "
             "buffers and clock gates go to the one unit whose registers they clock, else to clock tree (shared). "
             "The SRAM column holds their clock pins, the rest of their Liberty power and the power assumed by the requirements. A row named "
             "after a partition instance holds the top's cells whose first loads are that partition's pins.")


def check_total(level, expected_mw, what):
    found_mw = level.own_total() * 1e3
    if abs(found_mw - expected_mw) > TOLERANCE_MW:
        raise Mismatch(f"{level.folder}: the breakdown comes to {found_mw:.3f} mW and does not match {what}, "
                       f"{expected_mw:.3f} mW (off by {found_mw - expected_mw:+.3f} mW, more than {TOLERANCE_MW} mW)")


def macro_allowance(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    return {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


def main():
    parser = argparse.ArgumentParser(description="power of the partition and the top by kind, by unit and by group")
    parser.add_argument("--partition", required=True, help="sign-off folder of lulua_fec")
    parser.add_argument("--top", required=True, help="sign-off folder of lulua_d2d")
    parser.add_argument("--partition-limits", default="signoff/lulua_fec.limits.toml")
    parser.add_argument("--top-limits", default="signoff/lulua_d2d.limits.toml")
    parser.add_argument("--lib", action="extend", nargs="+", default=[], help="Liberty files or patterns of the power corner")
    parser.add_argument("--title", default="Power breakdown")
    parser.add_argument("--out", default="")
    parser.add_argument("--case", default="", help="a fault: case_level and edit(relative_path, lines) in Python")
    options = parser.parse_args()

    try:
        case = {}
        if options.case:
            exec(compile(open(options.case).read(), options.case, "exec"), case)
            print(f"power_breakdown: case {options.case} on {case['case_level']}")
        inputs = Inputs(case)
        patterns = options.lib or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM", name)
                                   for name in ("asap7sc7p5t_*_RVT_TT_nldm_2*.lib*", "asap7sc7p5t_*_LVT_TT_nldm_2*.lib*",
                                                "asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*", "fakeregfile_64x64.lib", "fakeram_256x128.lib")]
        paths = []
        for pattern in patterns:
            found = sorted(glob.glob(pattern))
            if not found:
                raise Unreadable(f"no Liberty file matches {pattern}")
            paths += found
        liberty = read_liberty(paths)

        partition = Level("lulua_fec", options.partition, liberty, macro_allowance(options.partition_limits), inputs)
        partition.port_classes = partition.input_classes()
        partition_mw = partition.report["power_mw"]
        check_total(partition, partition_mw, "the partition's power_mw")

        top = Level("lulua_d2d", options.top, liberty, macro_allowance(options.top_limits), inputs, partition)
        copies = sum(1 for name in top.rows if top.kind[name] == "partition")
        top_mw = top.report["power_mw"]
        check_total(top, top_mw - copies * partition_mw, f"power_mw less {copies} x the partition's")
    except Unreadable as error:
        print(f"power_breakdown: cannot run: {error}", file=sys.stderr)
        return 2
    except Mismatch as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    own_mw = top.own_total() * 1e3
    lines = [f".. generated by scripts/power_breakdown.py from {options.partition} and {options.top}", ""]
    lines += heading(options.title, "=")
    lines += ["Power is the sign-off figure of each level on the workload at the TT corner, in mW. The top counts each "
              "partition at the power of the partition's own run.", ""]
    lines += heading("Bridge", "-")
    lines += simple_table(["Part", "mW", "%"], [
        ["Top level, own cells and SRAMs", f"{own_mw:.2f}", f"{100 * own_mw / top_mw:.1f}"],
        [f"Partitions ({copies} x {partition_mw:.2f} mW)", f"{copies * partition_mw:.2f}", f"{100 * copies * partition_mw / top_mw:.1f}"],
        ["Total, the top's power_mw", f"{top_mw:.2f}", "100.0"],
    ]) + [""]
    lines += level_section(partition, "Partition lulua_fec", partition_mw)
    lines += level_section(top, "Top lulua_d2d, own cells", own_mw)
    text = "\n".join(lines).rstrip() + "\n"
    if options.out:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w") as output:
            output.write(text)
        print(f"power_breakdown: wrote {options.out}")
    else:
        sys.stdout.write(text)
    print(f"power_breakdown: lulua_fec {partition_mw:.2f} mW, top own {own_mw:.2f} mW + {copies} x {partition_mw:.2f} = "
          f"{top_mw:.2f} mW", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
