#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reset_xcheck as xcheck  # noqa: E402

ROOT = xcheck.ROOT
CannotRun = xcheck.CannotRun
BENCHES = {"lulua_fec": "reset_random_fec", "lulua_d2d": "reset_random_d2d"}
TIME_LIMIT = 120
POINTER_OFFSETS = range(-3, 5)
AXI_OFFSETS = range(-4, 6)


def steps(level, group=0):
    # each step is one reset at one cycle offset of one transfer. the module
    # whose pointer is the transfer, and whose receive reset is applied alone,
    # turns with the offset and the seed group, so four groups give every
    # module at every offset once
    if level == "lulua_fec":
        return [(f"{reset}_pointer{offset:+d}", [f"+reset={reset}", f"+offset={offset}"])
                for reset in ("core", "rx", "all") for offset in POINTER_OFFSETS]
    result = []
    for reset in ("core", "rx", "all"):
        for offset in POINTER_OFFSETS:
            result.append((f"{reset}_pointer{offset:+d}", [f"+reset={reset}", "+transfer=pointer",
                                                           f"+offset={offset}", f"+module={(group + offset) % 4}"]))
    for reset in ("core", "axi", "all"):
        for offset in AXI_OFFSETS:
            result.append((f"{reset}_axi{offset:+d}", [f"+reset={reset}", "+transfer=axi", f"+offset={offset}"]))
    return result


def prepare(level, build, case, design=None):
    top, files = xcheck.design_files(level, case, build, design)
    top_file = next((path for path in files if top in xcheck.module_names(path)), None)
    if top_file is None:
        raise CannotRun(f"no source defines {top}")
    ports = xcheck.top_ports(top_file, top)
    build.mkdir(parents=True, exist_ok=True)
    xcheck.write_ports(build / "reset_xcheck_ports.svh", ports, xcheck.classify(ports))
    file_list = build / "files.f"
    lines = [f"+incdir+{build}", f"+incdir+{ROOT / 'scripts'}"] + [str(path) for path in files]
    model = ROOT / xcheck.read_description(level, design)["model"]
    lines += [str(model), str(ROOT / "scripts" / f"{BENCHES[level]}.sv")]
    file_list.write_text("\n".join(lines) + "\n")
    return top, file_list


def simulate(hook, file_list, bench, top, seed, plusargs, log):
    # a run passes only with a start state, a verdict of passed and exit 0
    command = [str(hook), str(file_list), bench, top, str(seed), f"+seed={seed}"] + plusargs
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_LIMIT,
                                    env=dict(os.environ, SIM_THREADS="1")).returncode
    except subprocess.TimeoutExpired:
        return "timeout", None, [f"ran past {TIME_LIMIT} s"]
    text = log.read_text(errors="replace")
    start = re.search(r"^start ([0-9a-f]{8})$", text, re.M)
    verdict = re.search(r"^reset-random (passed|failed)", text, re.M)
    problems = [line for line in text.splitlines() if line.startswith(("error:", "unknown"))]
    if re.search(r"^start state unknown", text, re.M):
        return "no start", None, ["the design did not start in a drawn two-state state"]
    if verdict is None or start is None:
        return "no verdict", None, [f"exit {status}"] + text.splitlines()[-5:]
    if verdict.group(1) == "failed":
        return "failed", start.group(1), problems
    if status != 0:
        return "failed", start.group(1), problems + [f"the simulator ended with exit {status}"]
    return "passed", start.group(1), problems


def run(level, build, hook, case, seeds, jobs, design=None):
    top, file_list = prepare(level, build, case, design)
    bench = BENCHES[level]
    plan = []
    for group in seeds:
        for index, (name, plusargs) in enumerate(steps(level, group)):
            seed = 1000 * group + index
            plan.append((name, seed, plusargs, build / f"{name}_seed{seed}.log"))
    print(f"{level}: {len(plan)} runs, {len(steps(level))} steps at seeds {', '.join(map(str, seeds))}, "
          f"{jobs} at a time")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: simulate(hook, file_list, bench, top, item[1], item[2], item[3]),
                                plan))

    # outcomes, and start states that repeat across runs
    starts = {}
    failed = []
    broken = []
    for (name, seed, _, log), (outcome, start, problems) in zip(plan, results):
        if outcome == "failed":
            failed.append((name, seed, log, problems))
        elif outcome != "passed":
            broken.append((name, seed, log, [outcome] + problems))
        if start is not None:
            starts.setdefault(start, []).append(seed)
    repeated = [seeds_of for seeds_of in starts.values() if len(seeds_of) > 1]
    if repeated:
        broken.append(("start", repeated[0][0], build, [f"seeds {repeated[0]} started from one state"]))

    rows = {}
    for (name, _, _, _), (outcome, _, _) in zip(plan, results):
        step, _, offset = re.match(r"(\w+?_(pointer|axi))([+-]\d+)", name).groups()
        row = rows.setdefault(step, {})
        row.setdefault(offset, []).append(outcome == "passed")
    for step, row in rows.items():
        cells = " ".join(f"{offset}:{sum(row[offset])}/{len(row[offset])}" for offset in row)
        print(f"{level}: {step:<14} {cells}")

    for name, seed, log, problems in failed:
        print(f"{level}: FAILED {name} seed {seed}, see {log}")
        for line in problems[:4]:
            print(f"{level}:   {line}")
    for name, seed, log, problems in broken:
        print(f"{level}: could not run {name} seed {seed}, see {log}")
        for line in problems[:4]:
            print(f"{level}:   {line}")
    if failed:
        return 1
    if broken:
        return 2
    return 0


def main():
    parser = argparse.ArgumentParser(description="resets from a random two-state start, swept over the cycles of "
                                                 "clock crossings",
                                     epilog="exit 0 when every run passes, 1 when a run finds a fault, 2 when a run "
                                            "could not finish")
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks")
    parser.add_argument("--hook", default=os.environ.get("SIM_RANDOM_HOOK"),
                        help="simulator hook in tools/sim, taking FILELIST TOP MODULE SEED")
    parser.add_argument("--case", type=Path, help="patch of one RTL file, applied to a copy that stands in for the original")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("SIM_THREADS", "4")))
    parser.add_argument("--design", type=Path, help="design description of the level, by default designs/LEVEL.json")
    args = parser.parse_args()

    name = f"reset_random_{args.level}" + (f"_{args.case.stem}" if args.case else "")
    try:
        if args.hook is None or not Path(args.hook).is_file():
            raise CannotRun("no simulator hook: set SIM_RANDOM_HOOK or --hook")
        if args.design:
            print(f"{args.level}: design {args.design}")
        status = run(args.level, (args.build / name).resolve(), Path(args.hook).resolve(),
                     args.case.resolve() if args.case else None, args.seeds, max(1, args.jobs),
                     args.design.resolve() if args.design else None)
    except CannotRun as problem:
        print(f"{args.level}: random-start reset check could not run: {problem}")
        return 2
    verdict = {0: "passed", 1: "FAILED", 2: "could not run"}[status]
    print(f"{args.level}: random-start reset check {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
