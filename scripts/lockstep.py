#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reset_xcheck as xcheck  # noqa: E402

ROOT = xcheck.ROOT
CannotRun = xcheck.CannotRun
OLD = "old_"
NEW = "new_"
DEFINITION = re.compile(r"^\s*(?:module|package|interface|program)\s+(\w+)", re.M)
PRINT_LIMIT = 20


def definitions(path):
    return DEFINITION.findall(path.read_text())


def instances(text, module):
    return re.findall(rf"^\s*{module}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text, re.M)


def read_design(path):
    if not path.is_file():
        raise CannotRun(f"no design description {path}")
    return json.loads(path.read_text())


# the release under test is the design's own file list, read from the given copy of rtl/;
# the simulator hook adds models/ itself
def new_sources(description, rtl, copy):
    files = []
    for name in description["files"]:
        if name.startswith("models/"):
            continue
        source = rtl / name[len("rtl/"):] if name.startswith("rtl/") else ROOT / name
        if not source.is_file():
            raise CannotRun(f"no source {source}")
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        files.append(target)
    return files


# the reference release is every file of its rtl/ and models/, packages first, with each of
# its module and package names prefixed wherever it stands
def old_sources(reference, copy):
    sources = sorted(reference.glob("rtl/**/*.sv")) + sorted(reference.glob("models/*.sv"))
    if not sources:
        raise CannotRun(f"no RTL under {reference}")
    names = sorted({name for path in sources for name in definitions(path)})
    if not names:
        raise CannotRun(f"no module under {reference}")
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
    files = []
    for source in sources:
        target = copy / source.relative_to(reference)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pattern.sub(lambda match: OLD + match.group(1), source.read_text()))
        files.append(target)
    packages = [path for path in files if re.search(r"^\s*package\b", path.read_text(), re.M)]
    return packages + [path for path in files if path not in packages], set(names)


def defining(files, module):
    found = [path for path in files if module in definitions(path)]
    if len(found) != 1:
        raise CannotRun(f"{len(found)} sources define {module}")
    return found[0]


def same_ports(module, new, old):
    if new != old:
        added = [port for port in new if port not in old]
        missing = [port for port in old if port not in new]
        raise CannotRun(f"the ports of {module} differ between the releases: only new {added}, only old {missing}")


