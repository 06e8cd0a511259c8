#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_map  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "lulua_fec"
LEVELS = ("lulua_fec", "lulua_d2d")
TIME_LIMIT = 120
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ASSIGNMENT = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
REPORT_LINE = re.compile(r"^scan: (?:top )?chain lengths ([\d ]+),", re.M)
# an ECO that stitches registers into the released chains reports their lengths after it
ECO_REPORT_LINE = re.compile(r"^scan: top chains of ([\d, ]+) registers after$", re.M)


class CannotRun(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, text, module):
        start = re.search(rf"^module\s+{module}\b", text, re.M)
        if not start:
            raise CannotRun(f"no module {module} in the netlist")
        body = text[start.end():text.index("endmodule", start.end())]
        self.ports = []
        self.ranges = {}
        for kind, msb, lsb, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = net_name(name)
                if msb:
                    self.ranges[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports.append((kind, int(msb) - int(lsb) + 1 if msb else 1, name))
        self.cells = {}
        self.loads = {}
        for cell, instance, connections in STATEMENT.findall(body):
            if cell in ("input", "output", "wire", "assign"):
                continue
            pins = {pin: self.expand(expression) for pin, expression in CONNECTION.findall(connections)}
            self.add(net_name(instance), cell, pins)
        # an assignment joins two nets, as a buffer would
        for target, source in ASSIGNMENT.findall(body):
            for load, driver in zip(self.expand(target), self.expand(source)):
                self.add(f"assign {load}", "assign", {"A": [driver], "Y": [load]})
        if not self.cells:
            raise CannotRun(f"no cells found in {module}")

    # the bit nets of an expression, most significant first
    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [net for part in expression[1:-1].split(",") for net in self.expand(part)]
        if expression.startswith("\\"):
            return [net_name(expression)]
        select = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", expression)
        if select:
            name, msb, lsb = select.group(1), int(select.group(2)), int(select.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if expression in self.ranges:
            msb, lsb = self.ranges[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [net_name(expression)]

    def add(self, name, cell, pins):
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                bit = len(nets) - 1 - index if len(nets) > 1 else None
                self.loads.setdefault(net, []).append((name, pin, bit))
        self.cells[name] = (cell, pins)

    def pin(self, instance, pin, bit=None):
        nets = self.cells[instance][1].get(pin) or []
        if bit is not None:
            return nets[len(nets) - 1 - bit] if len(nets) > bit else None
        return nets[0] if nets else None

    # every scan flop but the spares, and every flop with an asynchronous reset that a mux makes scannable
    def scan_cells(self):
        return [name for name, (cell, _) in self.cells.items() if not name.startswith("spare_")
                and (cell.startswith("SDF") or cell.startswith("DFFASR") and f"{name}_scan_mux" in self.cells)]


# a net and every net that plain buffers (hold buffers too) drive from it
def buffered(netlist, net):
    nets = {net}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for instance, pin, bit in netlist.loads.get(current, []):
            cell = netlist.cells[instance][0]
            if re.match(r"(BUF|HB)", cell) and pin == "A":
                output = netlist.pin(instance, "Y")
                if output and output not in nets:
                    nets.add(output)
                    frontier.append(output)
    return nets


# the steps that a chain can take from a net, through any plain buffers and
# inverters on the way: a scan cell (its output is QN, so it inverts), a lockup
# latch, the partition's chain, or the scan output port
def next_steps(netlist, net, scan_outputs):
    found = []
    frontier = [(net, 0)]
    visited = {net}
    while frontier:
        current, flips = frontier.pop()
        if current in scan_outputs:
            found.append(("end", current, None, flips, None))
        for instance, pin, bit in netlist.loads.get(current, []):
            cell = netlist.cells[instance][0]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("cell", instance, netlist.pin(instance, "QN"), flips, None))
            elif cell.startswith("AO22") and instance.endswith("_scan_mux") and pin == "B1":
                flop = instance[:-len("_scan_mux")]
                if flop in netlist.cells and netlist.pin(flop, "D") in buffered(netlist, netlist.pin(instance, "Y")):
                    found.append(("cell", flop, netlist.pin(flop, "QN"), flips, None))
            elif re.match(r"D[HL]L", cell) and pin == "D":
                found.append(("latch", instance, netlist.pin(instance, "Q"), flips, None))
            elif cell == PARTITION and pin == "scan_in":
                found.append(("partition", instance, netlist.pin(instance, "scan_out", bit), flips, bit))
            elif re.match(r"(BUF|HB|INV|assign)", cell) and pin == "A":
                output = netlist.pin(instance, "Y")
                if output and output not in visited:
                    visited.add(output)
                    frontier.append((output, flips ^ cell.startswith("INV")))
    return found


# {"cells", "own", "spares", "inverted", "end", "error"} of the chain from a scan input net,
# where own counts the level's scan cells and spares names the spare flops on the way
def trace(netlist, start, scan_outputs, partition_chains):
    result = {"cells": 0, "own": 0, "spares": [], "inverted": 0, "end": None, "error": None}
    net = start
    seen = set()
    while True:
        steps = next_steps(netlist, net, scan_outputs)
        if not steps:
            result["error"] = f"stops at net {net} after {result['cells']} cells"
            return result
        if len(steps) > 1:
            names = ", ".join(step[1] for step in steps[:4])
            result["error"] = f"forks at net {net} after {result['cells']} cells ({names})"
            return result
        kind, instance, output, flips, bit = steps[0]
        result["inverted"] ^= flips
        if kind == "end":
            result["end"] = instance
            return result
        if instance in seen:
            result["error"] = f"loops back to {instance}"
            return result
        seen.add(instance)
        if kind == "cell":
            result["cells"] += 1
            if instance.startswith("spare_"):
                result["spares"].append(instance)
            else:
                result["own"] += 1
            result["inverted"] ^= 1
        elif kind == "partition":
            chain = partition_chains[bit]
            if chain["error"]:
                result["error"] = f"passes {instance} chain {bit}, which {chain['error']}"
                return result
            result["cells"] += chain["cells"]
            result["inverted"] ^= chain["inverted"]
        if output is None:
            result["error"] = f"{instance} has no output net"
            return result
        net = output


def trace_level(netlist, partition_chains=None):
    widths = {name: width for _, width, name in netlist.ports}
    if "scan_in" not in widths or "scan_out" not in widths:
        raise CannotRun("no scan_in or scan_out port")
    scan_outputs = {f"scan_out[{bit}]": bit for bit in range(widths["scan_out"])}
    chains = []
    for chain in range(widths["scan_in"]):
        result = trace(netlist, f"scan_in[{chain}]", scan_outputs, partition_chains)
        if result["end"] is not None and scan_outputs[result["end"]] != chain:
            result["error"] = f"ends at {result['end']}"
        chains.append(result)
    return chains, len(netlist.scan_cells()), sum(chain["own"] for chain in chains)


def report_lengths(path, needed=False):
    if not path.is_file():
        if needed:
            raise CannotRun(f"no chain report {path}")
        return None
    text = path.read_text()
    match = REPORT_LINE.search(text) or ECO_REPORT_LINE.search(text)
    if not match:
        raise CannotRun(f"no chain lengths in {path}")
    return [int(length) for length in re.findall(r"\d+", match.group(1))]


def load_case(path):
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location(path.stem, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.edit


# per chain: 0011 0101, the chain number, then a walking one in zeros, longer
# than the longest chain, so that every cell holds both values and a chain of
# the wrong length shows the pattern displaced
def pattern(chain, length):
    bits = [0, 0, 1, 1, 0, 1, 0, 1] + [int(bit) for bit in f"{chain:08b}"]
    bits += [0] * (chain % 8) + [1]
    return bits + [0] * (length - len(bits))


def write_bench(path, memory, netlist, module, cycles):
    widths = {name: width for _, width, name in netlist.ports}
    chains = widths["scan_in"]
    held = {"core_clk": "core_clk", "test_mode": "1'b1", "scan_en": "1'b1",
            "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for direction, width, name in netlist.ports:
        if name in held:
            value = held[name]
        elif direction == "input":
            value = f"{{{width}{{1'bx}}}}" if width > 1 else "1'bx"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    path.write_text(f"""module scan_shift_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = {cycles};

  logic core_clk = 1'b0;
  logic [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stream [CYCLES];

  // every input but the clock and the scan pins is unknown
  {module} dut (
{(","+chr(10)).join(connections)}
  );

  // shift at 100 MHz
  initial begin
    $readmemb("{memory}", stream);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #2.5ns core_clk = 1'b1;
      #5ns core_clk = 1'b0;
      #2.5ns $display("out %b", scan_out);
    end
    $display("end of shift");
    $finish;
  end

endmodule
""")


# measured length and inversion of a chain from its output, or None
def measure(observed, stream):
    for inverted in (0, 1):
        expected = "".join(str(bit ^ inverted) for bit in stream)
        start = observed.find(expected[:64])
        while start >= 0:
            span = min(len(expected), len(observed) - start)
            if observed[start:start + span] == expected[:span]:
                return start + 1, inverted
            start = observed.find(expected[:64], start + 1)
    return None


def compare(observed, streams, chain, length, inverted):
    stream = streams[chain]
    ahead = observed[:length - 1]
    expected = "".join(str(bit ^ inverted) for bit in stream)
    window = observed[length - 1:length - 1 + len(stream)]
    if len(window) < len(stream):
        return "the run ended early"
    # in four states the cells start unknown, so nothing known may come out
    # before the chain is full
    early = observed[:1] == "x" and any(value != "x" for value in ahead)
    if window == expected and not early:
        return None
    found = measure(observed, stream)
    if found is None:
        for other, other_stream in enumerate(streams):
            if other != chain and measure(observed, other_stream):
                return f"scan_out[{chain}] carries the pattern of chain {other}"
        values = set(window)
        stuck = f" (only {''.join(sorted(values))} seen)" if len(values) == 1 else ""
        return f"broken: the pattern never comes out{stuck}"
    measured, measured_inverted = found
    problems = []
    if measured != length:
        problems.append(f"{measured} cells long instead of {length}")
    if measured_inverted != inverted:
        problems.append("inverted unexpectedly" if measured_inverted else "not inverted as expected")
    if not problems and early:
        problems.append("known values come out before the pattern")
    return ", ".join(problems) or "pattern differs"


def run(level, args):
    name = f"scan_{level}" + (f"_{args.case.stem}" if args.case else "")
    work = (args.build / name).resolve()
    work.mkdir(parents=True, exist_ok=True)
    build = ROOT / "build"

    netlists = {level: args.netlist or build / level / "place.v"}
    reports = {level: args.report or build / level / "reports" / "place.rpt"}
    if level != PARTITION:
        netlists[PARTITION] = args.partition_netlist or build / PARTITION / "place.v"
        reports[PARTITION] = build / PARTITION / "reports" / "place.rpt"
    texts = {}
    for module, path in netlists.items():
        if not path.is_file():
            raise CannotRun(f"no netlist {path}")
        texts[module] = path.read_text()
        print(f"{level}: netlist of {module}: {path}")
    if args.case:
        edited = load_case(args.case)(texts[level])
        if edited == texts[level]:
            raise CannotRun(f"{args.case.name} changes nothing in the netlist")
        texts[level] = edited

    # chains in the netlists, and their lengths in the stitch reports
    problems = {}
    partition_chains = None
    if level != PARTITION:
        partition = Netlist(texts[PARTITION], PARTITION)
        partition_chains, scan_cells, stitched = trace_level(partition)
        if scan_cells != stitched:
            problems["partition"] = f"{scan_cells - stitched} scan cells of {PARTITION} reached from no scan input"
    netlist = Netlist(texts[level], level)
    chains, scan_cells, stitched = trace_level(netlist, partition_chains)
    print(f"{level}: {len(chains)} chains, {scan_cells} scan cells of its own, {stitched} of them reached")
    if scan_cells != stitched:
        problems["level"] = f"{scan_cells - stitched} scan cells reached from no scan input"

    # a spare flop belongs on a chain only where an ECO made it a register
    used = set()
    if args.spares:
        try:
            used = {name for name, (master, _) in spare_map.read_patch(args.spares).items() if master.startswith("SDF")}
        except spare_map.CannotRun as problem:
            raise CannotRun(str(problem))
        print(f"{level}: {len(used)} spare scan flops used by the ECO of {args.spares}")
    on_chains = {spare: number for number, chain in enumerate(chains) for spare in chain["spares"]}
    for spare, number in sorted(on_chains.items()):
        if spare in used:
            print(f"{level}: chain {number} passes {spare}, which the ECO used")
        else:
            problems[spare] = f"spare {spare} is on chain {number}, and no ECO lists it as used"
    for spare in sorted(used - set(on_chains)):
        problems[spare] = f"{spare}, a scan flop that the ECO used, is on no chain"

    lengths = report_lengths(reports[level], needed=args.report is not None)
    if level != PARTITION:
        partition_lengths = report_lengths(reports[PARTITION])
        if lengths is not None and partition_lengths is not None:
            # scan_in[4m+k] feeds chain k of partition m, and the top's own chains follow
            through = len(chains) - len(lengths)
            lengths = [partition_lengths[chain % len(partition_lengths)] for chain in range(through)] + lengths
        else:
            lengths = None
    if lengths is None:
        print(f"{level}: no chain report, lengths taken from the netlist")
        lengths = [chain["cells"] if not chain["error"] else None for chain in chains]
    elif len(lengths) != len(chains):
        raise CannotRun(f"the reports give {len(lengths)} chains, the netlist has {len(chains)}")
    else:
        # the reports are those of the released layout, which the ECO's flops lengthen
        lengths = [length + len(used & set(chain["spares"])) for length, chain in zip(lengths, chains)]

    # shift
    longest = max(length or chain["cells"] for length, chain in zip(lengths, chains))
    if longest == 0:
        raise CannotRun("no chain has a length")
    stream_length = longest + 32
    cycles = longest + stream_length
    streams = [pattern(chain, stream_length) for chain in range(len(chains))]
    memory = work / "scan_in.mem"
    with open(memory, "w") as out:
        for cycle in range(cycles):
            row = [streams[chain][cycle] if cycle < stream_length else 0 for chain in range(len(chains))]
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # the kit's models come in the threshold flavour R only, which behaves as L and SL
    files = []
    for module, text in texts.items():
        copy = work / f"{module}.v"
        copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        files.append(copy)
    bench = work / "scan_shift_bench.sv"
    write_bench(bench, memory, netlist, level, cycles)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files + [bench])
                         + f"\n-v {CELL_MODELS / 'empty.v'}\n")

    log = work / "sim.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run([str(args.hook), str(file_list), "scan_shift_bench"], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation ran past {TIME_LIMIT} s, see {log}")
    text = log.read_text()
    rows = [line[4:].strip() for line in text.splitlines() if line.startswith("out ")]
    if status != 0 or "end of shift" not in text or len(rows) != cycles \
            or any(len(row) != len(chains) for row in rows):
        tail = "\n".join(text.splitlines()[-10:])
        raise CannotRun(f"simulation failed (exit {status}, {len(rows)} of {cycles} cycles), see {log}\n{tail}")
    outputs = ["".join(row[len(chains) - 1 - chain].lower() for row in rows) for chain in range(len(chains))]

    failed = 0
    for chain, result in enumerate(chains):
        length = lengths[chain]
        problem = None
        if result["error"]:
            problem = f"netlist: chain {result['error']}"
        elif length is not None and result["cells"] != length:
            problem = f"netlist: {result['cells']} cells, the report says {length}"
        elif result["inverted"] != result["cells"] % 2:
            problem = "netlist: an inverter on the chain changes its polarity"
        shifted = compare(outputs[chain], streams, chain, length, length % 2) if length else "no expected length"
        if shifted:
            problem = f"{problem}; shift: {shifted}" if problem else f"shift: {shifted}"
        polarity = "inverting" if length and length % 2 else "non-inverting"
        if problem:
            failed += 1
            print(f"{level}: chain {chain} FAILED, {length} cells expected, {problem}")
        else:
            print(f"{level}: chain {chain} passed, {length} cells, {polarity}")
    for problem in problems.values():
        print(f"{level}: FAILED, {problem}")
    print(f"{level}: {len(chains) - failed} of {len(chains)} chains passed")
    return failed == 0 and not problems


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a placed netlist",
                                     epilog="exit 0 when every chain passes, 1 when one fails, "
                                            "2 when the check could not run")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", type=Path, help="netlist of the level, by default its placed one")
    parser.add_argument("--partition-netlist", type=Path, help="netlist of the partition, for the top")
    parser.add_argument("--report", type=Path, help="chain report of the level, by default that of its placement")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks")
    parser.add_argument("--hook", default=os.environ.get("SIM_CHECK_HOOK"),
                        help="simulator hook in tools/sim, taking FILELIST TOP")
    parser.add_argument("--case", type=Path, help="Python file whose edit(text) breaks the level's netlist")
    parser.add_argument("--spares", type=Path,
                        help="an ECO's table of the spares that it used, whose scan flops may stand on the chains")
    args = parser.parse_args()

    try:
        if args.hook is None or not Path(args.hook).is_file():
            raise CannotRun("no simulator hook: set SIM_CHECK_HOOK or --hook")
        args.hook = Path(args.hook).resolve()
        passed = run(args.level, args)
    except CannotRun as problem:
        print(f"{args.level}: scan shift could not run: {problem}")
        return 2
    print(f"{args.level}: scan shift {'passed' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
