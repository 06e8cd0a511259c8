#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# setup and hold at the slow corner, hold alone at the fast one
SESSIONS = {"func": (("SS", "setup and hold"), ("FF", "hold")),
            "shift": (("SS", "setup and hold"), ("FF", "hold"))}


def run_session(command, environment, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    text = open(log).read()
    if status != 0 or "flat_timing: done" not in text:
        return None, f"session ended with {status}, see {log}"
    return text, None


def parse(text):
    worst = {}
    boundary = {"setup": [], "hold": []}
    registers = {"setup": [], "hold": []}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 6:
            continue
        kind, slack, start_level, end_level, start, end = fields
        try:
            slack = float(slack)
        except ValueError:
            continue
        path = {"slack": slack, "from": start_level, "to": end_level, "start": start, "end": end}
        if kind in ("worst_setup", "worst_hold"):
            worst[kind[6:]] = path
        elif kind in ("boundary_setup", "boundary_hold"):
            boundary[kind[9:]].append(path)
        elif kind in ("registers_setup", "registers_hold"):
            registers[kind[10:]].append(path)
    return worst, boundary, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--fec-netlist", required=True)
    parser.add_argument("--fec-spef", required=True, help="path with {corner}")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", default="", help="path with {corner}; none for a placed top")
    parser.add_argument("--sdc", required=True, help="path with {mode}")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--case", default="")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=2400)
    options = parser.parse_args()

    sessions = [(mode, corner, checks) for mode in options.modes.split(",") for corner, checks in SESSIONS[mode]
                if corner in options.corners.split(",")]
    inputs = [options.fec_netlist, options.top_netlist]
    for mode, corner, _ in sessions:
        inputs += [options.fec_spef.format(corner=corner), options.sdc.format(mode=mode)]
        if options.top_spef:
            inputs.append(options.top_spef.format(corner=corner))
    if options.case:
        inputs.append(options.case)
    missing = sorted({path for path in inputs if not os.path.isfile(path)})
    if missing:
        print("flat_timing: cannot run, missing " + ", ".join(missing))
        return 2

    work = os.path.join(options.build, "flat_timing")
    os.makedirs(work, exist_ok=True)
    tag = os.path.splitext(os.path.basename(options.case))[0] + "_" if options.case else ""
    print(f"flat_timing: top {options.top_netlist}, "
          + (f"top parasitics {options.top_spef}" if options.top_spef else "top not extracted, ideal clocks")
          + f", partition {options.fec_netlist} with {options.fec_spef}")

    def session(entry):
        mode, corner, _ = entry
        environment = dict(os.environ, MODE=mode, CORNER=corner, FEC_NETLIST=options.fec_netlist,
                           FEC_SPEF=options.fec_spef.format(corner=corner), TOP_NETLIST=options.top_netlist,
                           TOP_SPEF=options.top_spef.format(corner=corner) if options.top_spef else "",
                           SDC=options.sdc.format(mode=mode), CASE=options.case)
        log = os.path.join(work, f"{tag}{mode}_{corner}.log")
        return run_session([options.sta, "-exit", "scripts/flat_timing.tcl"], environment, log, options.timeout)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(session, sessions))

    status = 0
    print(f"\n{'mode':6} {'corner':6} {'setup (ps)':>11} {'hold (ps)':>10}")
    details = []
    for (mode, corner, checks), (text, error) in zip(sessions, results):
        if error:
            print(f"{mode:6} {corner:6} cannot run: {error}")
            status = 2
            continue
        worst, boundary, registers = parse(text)
        wanted = ["setup", "hold"] if corner == "SS" else ["hold"]
        if any(check not in worst for check in wanted):
            print(f"{mode:6} {corner:6} no worst slack parsed")
            status = 2
            continue
        cells = [f"{worst[check]['slack']:.1f}" if check in worst else "-" for check in ("setup", "hold")]
        print(f"{mode:6} {corner:6} {cells[0]:>11} {cells[1]:>10}")
        for check in wanted:
            path = worst[check]
            if path["slack"] < 0:
                status = max(status, 1)
            details.append(f"{mode} {corner} worst {check} {path['slack']:.1f}: {path['start']} ({path['from']}) "
                           f"to {path['end']} ({path['to']})")
            for path in boundary[check][:5]:
                details.append(f"{mode} {corner} boundary {check} {path['slack']:.1f}: {path['from']} to "
                               f"{path['to']}, {path['start']} to {path['end']}")
            pairs = {}
            for path in registers[check]:
                pair = (path["from"], path["to"])
                if pair not in pairs or path["slack"] < pairs[pair]["slack"]:
                    pairs[pair] = path
            for pair, path in sorted(pairs.items(), key=lambda item: item[1]["slack"]):
                details.append(f"{mode} {corner} registers {check} {path['slack']:.1f}: {pair[0]} to {pair[1]}, "
                               f"{path['start']} to {path['end']}")
    print()
    print("\n".join(details))
    print(f"\nflat_timing: {['pass', 'MISS', 'cannot run'][status]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