def declaration(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_wrapper(path, top, ports, partitions, clocks, releases):
    outputs = [(name, width) for direction, width, name in ports if direction == "output"]
    compared = [(name, name, f"old_{name}", width) for name, width in outputs]
    for instance, module_ports in partitions:
        for direction, width, name in module_ports:
            if direction == "output":
                compared.append((f"{instance}.{name}", f"u_new.{instance}.{name}", f"u_old.{instance}.{name}", width))

    lines = [f"// written by scripts/lockstep.py: {NEW}{top} (release {releases[0]}) drives the ports, "
             f"{OLD}{top} (release {releases[1]}) runs beside it",
             f"module {top} ("]
    lines += [f"  {direction:<6} logic {declaration(width)}{name}{',' if index < len(ports) - 1 else ''}"
              for index, (direction, width, name) in enumerate(ports)]
    lines += [");", "", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    lines += [f"  logic {declaration(width)}old_{name};" for name, width in outputs]

    for module, instance, prefix in ((NEW + top, "u_new", ""), (OLD + top, "u_old", "old_")):
        connections = [f"    .{name}({prefix if direction == 'output' else ''}{name})"
                       for direction, _, name in ports]
        lines += ["", f"  {module} {instance} (", ",\n".join(connections), "  );"]

    # values of the preponed region, so an edge's own updates never race the comparison
    event = " or ".join(f"edge {clock}" for clock in clocks)
    lines += ["", f"  clocking sample @({event});", "    input #1step"]
    lines += [f"      new_{index} = {new}, old_{index} = {old}{',' if index < len(compared) - 1 else ';'}"
              for index, (_, new, old, _) in enumerate(compared)]
    lines += ["  endclocking", ""]

    names = ",\n".join(f'    "{label}"' for label, _, _, _ in compared)
    instances_named = " ".join(instance for instance, _ in partitions)
    lines += [
        f"  localparam int PORTS = {len(compared)};",
        "",
        f"  string port_names [PORTS] = '{{\n{names}\n  }};",
        "  longint unsigned edges = 0;",
        "  longint unsigned comparisons = 0;",
        "  longint unsigned mismatches = 0;",
        "  longint unsigned port_mismatches [PORTS] = '{default: 0};",
        f"  int unsigned print_limit = {PRINT_LIMIT};",
        "",
        "  initial void'($value$plusargs(\"lockstep_print=%d\", print_limit));",
        "",
        "  task automatic mismatch(input int port, input string new_value, input string old_value);",
        "    mismatches++;",
        "    port_mismatches[port]++;",
        "    if (port_mismatches[port] <= print_limit)",
        "      $display(\"lockstep: mismatch before the edge at %0.3f ns on %s: new %s, old %s\", $realtime,",
        "               port_names[port], new_value, old_value);",
        "  endtask",
        "",
        "  always @(sample) begin",
        "    edges++;",
        "    comparisons += PORTS;",
    ]
    for index, (_, _, _, width) in enumerate(compared):
        lines += [f"    if (sample.new_{index} !== sample.old_{index})",
                  f"      mismatch({index}, $sformatf(\"{width}'h%h\", sample.new_{index}), "
                  f"$sformatf(\"{width}'h%h\", sample.old_{index}));"]
    top_count = len(outputs)
    partition_count = len(compared) - top_count
    lines += [
        "  end",
        "",
        "  final begin",
        "    for (int port = 0; port < PORTS; port++)",
        "      if (port_mismatches[port] != 0)",
        "        $display(\"lockstep: %s differs before %0d edges\", port_names[port], port_mismatches[port]);",
        f"    $display(\"lockstep: compared {top_count} outputs of {top} and {partition_count} outputs of "
        f"{instances_named} before every edge of {' '.join(clocks)}, %0d edges\", edges);",
        "    $display(\"lockstep: %0d comparisons, %0d mismatches\", comparisons, mismatches);",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return top_count, partition_count


def prepare(build, rtl, reference, design, releases):
    description = read_design(design)
    top = description["top"]
    bench = description.get("bench") or {}
    if not bench.get("plusargs") or not bench.get("seconds"):
        raise CannotRun(f"{design} gives no bench runs or time-out")
    bench_files = [ROOT / name for name in bench["files"]]
    missing = [path for path in bench_files if not path.is_file()]
    if missing:
        raise CannotRun(f"no bench source {missing[0]} (make bench-sources writes it)")

    # the partitions are the macros that have a design description of their own
    partitions = []
    for path in sorted((ROOT / "designs").glob("*.json")):
        other = json.loads(path.read_text())
        if other.get("top") in description.get("macros", []) and other["top"] != top:
            partitions.append(other["top"])
    if not partitions:
        raise CannotRun(f"{design} names no partition with a design description")

    if build.exists():
        shutil.rmtree(build)
    new_files = new_sources(description, rtl, build / "new")
    old_files, old_names = old_sources(reference, build / "old")
    clash = {OLD + name for name in old_names} & {name for path in new_files for name in definitions(path)}
    if clash or NEW + top in {name for path in new_files for name in definitions(path)}:
        raise CannotRun(f"module names of the two releases clash: {sorted(clash) or NEW + top}")

    # the new top takes a name of its own, since the wrapper is the top the bench knows
    new_top = defining(new_files, top)
    new_top.write_text(re.sub(rf"^(\s*module\s+){top}\b", rf"\g<1>{NEW}{top}", new_top.read_text(), flags=re.M))
    old_top = defining(old_files, OLD + top)
    ports = xcheck.top_ports(new_top, NEW + top)
    same_ports(top, ports, xcheck.top_ports(old_top, OLD + top))

    clocks = [clock["port"] for clock in description["clocks"]]
    inputs = {name for direction, _, name in ports if direction == "input"}
    taken = {f"old_{name}" for _, _, name in ports} & {name for _, _, name in ports}
    if taken:
        raise CannotRun(f"ports of {top} take the names of the wrapper's own nets: {sorted(taken)}")
    if not clocks or not set(clocks) <= inputs:
        raise CannotRun(f"clocks {clocks} are not all inputs of {top}")

    compared = []
    new_text = new_top.read_text()
    old_text = old_top.read_text()
    for module in partitions:
        new_ports = xcheck.top_ports(defining(new_files, module), module)
        old_ports = xcheck.top_ports(defining(old_files, OLD + module), OLD + module)
        same_ports(module, new_ports, old_ports)
        names = instances(new_text, module)
        if not names or names != instances(old_text, OLD + module):
            raise CannotRun(f"instances of {module} differ between the releases or are missing: {names}")
        reached = {name for _, _, name in new_ports} | set(names)
        if reached & old_names:
            raise CannotRun(f"ports or instances named as modules cannot be reached: {sorted(reached & old_names)}")
        compared += [(name, new_ports) for name in names]

    wrapper = build / "lockstep_wrapper.sv"
    top_count, partition_count = write_wrapper(wrapper, top, ports, compared, clocks, releases)
    print(f"lockstep: {top} of release {releases[0]} in {rtl} against release {releases[1]} of {reference}")
    print(f"lockstep: {top_count} outputs of {top} and {partition_count} outputs of "
          f"{' '.join(name for name, _ in compared)}, compared with !== before every edge of {' '.join(clocks)}")

    file_list = build / "files.f"
    file_list.write_text("\n".join(str(path) for path in old_files + new_files + [wrapper] + bench_files) + "\n")
    # as in sign-off, every run gets the first clock's period last
    period = f"+period_ns={description['clocks'][0]['period_ns']}"
    runs = [(run_name(plusargs.split()), plusargs.split() + [period]) for plusargs in bench["plusargs"]]
    return bench["top"], file_list, runs, bench["seconds"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs)


def simulate(hook, file_list, bench, plusargs, seconds, folder):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sim.log"
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen([str(hook), str(file_list), bench] + plusargs, stdout=out,
                                   stderr=subprocess.STDOUT, cwd=folder, start_new_session=True,
                                   env=dict(os.environ, SIM_THREADS="1"))
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    elapsed = time.monotonic() - start
    return judge(log.read_text(errors="replace"), status, seconds), elapsed, log


# a run passes with exit 0, the bench's own pass, and a count of comparisons that is
# nonzero with no mismatch; anything else, a crash or a missing line included, fails
def judge(text, status, seconds):
    lines = text.splitlines()
    count = re.search(r"^lockstep: (\d+) comparisons, (\d+) mismatches$", text, re.M)
    bench = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    problems = []
    if status is None:
        problems.append(f"ran past {seconds} s")
    elif status != 0:
        problems.append(f"the simulator ended with exit {status}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("the bench did not pass" + (f" ({bench.group(0)})" if bench else ""))
    if count is None:
        return "could not finish", problems + ["no lockstep count"] + lines[-5:]
    comparisons, mismatches = int(count.group(1)), int(count.group(2))
    if status is None or comparisons == 0:
        return "could not finish", problems + [f"{comparisons} comparisons"]
    if mismatches:
        problems.append(f"{mismatches} of {comparisons} comparisons differ")
        problems += [line for line in lines if re.match(r"lockstep: \S+ differs before", line)]
        problems += [line for line in lines if line.startswith("lockstep: mismatch")][:3]
        return "differs", problems
    if problems:
        return "failed", problems
    return "passed", [f"{bench.group(0) if bench else 'bench passed'}, {comparisons} comparisons, 0 mismatches"]


def main():
    parser = argparse.ArgumentParser(description="one release in lockstep with an earlier one on every bench run",
                                     epilog="exit 0 when every run passes, 1 when a run fails or differs, "
                                            "2 when the check could not run")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "lockstep")
    parser.add_argument("--name", default="lockstep", help="folder under the build folder")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL of the release under test")
    parser.add_argument("--reference", type=Path, default=ROOT / "release" / "1.1",
                        help="folder with rtl/ and models/ of the reference release")
    parser.add_argument("--release", default="1.2", help="the release under test, for the output")
    parser.add_argument("--reference-release", default="1.1", help="the reference release, for the output")
    parser.add_argument("--design", type=Path, default=ROOT / "designs" / "lulua_d2d.json")
    parser.add_argument("--runs", nargs="+", help="names of the runs to make, such as test=random,seed=2")
    parser.add_argument("--hook", default=os.environ.get("SIM_CHECK_HOOK"),
                        help="simulator hook in tools/sim, taking FILELIST TOP PLUSARGS")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("SIM_THREADS", "4")),
                        help="runs at a time, 4 at most")
    parser.add_argument("--print", type=int, default=PRINT_LIMIT, dest="print_limit",
                        help="mismatches printed for each port in a run's log")
    args = parser.parse_args()

    build = (args.build / args.name).resolve()
    try:
        if args.hook is None or not Path(args.hook).is_file():
            raise CannotRun("no simulator hook: set SIM_CHECK_HOOK or --hook")
        bench, file_list, runs, seconds = prepare(build, args.rtl.resolve(), args.reference.resolve(),
                                                  args.design.resolve(), (args.release, args.reference_release))
        if args.runs:
            known = dict(runs)
            unknown = [name for name in args.runs if name not in known]
            if unknown:
                raise CannotRun(f"no bench run {unknown[0]}; the runs are {', '.join(known)}")
            runs = [(name, known[name]) for name in args.runs]
    except CannotRun as problem:
        print(f"lockstep: could not run: {problem}")
        print("0 passed, 1 failed")
        return 2

    jobs = max(1, min(args.jobs, 4))
    print(f"lockstep: {len(runs)} runs, {jobs} at a time, {seconds} s each at most")
    hook = Path(args.hook).resolve()

    def make(run):
        name, plusargs = run
        return simulate(hook, file_list, bench, plusargs + [f"+lockstep_print={args.print_limit}"], seconds,
                        build / "runs" / name)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(make, runs))

    outcomes = []
    for (name, _), ((outcome, notes), elapsed, log) in zip(runs, results):
        outcomes.append(outcome)
        if outcome == "passed":
            print(f"PASS {name} ({elapsed:.1f} s): {notes[0]}")
            continue
        print(f"FAIL {name} ({elapsed:.1f} s, {outcome}), see {log}")
        for note in notes[:10]:
            print(f"  {note[:200]}")
    passed = outcomes.count("passed")
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    if "could not finish" in outcomes:
        return 2
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
