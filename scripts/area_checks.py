#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

UTILIZATION_TARGET = 54.0
UTILIZATION_BAND = 4.0
CHANNEL_MAX = 12.0
HOLD_SHARE_MAX = {"lulua_fec": 8.0, "lulua_d2d": 10.0, "flat": 10.0}
SLVT_SHARE_MAX = 32.0


def run_session(command, environment, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    text = open(log).read()
    if status != 0 or "area_checks: done" not in text:
        return None, f"session ended with {status}, see {log}"
    return text, None


def parse(text):
    figures = {name: float(value) for name, value in re.findall(r"^figure (\S+) (\S+)$", text, re.M)}
    blocks = [(name, master, *map(float, box))
              for name, master, *box in (line.split()[1:] for line in text.splitlines() if line.startswith("block "))]
    return figures, blocks


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--fec-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--fec-lef", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    inputs = [options.fec_def, options.top_def, options.fec_lef] + ([options.case] if options.case else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("area_checks: cannot run, missing " + ", ".join(missing))
        return 2

    work = os.path.join(options.build, "area_checks")
    os.makedirs(work, exist_ok=True)
    tag = os.path.splitext(os.path.basename(options.case))[0] + "_" if options.case else ""
    print(f"area_checks: partition {options.fec_def}, top {options.top_def}")

    def session(entry):
        level, layout = entry
        environment = dict(os.environ, LEVEL=level, DEF=layout, FEC_LEF=options.fec_lef, CASE=options.case)
        log = os.path.join(work, f"{tag}{level}.log")
        return run_session([options.openroad, "-exit", "-no_splash", "-threads", "1", "scripts/area_checks.tcl"],
                           environment, log, options.timeout)

    levels = (("lulua_fec", options.fec_def), ("lulua_d2d", options.top_def))
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip([level for level, _ in levels], pool.map(session, levels)))
    for level, (text, error) in results.items():
        if error:
            print(f"area_checks {level}: cannot run, {error}")
            return 2
    fec, _ = parse(results["lulua_fec"][0])
    top, blocks = parse(results["lulua_d2d"][0])
    needed = ("core_area", "cells", "cell_area", "hold_cells", "hold_area", "slvt_cells", "slvt_area", "block_area")
    if any(name not in figures for figures in (fec, top) for name in needed):
        print("area_checks: figures missing from a session's output")
        return 2

    status = 0
    rows = []

    def judge(name, value, ok, limit):
        nonlocal status
        if not ok:
            status = 1
        rows.append((name, value, limit, "ok" if ok else "MISS"))

    # partition utilization, standard cells and register files over the core
    utilization = share(fec["cell_area"] + fec["block_area"], fec["core_area"])
    judge("partition utilization", f"{utilization:.1f} %",
          abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
          f"{UTILIZATION_TARGET:.0f} % +/- {UTILIZATION_BAND:.0f} points")

    # channels between neighbouring partitions, which must sit in one row
    partitions = sorted((block for block in blocks if block[1] == "lulua_fec"), key=lambda block: block[2])
    if len(partitions) != 4:
        print(f"area_checks: {len(partitions)} partition placements found, not 4")
        return 2
    one_row = len({round(block[3], 3) for block in partitions}) == 1
    for left, right in zip(partitions, partitions[1:]):
        channel = right[2] - left[4]
        judge(f"channel {left[0]} to {right[0]}", f"{channel:.3f} um", one_row and 0 < channel <= CHANNEL_MAX,
              f"0 to {CHANNEL_MAX:.0f} um, one row")

    # hold buffers and SLVT, each level and the four placements with the top
    flat_hold = top["hold_area"] + 4 * fec["hold_area"]
    flat_area = top["cell_area"] + 4 * fec["cell_area"]
    for level, figures in (("lulua_fec", fec), ("lulua_d2d", top)):
        hold = share(figures["hold_area"], figures["cell_area"])
        judge(f"{level} hold buffers", f"{hold:.2f} % ({figures['hold_cells']:.0f} cells, "
              f"{figures['hold_area']:.1f} of {figures['cell_area']:.1f} um2)",
              hold <= HOLD_SHARE_MAX[level], f"{HOLD_SHARE_MAX[level]:.0f} %")
    hold = share(flat_hold, flat_area)
    judge("flat hold buffers", f"{hold:.2f} % ({flat_hold:.1f} of {flat_area:.1f} um2)",
          hold <= HOLD_SHARE_MAX["flat"], f"{HOLD_SHARE_MAX['flat']:.0f} %")
    for level, figures in (("lulua_fec", fec), ("lulua_d2d", top)):
        slvt = share(figures["slvt_cells"], figures["cells"])
        judge(f"{level} SLVT cells", f"{slvt:.2f} % ({figures['slvt_cells']:.0f} of {figures['cells']:.0f}, "
              f"{share(figures['slvt_area'], figures['cell_area']):.1f} % of the area)",
              slvt <= SLVT_SHARE_MAX, f"{SLVT_SHARE_MAX:.0f} %")
    slvt = share(top["slvt_cells"] + 4 * fec["slvt_cells"], top["cells"] + 4 * fec["cells"])
    rows.append(("flat SLVT cells", f"{slvt:.2f} %", "(information)", ""))

    width = max(len(row[0]) for row in rows)
    for name, value, limit, verdict in rows:
        print(f"{name:{width}}  {value:60} {limit:24} {verdict}")
    print(f"\narea_checks: {['pass', 'MISS', 'cannot run'][status]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
