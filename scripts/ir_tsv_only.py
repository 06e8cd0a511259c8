#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--fec-lef", required=True)
    parser.add_argument("--fec-lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--power-table", default="", help="sign-off's power/instances.tsv of the top, if there")
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--case", default="")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sources", default="signoff/lulua_d2d.sources.toml",
                        help="sign-off's feed points of the top, for the reference run")
    parser.add_argument("--no-reference", action="store_true", help="skip the run fed at the bumps")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    inputs = [options.layout, options.fec_lef, options.fec_lib, options.sdc, options.partition_report]
    missing = [path for path in inputs + ([options.case] if options.case else []) if not os.path.isfile(path)]
    if missing:
        print("ir_tsv_only: cannot run, missing " + ", ".join(missing))
        return 2
    try:
        partition_power = json.load(open(options.partition_report))["figures"]["power_mw"] / 1000.0
    except (KeyError, ValueError, TypeError):
        print(f"ir_tsv_only: cannot run, no power_mw in {options.partition_report}")
        return 2
    table = options.power_table if options.power_table and os.path.isfile(options.power_table) else ""

    reference = {}
    if not options.no_reference:
        try:
            with open(options.sources, "rb") as stream:
                reference = tomllib.load(stream)["power"]["sources"]
        except (OSError, KeyError, tomllib.TOMLDecodeError):
            print(f"ir_tsv_only: cannot run, no feed points in {options.sources}")
            return 2

    tag = os.path.splitext(os.path.basename(options.case))[0] if options.case else "ir_tsv_only"
    work = os.path.join(options.build, tag)
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "ir.log")
    print(f"ir_tsv_only: {options.layout}, power "
          + (f"from {table}" if table else "from the timer's default activity (no sign-off power table of the top)")
          + f", each partition {partition_power * 1000:.2f} mW from its sign-off run")

    for net, voltage in (("VDD", 0.7), ("VSS", 0.0)):
        with open(os.path.join(work, f"reference_{net}.vsrc"), "w") as stream:
            for layer, x, y in reference.get(net, []):
                stream.write(f"{x:.3f}, {y:.3f}, 1.600, {voltage}\n")

    environment = dict(os.environ, WORK=work, DEF=options.layout, FEC_LEF=options.fec_lef, FEC_LIB=options.fec_lib,
                       SDC=options.sdc, POWER_TABLE=table, PARTITION_POWER_W=str(partition_power), CASE=options.case,
                       REFERENCE="0" if options.no_reference else "1")
    command = [options.openroad, "-exit", "-no_splash", "-threads", str(options.threads), "scripts/ir_tsv_only.tcl"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    text = open(log).read()
    if status != 0 or "ir_tsv_only: done" not in text:
        errors = [line for line in text.splitlines() if "rror" in line][-3:]
        print(f"ir_tsv_only: cannot run, session ended with {status}, see {log}")
        print("\n".join(errors))
        return 2

    keepout = re.search(r"^keepout (.*)$", text, re.M)
    print(f"keep-out: {keepout.group(1) if keepout else '?'} um")
    for line in re.findall(r"^(power table: .*|sources .*)$", text, re.M):
        print(line)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if total:
        print(f"top's own cells (timer): {float(total.group(4)) * 1000:.2f} mW")
    pattern = (r"Net\s+: (\S+).*?Total power\s+: (\S+) W.*?Supply voltage\s+: (\S+) V.*?"
               r"Worstcase IR drop: (\S+) V.*?Percentage drop\s+: (\S+) %")
    tsv_text, _, reference_text = text.partition("reference: bumps and tsv field")
    reports = re.findall(pattern, tsv_text, re.S)
    if len(reports) != 2:
        print("ir_tsv_only: cannot run, the drop reports were not found")
        return 2
    reference_rows = re.findall(pattern, reference_text, re.S)
    print(f"\n{'sources':24} {'net':5} {'power (mW)':>11} {'worst drop (mV)':>16} {'of supply':>10}")
    for label, rows in (("keep-out straps only", reports), ("bumps and tsv field", reference_rows)):
        for net, power, supply, drop, percent in rows:
            print(f"{label:24} {net:5} {float(power) * 1000:11.1f} {float(drop) * 1000:16.1f} "
                  + (f"{percent:>8} %" if float(supply) > 0 else f"{'-':>10}"))
    print("\nir_tsv_only: for information only, ran to the end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
