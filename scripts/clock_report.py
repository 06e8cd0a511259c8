#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# limits in ps, where rx stands for rx_clk at the partition and rx_clk0 to rx_clk3 at the top
INSERTION = {"core_clk": 595.0, "axi_clk": 714.0, "rx": 350.0}
SKEW = {"core_clk": 100.0, "rx": 80.0}
PIN_SPREAD = 30.0
CORNERS = ("SS", "FF")


def limit_key(clock):
    return "rx" if clock.startswith("rx_clk") else clock


def run_session(command, environment, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    text = open(log).read()
    if status != 0 or "clock_report: done" not in text:
        return None, f"session ended with {status}, see {log}"
    return text, None


def parse(text):
    arrivals = []
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "arrival" and len(fields) == 9:
            arrivals.append({"clock": fields[1], "level": fields[2], "count": int(fields[3]),
                             "least": float(fields[4]), "mean": float(fields[5]), "most": float(fields[6]),
                             "least_pin": fields[7], "most_pin": fields[8]})
    pins = {}
    for match in re.finditer(r"^partition_pin (\S+) (\S+) ([-0-9.]+)$", text, re.M):
        pins[match.group(1)] = float(match.group(3))
    return arrivals, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("partition", "flat"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--fec-netlist", required=True)
    parser.add_argument("--fec-spef", required=True, help="path with {corner}")
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--top-spef", default="", help="path with {corner}")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    inputs = [options.fec_netlist, options.sdc] + [options.fec_spef.format(corner=corner) for corner in CORNERS]
    if options.level == "flat":
        inputs += [options.top_netlist] + [options.top_spef.format(corner=corner) for corner in CORNERS]
    if options.case:
        inputs.append(options.case)
    missing = [path for path in inputs if not path or not os.path.isfile(path)]
    if missing:
        print("clock_report: cannot run, missing " + ", ".join(missing or ["(unnamed input)"]))
        return 2

    work = os.path.join(options.build, "clock_report")
    os.makedirs(work, exist_ok=True)
    tag = options.level + ("_" + os.path.splitext(os.path.basename(options.case))[0] if options.case else "")
    print(f"clock_report: {options.level}, partition {options.fec_netlist}"
          + (f", top {options.top_netlist}" if options.level == "flat" else ""))

    def session(corner):
        environment = dict(os.environ, CORNER=corner, LEVEL=options.level, FEC_NETLIST=options.fec_netlist,
                           FEC_SPEF=options.fec_spef.format(corner=corner), SDC=options.sdc,
                           TOP_NETLIST=options.top_netlist, TOP_SPEF=options.top_spef.format(corner=corner),
                           CASE=options.case)
        log = os.path.join(work, f"{tag}_{corner}.log")
        return run_session([options.sta, "-exit", "scripts/clock_report.tcl"], environment, log, options.timeout)

    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        results = dict(zip(CORNERS, pool.map(session, CORNERS)))

    status = 0
    for corner in CORNERS:
        text, error = results[corner]
        if error:
            print(f"clock_report {corner}: cannot run, {error}")
            status = 2
            continue
        arrivals, pins = parse(text)
        if not arrivals:
            print(f"clock_report {corner}: no clock arrivals parsed")
            status = 2
            continue

        unclocked = re.search(r"^unclocked sinks: (\d+)$", text, re.M)
        print(f"\n{corner}: arrivals in ps (least / mean / largest), "
              f"{unclocked.group(1) if unclocked else '?'} sinks without a clock")
        print(f"  {'clock':10} {'level':10} {'sinks':>6} {'least':>7} {'mean':>7} {'largest':>7}")
        for row in sorted(arrivals, key=lambda row: (row["clock"], row["level"])):
            print(f"  {row['clock']:10} {row['level']:10} {row['count']:6d} {row['least']:7.1f} "
                  f"{row['mean']:7.1f} {row['most']:7.1f}")

        for clock in sorted({row["clock"] for row in arrivals}):
            rows = [row for row in arrivals if row["clock"] == clock]
            first = min(rows, key=lambda row: row["least"])
            last = max(rows, key=lambda row: row["most"])
            insertion = last["most"]
            skew = last["most"] - first["least"]
            key = limit_key(clock)
            verdicts = []
            if key in INSERTION:
                verdicts.append("insertion " + ("ok" if insertion <= INSERTION[key] else f"MISS > {INSERTION[key]:.0f}"))
            if key in SKEW:
                verdicts.append("skew " + ("ok" if skew <= SKEW[key] else f"MISS > {SKEW[key]:.0f}"))
            if any("MISS" in verdict for verdict in verdicts):
                status = max(status, 1)
            print(f"  {clock}: insertion {insertion:.1f} at {last['most_pin']}, skew {skew:.1f} "
                  f"(earliest {first['least_pin']}): {', '.join(verdicts) or 'no limit'}")

        if options.level == "flat":
            if len(pins) != 4:
                print(f"  partition core_clk pins: {len(pins)} of 4 found")
                status = 2
            else:
                spread = max(pins.values()) - min(pins.values())
                listed = ", ".join(f"{name} {time:.1f}" for name, time in sorted(pins.items()))
                verdict = "ok" if spread <= PIN_SPREAD else f"MISS > {PIN_SPREAD:.0f}"
                if spread > PIN_SPREAD:
                    status = max(status, 1)
                print(f"  partition core_clk pins: {listed}; spread {spread:.1f}: {verdict}")

    print(f"\nclock_report: {['pass', 'MISS', 'cannot run'][status]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
