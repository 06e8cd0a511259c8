#!/usr/bin/env python3
"""Gate-level patch of release 1.3 on the routed top of release 1.2, mapped onto its spare cells.

Every release net that the patch taps or rewires is checked by its logic function, found by
bit-parallel simulation of the netlist, before it is used, and the patched netlist is simulated
against the next-state functions of release 1.3 at every register and output of the top.
"""
import argparse
import gzip
import os
import random
import re
import sys
from pathlib import Path

sys.setrecursionlimit(100000)
WIDTH = 1 << 12
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("SDF", "DFF", "DLL", "ICG", "TIE", "fake", "lulua")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


class PatchError(Exception):
    pass


def read_functions(lib_dir):
    functions = {}
    for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_nldm_2*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth, index = 1, cell.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[cell.end():index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[cell.group(1)] = pins
    if not functions:
        raise PatchError(f"no Liberty files in {lib_dir}")
    return functions


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    pattern = r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells[name.lstrip("\\")] = [master, pins]
    if not cells:
        raise PatchError(f"no cells in {path}")
    return cells


def read_places(path):
    places = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             pending, re.S)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
            pending = ""
    if not places:
        raise PatchError(f"no placed components in {path}")
    return places


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.index()
        self.values = {}
        self.preset = {}

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            directions = self.functions.get(master, {})
            for pin, net in pins.items():
                direction = directions.get(pin, (None,))[0]
                if direction == "output" or (master not in self.functions and pin in OUTPUT_PINS):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf(self, name):
        master = self.cells[name][0]
        return master.startswith(SEQUENTIAL) or master not in self.functions

    def value(self, net, rng):
        if net in self.values:
            return self.values[net]
        if net in self.preset:
            self.values[net] = self.preset[net]
            return self.preset[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        source = self.driver.get(net)
        if source is None or self.is_leaf(source[0]):
            master = self.cells[source[0]][0] if source else ""
            result = MASK if master.startswith("TIEHI") else 0 if master.startswith("TIELO") else leaf_value(net)
            self.values[net] = result
            return result
        name, pin = source
        master, pins = self.cells[name]
        inputs = {p: self.value(n, rng) for p, n in pins.items() if self.functions[master].get(p, (None,))[0] == "input"}
        expression = self.functions[master][pin][1]
        if expression is None:
            raise PatchError(f"no function for {master}/{pin}")
        expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"inputs['{m.group(1)}']", expression)
        result = eval(expression) & MASK
        self.values[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 1.2's final netlist of the top")
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.2's final DEF of the top")
    parser.add_argument("--out", required=True, help="the patch, as Tcl for the ECO stage")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    try:
        run(args)
    except PatchError as error:
        print(f"patch: FAILED: {error}")
        sys.exit(1)



# implementations of each gate function on the spares' kinds: kind and the pins that
# each logical input drives; a pin may take the same input as another
IMPLEMENTATIONS = {
    "INV": [("inv", {"A": 0}), ("nand2", {"A": 0, "B": 0}), ("nor2", {"A": 0, "B": 0}),
            ("aoi21", {"A1": 0, "A2": 0, "B": 0}), ("oai21", {"A1": 0, "A2": 0, "B": 0})],
    "NAND2": [("nand2", {"A": 0, "B": 1}), ("oai21", {"A1": 0, "A2": 0, "B": 1}),
              ("oai22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "NOR2": [("nor2", {"A": 0, "B": 1}), ("aoi21", {"A1": 0, "A2": 0, "B": 1}),
             ("aoi22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "AOI21": [("aoi21", {"A1": 0, "A2": 1, "B": 2}), ("aoi22", {"A1": 0, "A2": 1, "B1": 2, "B2": 2})],
    "OAI21": [("oai21", {"A1": 0, "A2": 1, "B": 2}), ("oai22", {"A1": 0, "A2": 1, "B1": 2, "B2": 2})],
    "AO22": [("ao22", {"A1": 0, "A2": 1, "B1": 2, "B2": 3})],
    "OR2": [("oa22", {"A1": 0, "A2": 1, "B1": 0, "B2": 1}), ("ao22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "BUF": [("buf", {"A": 0})],
}
EVALUATE = {
    "INV": lambda a: ~a,
    "NAND2": lambda a, b: ~(a & b),
    "NOR2": lambda a, b: ~(a | b),
    "AOI21": lambda a1, a2, b: ~((a1 & a2) | b),
    "OAI21": lambda a1, a2, b: ~((a1 | a2) & b),
    "AO22": lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2),
    "OR2": lambda a, b: a | b,
}
# release 1.3's RTL gives hold_counters the name of this spare flop, which the proofs then pair
HOLD_FLOP = "spare_flop_20"
# a kind other than the gate's own is taken only when it saves this much distance, in um
OTHER_KIND_PENALTY = 10.0


def leaf_value(net):
    return random.Random(net).getrandbits(WIDTH)


def run(args):
    functions = read_functions(args.lib_dir)
    cells = read_netlist(args.netlist)
    places = read_places(args.def_path)
    old = Netlist(cells, functions)
    rng = random.Random(1)

    def flop(name):
        if name not in cells:
            raise PatchError(f"no register {name} in the release")
        return cells[name][1]

    def qn(name):
        return flop(name)["QN"]

    # stimulus: words 0 to 15 in most patterns, every read word, strobes more often than not
    pattern = random.Random(7)
    write_words = [(j % 17) if j % 17 != 16 else pattern.getrandbits(10) for j in range(WIDTH)]
    read_words = [j % 1024 for j in range(WIDTH)]

    def preset_bits(prefix, words, netlist):
        for bit in range(10):
            value = 0
            for j, word in enumerate(words):
                if (word >> bit) & 1:
                    value |= 1 << j
            netlist.preset[qn(f"{prefix}[{bit}]$_DFFE_PP_")] = value ^ MASK

    def biased(net, ones):
        value = 0
        for j in range(WIDTH):
            if pattern.random() < ones:
                value |= 1 << j
        return value

    pending_q = biased("pending", 0.75)
    phase_q = biased("phase", 0.25)

    def prepare(netlist, words=None):
        netlist.values = {}
        netlist.preset = {}
        preset_bits("u_csr.write_word", words or write_words, netlist)
        preset_bits("u_csr.read_word", read_words, netlist)
        netlist.preset[qn("u_csr.write_pending$_DFFE_PP_")] = pending_q ^ MASK
        netlist.preset[qn("u_clkrst.axi_clk_phase$_DFF_P_")] = phase_q ^ MASK

    def value(netlist, net):
        if net not in netlist.values and net not in netlist.preset:
            source = netlist.driver.get(net)
            if source is None or netlist.is_leaf(source[0]):
                master = netlist.cells[source[0]][0] if source else ""
                if not master.startswith("TIE") and net not in ("1'b0", "1'b1"):
                    netlist.values[net] = leaf_value(net)
        return netlist.value(net, rng)

    prepare(old)

    def q(name):
        return value(old, qn(name)) ^ MASK

    def word_is(bits, word):
        result = MASK
        for bit in range(10):
            result &= bits[bit] if (word >> bit) & 1 else ~bits[bit]
        return result & MASK

    write_word = [q(f"u_csr.write_word[{bit}]$_DFFE_PP_") for bit in range(10)]
    read_word = [q(f"u_csr.read_word[{bit}]$_DFFE_PP_") for bit in range(10)]
    strobe = q("u_csr.write_pending$_DFFE_PP_") & ~q("u_clkrst.axi_clk_phase$_DFF_P_") & MASK
    strb0 = q("u_csr.write_strb[0]$_DFFE_PP_")
    data2 = q("u_csr.write_data[2]$_DFFE_PP_")
    data3 = q("u_csr.write_data[3]$_DFFE_PP_")
    rstn = q("u_clkrst.u_core_reset.timed_stage2_n$_DFF_P_") & q("u_clkrst.core_release_q[2]$_DFF_P_")
    ctrl_write = strobe & word_is(write_word, 0) & strb0
    clear_all = ctrl_write & data3
    if bin(clear_all).count("1") < 8:
        raise PatchError("the stimulus writes CTRL too rarely")

    def cone(net, limit=100000):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = old.driver.get(current)
            if source is None or old.is_leaf(source[0]):
                continue
            master, pins = cells[source[0]]
            stack.extend(n for p, n in pins.items() if functions[master].get(p, (None,))[0] == "input")
            if len(seen) > limit:
                raise PatchError(f"cone of {net} too large")
        return seen

    def at(name):
        if name not in places:
            raise PatchError(f"{name} is not placed")
        return places[name]

    # a release net is tapped at the middle of its driver and loads
    def net_place(net):
        source = old.driver.get(net)
        if source is None:
            return None
        points = [at(source[0])] + [at(name) for name, pin in old.loads.get(net, []) if name in places]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def check(net, expected, what):
        if value(old, net) != expected & MASK:
            raise PatchError(f"{net} is not {what}")
        return net

    # the CTRL write decode, from the terms of the retrain register's next state
    retrain = "u_csr.ctrl_retrain$_DFF_P_"
    if value(old, flop(retrain)["D"]) != rstn & ctrl_write & q("u_csr.write_data[1]$_DFFE_PP_"):
        raise PatchError("the retrain register does not take CTRL[1] as expected")
    terms = sorted(n for n in cone(flop(retrain)["D"]) if n in old.driver and not old.is_leaf(old.driver[n][0]))
    decode = None
    for first in terms:
        for second in terms:
            if second <= first:
                continue
            both = value(old, first) & value(old, second)
            for third in terms:
                if (both & ~value(old, third) & MASK) == ctrl_write:
                    decode = (first, second, third)
                    break
            if decode:
                break
        if decode:
            break
    if decode is None:
        raise PatchError("no pair of terms and a third to mask gives the CTRL write")

    # the core reset of the register block, active low and high
    increments = [f"u_csr.increment[{i}][{b}]$_DFF_P_" for i in range(7) for b in range(3)] + \
                 [f"u_csr.bytes_increment[{b}]$_DFF_P_" for b in range(4)]
    reset_high = []
    reset_low = []
    increment_pins = []
    for register in increments:
        d_net = flop(register)["D"]
        name, _ = old.driver[d_net]
        master, pins = cells[name]
        if master.startswith("TIELO"):
            continue
        if master.startswith("BUF"):
            name, _ = old.driver[pins["A"]]
            master, pins = cells[name]
            if len(old.loads[pins["Y"]]) != 1:
                raise PatchError(f"the gate before {register} drives more than its buffer")
        found = False
        for pin, net in sorted(pins.items()):
            if functions[master].get(pin, (None,))[0] != "input":
                continue
            if value(old, net) == rstn ^ MASK and master.startswith("NOR2"):
                increment_pins.append(("high", name, pin, net))
                reset_high.append(net)
                found = True
            elif value(old, net) == rstn and master.startswith("AND2"):
                increment_pins.append(("low", name, pin, net))
                reset_low.append(net)
                found = True
        if not found:
            raise PatchError(f"{register} takes no core reset term that the patch can replace ({master})")

    hold_flop_target = at("u_csr.increment[0][0]$_DFF_P_")

    # counter clears: per counter, the earliest nets that are its clear, its complement, or
    # the complement of clear or reset
    clears = []
    for index in range(8):
        clear = strobe & word_is(write_word, 8 + index)
        family = {"+": clear, "-": clear ^ MASK, "-r": (clear | (rstn ^ MASK)) ^ MASK}
        nets = set()
        for bit in range(32):
            nets |= cone(flop(f"u_csr.counter[{index}][{bit}]$_DFF_P_")["D"])
        matched = {}
        for net in sorted(nets):
            for kind, function in family.items():
                if value(old, net) == function:
                    matched[net] = kind
        roots = []
        for net in sorted(matched):
            master, pins = cells[old.driver[net][0]]
            inputs = [n for p, n in pins.items() if functions[master].get(p, (None,))[0] == "input"]
            if not any(n in matched for n in inputs):
                roots.append((net, matched[net]))
        # gates that AND two decode terms to the clear inside a wider function
        pairs = []
        for net in sorted(nets):
            source = old.driver.get(net)
            if source is None or old.is_leaf(source[0]):
                continue
            master, pins = cells[source[0]]
            if master.startswith("AOI21") and (value(old, pins["A1"]) & value(old, pins["A2"])) == clear \
                    and net not in matched:
                pairs.append(net)
        clears.append((index, roots, pairs))

    # read of CTRL: rdata[2] as ~bad & value, and two decode terms whose AND is word 0
    rdata = "u_csr.s_axi_rdata[2]$_DFFE_PP_"
    net = flop(rdata)["D"]
    while cells[old.driver[net][0]][0].startswith("BUF"):
        net = cells[old.driver[net][0]][1]["A"]
    read_net = net
    read_gate = old.driver[net][0]
    master, pins = cells[read_gate]
    if not master.startswith("NOR2"):
        raise PatchError(f"rdata[2] is not taken from a NOR2 ({master})")
    bad, value_n = sorted((pins["A"], pins["B"]), key=lambda n: -len(old.loads[n]))
    read_terms = []
    for candidate in sorted(cone(flop(rdata)["D"])):
        source = old.driver.get(candidate)
        if source is None or old.is_leaf(source[0]):
            continue
        leaves = [n for n in cone(candidate, 3000) if n not in old.driver or old.is_leaf(old.driver[n][0])]
        if all(old.driver.get(n, ("",))[0].startswith("u_csr.read_word[") for n in leaves):
            read_terms.append(candidate)
    word0 = word_is(read_word, 0)
    best = None
    for first in read_terms:
        for second in read_terms:
            if second > first and (value(old, first) & value(old, second)) == word0:
                distance = sum(abs(a - b) for a, b in zip(net_place(first), at(read_gate))) + \
                           sum(abs(a - b) for a, b in zip(net_place(second), at(read_gate)))
                if best is None or distance < best[0]:
                    best = (distance, first, second)
    if best is None:
        raise PatchError("no two read decode terms give word 0")
    read_word0 = best[1:]

    # logic depth of a release net from the registers, buffers and inverters at half a gate
    depth = {}

    def level(net):
        if net not in depth:
            source = old.driver.get(net)
            if source is None or old.is_leaf(source[0]):
                depth[net] = 0.0
            else:
                master, pins = cells[source[0]]
                inputs = [n for p, n in pins.items() if functions[master].get(p, (None,))[0] == "input"]
                step = 0.5 if master.startswith(("BUF", "INV", "HB")) else 1.0
                depth[net] = step + max(level(n) for n in inputs)
        return depth[net]

    # the gates, in the order of their inputs; an input is a release net or a gate's role
    gates = []
    moves = []

    def gate(role, function, inputs, swap=None):
        gates.append({"role": role, "function": function, "inputs": inputs,
                      "out": swap[0] if swap else f"eco_ctrl_{role}", "swap": swap})
        return gates[-1]["out"]

    hold_qn = "eco_ctrl_hold_counters_n"
    reset_high_net = min(sorted(set(reset_high)), key=lambda n: sum(abs(a - b) for a, b in zip(net_place(n), hold_flop_target)))
    reset_low_net = sorted(set(reset_low))[0] if reset_low else None
    if reset_low_net is None:
        raise PatchError("no active-high core reset term in the increments")

    # a write of CTRL is decoded as it is offered, into a spare flop beside write_word on its
    # gated clock, since the counters' clears leave too little time after a decode of
    # write_word; the decode takes the register inputs after their hold buffers
    offered_qn = "eco_ctrl_ctrl_offered_n"
    clear_qn = "eco_ctrl_clear_offered_n"
    word_d = [flop(f"u_csr.write_word[{bit}]$_DFFE_PP_")["D"] for bit in range(4)]
    strobe_d = flop("u_csr.write_strb[0]$_DFFE_PP_")["D"]
    data3_d = flop("u_csr.write_data[3]$_DFFE_PP_")["D"]
    low_zero = [gate(f"offer_zero_{bit}", "NOR2", [word_d[bit], word_d[bit + 1]]) for bit in (0, 2)]
    low_n = gate("offer_low_n", "NAND2", low_zero)
    strobe_dn = gate("offer_strobe_n", "INV", [strobe_d])
    offered_d = gate("offer_d", "NOR2", [low_n, strobe_dn])
    clear_dn = gate("offer_clear_n", "NAND2", [strobe_d, data3_d])
    clear_d = gate("offer_clear_d", "NOR2", [low_n, clear_dn])
    offered_function = MASK
    for bit in range(4):
        offered_function &= ~value(old, word_d[bit])
    offered_function &= value(old, strobe_d) & MASK
    clear_function = offered_function & value(old, data3_d)

    universe = set(terms)
    for index, roots, pairs in clears:
        for bit in range(32):
            universe |= cone(flop(f"u_csr.counter[{index}][{bit}]$_DFF_P_")["D"])
    for register in ("write_strb[0]", "write_data[2]", "write_data[3]"):
        net = qn(f"u_csr.{register}$_DFFE_PP_")
        stack = [net]
        while stack:
            current = stack.pop()
            universe.add(current)
            stack += [cells[name][1]["Y"] for name, pin in old.loads.get(current, [])
                      if cells[name][0].startswith("BUF")]
    centre = at("u_csr.counter[4][0]$_DFF_P_")

    def strong_copy(function, what, required=True, near=None):
        found = []
        for net in sorted(universe):
            source = old.driver.get(net)
            if source is None or "xp" in cells[source[0]][0] or value(old, net) != function & MASK:
                continue
            found.append((sum(abs(a - b) for a, b in zip(net_place(net), near or centre)), net))
        if not found:
            if required:
                raise PatchError(f"no strong net carries {what}")
            return None
        return min(found)[1]

    strobe_n = strong_copy(~strobe, "the write strobe, inverted", required=False)
    data2_n = strong_copy(~data2, "write_data[2], inverted")
    # clear_all and the CTRL write take the strobe from the release's own strobe of words 0
    # to 15, which reaches the counters early and strongly driven, since the offered flops
    # hold a decode of word 0 already; clear_all comes in a copy for each group of counters
    # two groups of counters by their clear terms, the south ones needing clear_all inverted,
    # so that no copy drives more than a few gates
    upper_function = ~(strobe & word_is([0] * 4 + write_word[4:], 0))
    upper_n = strong_copy(upper_function, "the strobe of words 0 to 15, inverted")
    rest = gate("clear_all_rest", "NOR2", [clear_qn, upper_n])
    clear_groups = {
        "south": (None, gate("clear_all_inv_south", "OR2", [clear_qn, upper_n])),
        "rest": (rest, gate("clear_all_inv_rest", "INV", [rest])),
    }

    def clear_group(y):
        return "south" if y < 147.0 else "rest"

    # the CTRL write takes the strobe in its positive form, from another driver than the
    # counters' clear_all
    upper = strong_copy(~upper_function, "the strobe of words 0 to 15")
    offered = gate("ctrl_offered", "INV", [offered_qn])
    write_inv = gate("ctrl_write_inv", "NAND2", [offered, upper])
    write = gate("ctrl_write", "INV", [write_inv])
    hold_next_n = gate("hold_next_n", "AO22", [write, data2_n, write_inv, hold_qn])
    hold_d = gate("hold_d", "NOR2", [reset_high_net, hold_next_n])

    # the increments' reset terms, in a west and an east group of the register block
    split = sorted(at(name)[0] for kind, name, pin, net in increment_pins)
    middle = (split[0] + split[-1]) / 2
    drops = {}
    for side in ("west", "east"):
        drops[side] = gate(f"increment_drop_{side}", "NAND2", [reset_low_net, hold_next_n])
    low_pins = [entry for entry in increment_pins if entry[0] == "low"]
    drop_n = gate("increment_drop_inv", "INV", [drops["west" if at(low_pins[0][1])[0] < middle else "east"]])
    for kind, name, pin, net in increment_pins:
        side = "west" if at(name)[0] < middle else "east"
        moves.append((name, pin, drops[side] if kind == "high" else drop_n))

    # each counter's clear takes clear_all too, one gate after clear_all or its complement
    for index, roots, pairs in clears:
        terms = roots + [(net, "-") for net in pairs]
        # a NAND2 of the clear's two terms with AOI21s over the same terms beside it: the
        # NAND2 widened by clear_all feeds them all
        nand = [(net, kind) for net, kind in terms if kind == "-" and cells[old.driver[net][0]][0].startswith("NAND2")]
        siblings = [(net, kind) for net, kind in terms if kind in ("-", "-r")
                    and cells[old.driver[net][0]][0].startswith("AOI21")]
        if nand and siblings:
            net = nand[0][0]
            name = old.driver[net][0]
            clear, clear_n = clear_groups[clear_group(at(name)[1])]
            if clear_n is None:
                raise PatchError(f"the clear terms of counter {index} lie outside a group with clear_all inverted")
            widened = gate(f"clear_{index}", "NAND2", [net, clear_n])
            widened_n = gate(f"clear_{index}_inv", "INV", [widened])
            for load, pin in old.loads[net]:
                moves.append((load, pin, widened_n))
            terms_of = {frozenset((cells[name][1]["A"], cells[name][1]["B"]))}
            for number, (other, kind) in enumerate(siblings, 1):
                source = old.driver[other][0]
                pins = cells[source][1]
                if frozenset((pins["A1"], pins["A2"])) not in terms_of:
                    raise PatchError(f"{other} of counter {index} takes other terms than its NAND2")
                gate(f"clear_{index}_{number}", "NOR2", [widened, pins["B"]], swap=(other, source, "Y"))
            terms = [t for t in terms if t not in nand[:1] and t not in siblings]
        for number, (net, kind) in enumerate(terms):
            name = old.driver[net][0]
            master, pins = cells[name]
            clear, clear_n = clear_groups[clear_group(at(name)[1])]
            if (clear_n if kind == "+" else clear) is None:
                raise PatchError(f"the clear term {net} of counter {index} lies outside the group of its polarity")
            role = f"clear_{index}" + (f"_{number}" if number else "")
            inputs = [pins[p] for p in sorted(pins) if functions[master].get(p, (None,))[0] == "input"]
            late = max(inputs, key=lambda n: (level(n), n))
            early = [n for n in inputs if n != late]
            if kind == "+" and master.startswith("NOR2"):
                gate(role, "OAI21", [pins["A"], pins["B"], clear_n], swap=(net, name, "Y"))
            elif kind == "+" and master.startswith("NOR3"):
                either = gate(role + "_early", "INV", [gate(role + "_early_n", "NOR2", early)])
                gate(role, "OAI21", [late, either, clear_n], swap=(net, name, "Y"))
            elif kind == "+" and master.startswith("AND3"):
                source = old.driver[late][0]
                if not cells[source][0].startswith("INV"):
                    raise PatchError(f"the late input of {name} has no complement to take")
                both_n = gate(role + "_early_n", "NAND2", early)
                gate(role, "OAI21", [both_n, cells[source][1]["A"], clear_n], swap=(net, name, "Y"))
            elif kind == "-" and master.startswith("NAND3"):
                both = gate(role + "_early", "INV", [gate(role + "_early_n", "NAND2", early)])
                gate(role, "AOI21", [both, late, clear], swap=(net, name, "Y"))
            elif kind == "-" and master.startswith("NAND2"):
                gate(role, "AOI21", [pins["A"], pins["B"], clear], swap=(net, name, "Y"))
            elif kind in ("-", "-r") and master.startswith("AOI21"):
                inverse = gate(role + "_inv", "INV", [net])
                widened = gate(role, "NOR2", [inverse, clear])
                for load, pin in old.loads[net]:
                    moves.append((load, pin, widened))
            else:
                raise PatchError(f"no patch for the clear term {net} of counter {index} ({master}, {kind})")

    # CTRL reads hold_counters on bit 2
    read_n = gate("read_ctrl_n", "NAND2", list(read_word0))
    read_hold_n = gate("read_hold_n", "OR2", [read_n, hold_qn])
    gate("read_data_2", "AOI21", [value_n, read_hold_n, bad], swap=(read_net, read_gate, "Y"))

    # the new flops: each the free spare flop nearest its registers, on the clock leaf of its
    # nearest register of the same clock, and in the scan chain ahead of a register on that
    # leaf whose predecessor is on it too
    spares = {}
    for name, (master, pins) in cells.items():
        match = re.match(r"spare_([a-z0-9]+)_\d+$", name)
        if match and all(net.startswith("spare_tie_net_") for pin, net in pins.items()
                         if functions[master].get(pin, (None,))[0] == "input"):
            spares[name] = match.group(1)
    word_flops = [f"u_csr.write_word[{bit}]$_DFFE_PP_" for bit in range(10)]
    word_centre = (sum(at(n)[0] for n in word_flops) / 10, sum(at(n)[1] for n in word_flops) / 10)
    new_flops = [
        {"role": "hold_counters", "target": hold_flop_target, "d": hold_d, "qn": hold_qn, "spare": HOLD_FLOP,
         "clocks": lambda net: net.startswith("clknet_leaf") and net.endswith("core_clk")},
        {"role": "clear_offered", "target": centre, "d": clear_d, "qn": clear_qn,
         "clocks": lambda net: net in {cells[n][1]["CLK"] for n in word_flops}},
        {"role": "ctrl_offered", "target": hold_flop_target, "d": offered_d, "qn": offered_qn,
         "clocks": lambda net: net in {cells[n][1]["CLK"] for n in word_flops}},
    ]
    for entry in new_flops:
        free = sorted((n for n, kind in spares.items() if kind == "flop"),
                      key=lambda n: (sum(abs(a - b) for a, b in zip(at(n), entry["target"])), n))
        if not free:
            raise PatchError("no free spare flop")
        spare = entry.get("spare") or free[0]
        if spare not in free:
            raise PatchError(f"{spare}, which release 1.3's RTL names for {entry['role']}, is no free spare flop")
        del spares[spare]
        registers = sorted((sum(abs(a - b) for a, b in zip(at(n), at(spare))), n) for n, (m, p) in cells.items()
                           if m.startswith("SDF") and not n.startswith("spare_") and n in places
                           and entry["clocks"](p.get("CLK", "")))
        if not registers:
            raise PatchError(f"no register on a clock that {entry['role']} can join")
        leaf = cells[registers[0][1]][1]["CLK"]
        successor = None
        for distance, name in registers:
            pins = cells[name][1]
            before = old.driver.get(pins["SI"])
            if pins["CLK"] == leaf and before and cells[before[0]][0].startswith("SDF") \
                    and entry["clocks"](cells[before[0]][1].get("CLK", "")) \
                    and name not in [e.get("successor") for e in new_flops]:
                successor = name
                break
        if successor is None:
            raise PatchError(f"no register on {leaf} with its scan predecessor on it")
        entry.update({"spare": spare, "leaf": leaf, "successor": successor,
                      "scan_in": cells[successor][1]["SI"], "scan_enable": cells[successor][1]["SE"]})
        moves.append((successor, "SI", entry["qn"]))
    hold_flop = new_flops[0]["spare"]
    offered_flops = [entry["spare"] for entry in new_flops[1:]]

    # spares for the gates, each near the cells that its pins reach; the clears go first,
    # since their paths have the least slack, and the read of CTRL last, since its has most
    roles = {g["role"]: g for g in gates}
    outputs = {g["out"]: g for g in gates}
    flop_places = {entry["qn"]: at(entry["spare"]) for entry in new_flops}
    placed = dict(flop_places)
    loads_of = {}
    for name, pin, net in moves:
        loads_of.setdefault(net, []).append(at(name))
    for g in gates:
        for net in g["inputs"]:
            if net in outputs:
                loads_of.setdefault(net, []).append(g["role"])
    for entry in new_flops:
        loads_of.setdefault(entry["d"], []).append(at(entry["spare"]))

    # a weak driver (the kit's xp cells) gets its new load next to it, since a long wire
    # there slows every path through the net
    def target(g):
        points = []
        for net in g["inputs"]:
            if net in placed:
                points.append(placed[net])
            elif net not in outputs:
                source = old.driver.get(net)
                weak = source is not None and "xp" in cells[source[0]][0]
                points += [net_place(net)] * (4 if weak else 1)
        if g["swap"]:
            points += [at(name) for name, pin in old.loads[g["out"]]]
        for point in loads_of.get(g["out"], []):
            if isinstance(point, tuple):
                points.append(point)
            elif roles[point]["out"] in placed:
                points.append(placed[roles[point]["out"]])
        points = [p for p in points if p]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # the gates on the late paths of the clears first, then clear_all, then the helpers of
    # the clears, whose inputs come early, then the rest, and the read of CTRL last
    def criticality(role):
        if role.endswith(("_early", "_early_n")):
            return 3
        if role.startswith("clear_all"):
            return 2
        if role.startswith("clear_"):
            return 1
        return 5 if role.startswith("read") else 4

    choices = {}
    for round_number in range(3):
        taken = set()
        placed = dict(flop_places)
        if round_number:
            for g in gates:
                placed[g["out"]] = at(choices[g["role"]][0])
        order = sorted(gates, key=lambda g: (criticality(g["role"]), gates.index(g)))
        for g in order:
            x, y = target(g)
            best = None
            for rank, (kind, pin_map) in enumerate(IMPLEMENTATIONS[g["function"]]):
                for name, spare_kind in spares.items():
                    if spare_kind != kind or name in taken:
                        continue
                    distance = abs(at(name)[0] - x) + abs(at(name)[1] - y) + (OTHER_KIND_PENALTY if rank else 0)
                    if best is None or (distance, name) < best[:2]:
                        best = (distance, name, pin_map)
            if best is None:
                raise PatchError(f"no free spare for {g['role']} ({g['function']})")
            taken.add(best[1])
            choices[g["role"]] = (best[1], best[2], (x, y))
            placed[g["out"]] = at(best[1])

    # the patched netlist
    patched_cells = {name: [master, dict(pins)] for name, (master, pins) in cells.items()}
    for g in gates:
        spare, pin_map, _ = choices[g["role"]]
        pins = patched_cells[spare][1]
        for pin, number in pin_map.items():
            pins[pin] = g["inputs"][number]
        pins["Y"] = g["out"]
        if g["swap"]:
            _, name, pin = g["swap"]
            del patched_cells[name][1][pin]
    for name, pin, net in moves:
        patched_cells[name][1][pin] = net
    for entry in new_flops:
        patched_cells[entry["spare"]][1].update({"CLK": entry["leaf"], "D": entry["d"], "SE": entry["scan_enable"],
                                                 "SI": entry["scan_in"], "QN": entry["qn"]})
    new = Netlist(patched_cells, functions)
    prepare(new)
    # the offered flops hold the decode of the low word bits and the strobe, loaded with them
    low_word = MASK
    for bit in range(4):
        low_word &= ~write_word[bit]
    new.preset[offered_qn] = ~(low_word & strb0) & MASK
    new.preset[clear_qn] = ~(low_word & strb0 & data3) & MASK

    # release 1.3 at every register that the patch reaches, against release 1.2's functions
    changed = {g["out"] for g in gates} | {net for _, _, net in moves} | {e["qn"] for e in new_flops}
    reached = set()
    stack = list(changed)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in new.loads.get(net, []):
            master, pins = patched_cells[name]
            if name in [e["spare"] for e in new_flops] or master.startswith("SDF") or master not in functions:
                reached.add((name, pin))
            elif not master.startswith(SEQUENTIAL):
                stack.extend(n for p, n in pins.items() if functions[master].get(p, (None,))[0] == "output")
    hold = leaf_value(hold_qn) ^ MASK
    hold_next = (ctrl_write & data2) | (~ctrl_write & hold)
    forced = Netlist(cells, functions)
    forced.driver, forced.loads = old.driver, old.loads
    counter_pins = {}
    for name, pin in sorted(reached):
        if name.startswith("u_csr.counter[") and pin == "D":
            counter_pins.setdefault(int(name[len("u_csr.counter["):].split("]")[0]), []).append((name, pin))
    expected = {}
    for index, pins in counter_pins.items():
        prepare(forced, [8 + index] * WIDTH)
        for name, pin in pins:
            net = cells[name][1][pin]
            expected[(name, pin)] = (clear_all & value(forced, net)) | (~clear_all & value(old, net))
    drop_registers = {r for r in increments if not cells[old.driver[flop(r)["D"]][0]][0].startswith("TIELO")}
    misses = []
    for name, pin in sorted(reached):
        got = value(new, patched_cells[name][1][pin]) & MASK
        entry = next((e for e in new_flops if e["spare"] == name), None)
        successor_of = next((e for e in new_flops if e["successor"] == name), None)
        if entry:
            if pin == "SI":
                want = value(old, entry["scan_in"])
            elif pin == "D":
                want = {"hold_counters": rstn & hold_next, "ctrl_offered": offered_function,
                        "clear_offered": clear_function}[entry["role"]]
            else:
                continue
        elif successor_of and pin == "SI":
            want = new.value(successor_of["qn"], rng)
        elif (name, pin) in expected:
            want = expected[(name, pin)]
        elif name in drop_registers and pin == "D":
            want = value(old, cells[name][1][pin]) & ~hold_next
        elif name == rdata and pin == "D":
            want = value(old, cells[name][1][pin]) | (~value(old, bad) & word0 & hold)
        else:
            want = value(old, cells[name][1][pin])
        if got != want & MASK:
            misses.append(f"{name}/{pin}")
    if misses:
        raise PatchError(f"the patched netlist differs from release 1.3 at {len(misses)} pins: {', '.join(misses[:8])}")
    kinds = {}
    for register, pin in reached:
        group = re.sub(r"\[\d+\]", "[]", register)
        kinds[group] = kinds.get(group, 0) + 1

    # the patch, for the ECO stage, and its table
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# generated by flow/lulua_d2d_ctrl/patch.py from {args.netlist}; do not edit"]
    rows = ["spare\tmaster\trole\tfunction\tx\ty\tdistance"]
    for entry in new_flops:
        spare = entry["spare"]
        lines.append(f"eco_flop {spare} {{{entry['leaf']}}} {{{entry['d']}}} {{{entry['scan_enable']}}} "
                     f"{{{entry['scan_in']}}} {entry['qn']}")
        rows.append(f"{spare}\t{cells[spare][0]}\t{entry['role']}\tflop\t"
                    f"{at(spare)[0]:.3f}\t{at(spare)[1]:.3f}\t"
                    f"{sum(abs(a - b) for a, b in zip(at(spare), entry['target'])):.1f}")
    for g in gates:
        spare, pin_map, (x, y) = choices[g["role"]]
        pins = " ".join(f"{pin} {{{g['inputs'][number]}}}" for pin, number in sorted(pin_map.items()))
        swap = f"{{{{{g['swap'][1]}}} {g['swap'][2]}}}" if g["swap"] else "{}"
        lines.append(f"eco_gate {spare} {{{pins}}} {{{g['out']}}} {swap}")
        sx, sy = at(spare)
        rows.append(f"{spare}\t{cells[spare][0]}\t{g['role']}\t{g['function']}\t{sx:.3f}\t{sy:.3f}\t"
                    f"{abs(sx - x) + abs(sy - y):.1f}")
    for name, pin, net in moves:
        lines.append(f"eco_move {{{name}}} {pin} {{{net}}}")
    out.write_text("\n".join(lines) + "\n")
    out.with_suffix(".tsv").write_text("\n".join(rows) + "\n")
    print(f"patch: {len(gates)} gates and {len(new_flops)} flops on spares, {len(moves)} pins moved, "
          f"{len(reached)} register pins checked ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")
    for entry in new_flops:
        print(f"patch: {entry['role']} on {entry['spare']} at {at(entry['spare'])}, clock {entry['leaf']}, "
              f"scan ahead of {entry['successor']}")
    print(f"patch: wrote {out} and {out.with_suffix('.tsv')}")


if __name__ == "__main__":
    main()
