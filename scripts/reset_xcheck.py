#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {"lulua_fec": "reset_xcheck_fec", "lulua_d2d": "reset_xcheck_d2d"}
TIME_LIMIT = 120

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*$")


class CannotRun(Exception):
    pass


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)


def top_ports(path, top):
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        raise CannotRun(f"no module {top} in {path}")
    header = text[start.end():text.index(");", start.end())]
    ports = []
    for line in header.splitlines():
        line = line.split("//")[0]
        if not re.search(r"\b(input|output)\b", line):
            continue
        match = PORT.match(line)
        if not match:
            raise CannotRun(f"port line not understood: {line.strip()}")
        direction, msb, name = match.groups()
        ports.append((direction, int(msb) + 1 if msb else 1, name))
    if not ports:
        raise CannotRun(f"no ports found for {top}")
    return ports


# outputs named *_data or *_rdata are data buses, and every other output is
# control. a bus is checked while its valid (the same name with "valid" for
# "data") is high and only reported when it has none. fields that the interface
# defines only with another output are checked while that output is high.
FIELDS = {
    "lk_rx_status": "lk_rx_first",
    "lk_rx_train": "lk_rx_first",
    "lk_rx_peer_slot": "lk_rx_first && lk_rx_train",
    "lk_rx_peer_flags": "lk_rx_first && lk_rx_train",
    "lk_rx_ready_slot": "lk_rx_ready",
    "fab_rx_first": "fab_rx_valid",
    "s_axi_bresp": "s_axi_bvalid",
    "s_axi_rresp": "s_axi_rvalid",
}


def classify(ports):
    outputs = [name for direction, _, name in ports if direction == "output"]
    classes = []
    for name in outputs:
        if re.search(r"_r?data$", name):
            valid = re.sub(r"data$", "valid", name)
            classes.append((name, "data", valid if valid in outputs else None))
        elif name in FIELDS:
            classes.append((name, "field", FIELDS[name]))
        else:
            classes.append((name, "control", None))
    return classes


def write_ports(path, ports, classes):
    lines = []
    for _, width, name in ports:
        lines.append(f"logic {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines.append("")
    lines.append("task automatic check_outputs(input int cycle);")
    for name, kind, condition in classes:
        if condition is None and kind == "control":
            lines.append(f"  if ($isunknown({name})) control_unknown(\"{name}\", cycle);")
        elif condition is None:
            lines.append(f"  if ($isunknown({name})) data_unknown(\"{name}\", cycle);")
        else:
            lines.append(f"  if (({condition}) === 1'b1) begin")
            lines.append(f"    if ($isunknown({name})) control_unknown(\"{name} with {condition}\", cycle);")
            lines.append(f"  end else if ($isunknown({name})) begin")
            lines.append(f"    data_unknown(\"{name} without {condition}\", cycle);")
            lines.append("  end")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def patched_module(case, build, files):
    # a case is a patch of one RTL file; the copy it makes stands in for the original.
    # a patched design holds copies of rtl/, so the case applies to the design's own copy
    text = case.read_text()
    target = re.search(r"^\+\+\+ b/(\S+)", text, re.M)
    if target is None:
        raise CannotRun(f"{case.name} names no file")
    original = next((path for path in files if path.as_posix().endswith("/" + target.group(1))),
                    ROOT / target.group(1))
    build.mkdir(parents=True, exist_ok=True)
    copy = build / Path(target.group(1)).name
    result = subprocess.run(["patch", "-s", "-o", str(copy), str(original), str(case)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{case.name} does not apply: {result.stdout}{result.stderr}")
    return copy


def read_description(level, design=None):
    path = design or ROOT / "designs" / f"{level}.json"
    if not path.is_file():
        raise CannotRun(f"no design description {path}")
    description = json.loads(path.read_text())
    if description["top"] != level:
        raise CannotRun(f"{path} describes {description['top']}, not {level}")
    return description


def design_files(level, case, build, design=None):
    description = read_description(level, design)
    files = [ROOT / name for name in description["files"] if not name.startswith("models/")]
    missing = [path for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"no source {missing[0]}")
    if case is None:
        return description["top"], files
    case = patched_module(case, build, files)
    replaced = set(module_names(case))
    if not replaced:
        raise CannotRun(f"no module in {case}")
    kept = [path for path in files if not replaced & set(module_names(path))]
    if len(kept) == len(files):
        raise CannotRun(f"{case.name} replaces no module of {level}")
    return description["top"], kept + [case]


def run(level, build, hook, case, design=None):
    top, files = design_files(level, case, build, design)
    top_file = next((path for path in files if top in module_names(path)), None)
    if top_file is None:
        raise CannotRun(f"no source defines {top}")
    ports = top_ports(top_file, top)
    classes = classify(ports)
    for kind, title in (("control", "control outputs"), ("field", "fields"), ("data", "data buses")):
        names = [name + (f" (with {condition})" if condition else "")
                 for name, sort, condition in classes if sort == kind]
        print(f"{level}: {title}: {', '.join(names) if names else 'none'}")

    build.mkdir(parents=True, exist_ok=True)
    write_ports(build / "reset_xcheck_ports.svh", ports, classes)
    bench = BENCHES[level]
    file_list = build / "files.f"
    lines = [f"+incdir+{build}", f"+incdir+{ROOT / 'scripts'}"] + [str(path) for path in files]
    file_list.write_text("\n".join(lines + [str(ROOT / "scripts" / f"{bench}.sv")]) + "\n")

    log = build / "sim.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run([str(hook), str(file_list), bench], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation ran past {TIME_LIMIT} s, see {log}")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("unknown", "data", "window", "activity", "xcheck")):
            print(f"{level}: {line}")
    verdict = re.search(r"^xcheck (passed|failed)", text, re.M)
    if verdict is None:
        tail = "\n".join(text.splitlines()[-15:])
        raise CannotRun(f"simulation ended without a verdict (exit {status}), see {log}\n{tail}")
    if verdict.group(1) == "failed":
        return False
    if status != 0:
        print(f"{level}: the simulator ended with exit {status} (an assertion or an error), see {log}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of a level's RTL",
                                     epilog="exit 0 when every output is known, 1 when one is not, "
                                            "2 when the check could not run")
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks")
    parser.add_argument("--hook", default=os.environ.get("SIM_CHECK_HOOK"),
                        help="simulator hook in tools/sim, taking FILELIST TOP")
    parser.add_argument("--case", type=Path, help="patch of one RTL file, applied to a copy that stands in for the original")
    parser.add_argument("--design", type=Path, help="design description of the level, by default designs/LEVEL.json")
    args = parser.parse_args()

    name = f"reset_{args.level}" + (f"_{args.case.stem}" if args.case else "")
    try:
        if args.hook is None or not Path(args.hook).is_file():
            raise CannotRun("no simulator hook: set SIM_CHECK_HOOK or --hook")
        if args.design:
            print(f"{args.level}: design {args.design}")
        passed = run(args.level, (args.build / name).resolve(), Path(args.hook).resolve(),
                     args.case.resolve() if args.case else None, args.design.resolve() if args.design else None)
    except CannotRun as problem:
        print(f"{args.level}: reset x-check could not run: {problem}")
        return 2
    print(f"{args.level}: reset x-check {'passed' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
