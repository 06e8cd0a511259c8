#!/usr/bin/env python3
"""Checks that output pins of instances in a netlist drive no load.

Each INSTANCE.PIN given must connect, bit by bit, to nets that appear in no
other connection of the netlist; declarations are not counted. Exit 0 when every
bit is unloaded, 1 otherwise, 2 when an instance or pin is missing.
"""
import argparse
import re
import sys


def instance_text(netlist, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", netlist, re.M)
    if not match:
        return None
    end = netlist.index(");", match.end())
    return netlist[match.end():end]


def pin_nets(text, pin):
    match = re.search(r"\." + re.escape(pin) + r"\s*\(\s*(\{[^}]*\}|[^()]*)\s*\)", text)
    if not match:
        return None
    value = match.group(1).strip().strip("{}")
    return [net.strip() for net in value.split(",") if net.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("pins", nargs="+", help="INSTANCE.PIN")
    options = parser.parse_args()
    netlist = open(options.netlist).read()
    connections = re.sub(r"^\s*(wire|input|output|inout)\b[^;]*;", "", netlist, flags=re.M)
    words = {}
    for word in re.findall(r"[\\\w$.\[\]]+", connections):
        words[word] = words.get(word, 0) + 1

    failed = 0
    for item in options.pins:
        instance, _, pin = item.rpartition(".")
        text = instance_text(netlist, instance)
        nets = pin_nets(text, pin) if text is not None else None
        if not nets:
            print(f"MISSING {item}: no such instance or pin in {options.netlist}")
            return 2
        loaded = [net for net in nets if words.get(net, 0) != 1 or not re.fullmatch(r"[\\\w$.\[\]]+", net)]
        if loaded:
            print(f"FAIL {item}: {len(loaded)} of {len(nets)} bits reach other cells, such as {loaded[0]}")
            failed += 1
        else:
            print(f"PASS {item}: {len(nets)} bits, each net declared and connected to this pin alone")
    print(f"{len(options.pins) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
