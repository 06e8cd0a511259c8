#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists of the top, by
bit-parallel simulation from the same register and port values."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import patch  # noqa: E402


def next_states(path, functions):
    cells = patch.read_netlist(path)
    netlist = patch.Netlist(cells, functions)
    registers = {}
    for name, (master, pins) in cells.items():
        if master.startswith(("DFF", "SDF")) and "D" in pins:
            registers[name] = pins
            for pin in ("QN", "Q"):
                if pin in pins:
                    value = patch.leaf_value(name)
                    netlist.preset[pins[pin]] = value ^ patch.MASK if pin == "QN" else value
    # outputs of the partitions and SRAMs take their values by instance and pin, since the
    # two netlists name their nets apart
    for name, (master, pins) in cells.items():
        if master not in functions and not master.startswith(("DFF", "SDF")):
            for pin, net in pins.items():
                parts = [part.strip() for part in net.strip("{}").split(",")]
                for index, part in enumerate(parts):
                    if part not in netlist.driver or netlist.driver[part] == (name, pin):
                        netlist.preset[part] = patch.leaf_value(f"{name}/{pin}/{index}")
    # register words take small values, so that their decodes are reached
    for name, pins in registers.items():
        match = re.match(r"u_csr\.(read|write)_word\[(\d+)\]", name)
        if match:
            bit = int(match.group(2))
            value = sum(1 << j for j in range(patch.WIDTH) if (j % 17 if j % 17 < 16 else j % 1024) >> bit & 1)
            netlist.preset[pins["QN"]] = value ^ patch.MASK
    rng = None
    return {name: netlist.value(pins["D"], rng) for name, pins in registers.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.2's synthesized netlist")
    parser.add_argument("--new", required=True, help="release 1.3's synthesized netlist")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    functions = patch.read_functions(args.lib_dir)
    old = next_states(args.old, functions)
    new = next_states(args.new, functions)
    groups = {}
    for name in sorted(set(old) | set(new)):
        kind = "new" if name not in old else "removed" if name not in new else \
            "differs" if old[name] != new[name] else None
        if kind:
            group = re.sub(r"\[\d+\]", "[]", name)
            groups.setdefault((kind, group), []).append(name)
    for (kind, group), names in sorted(groups.items()):
        print(f"{kind}\t{len(names)}\t{group}" + (f"\t{', '.join(names)}" if len(names) <= 4 else ""))
    print(f"cones: {sum(len(v) for v in groups.values())} registers of {len(new)} differ or are new")


if __name__ == "__main__":
    main()
