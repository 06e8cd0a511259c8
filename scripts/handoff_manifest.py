#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder to standard output."""
import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow (SS)", "typical": "typical (TT)", "fast": "fast (FF)"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def committed(paths):
    commit = git("log", "-1", "--format=%h", "--", *paths)
    changed = git("status", "--porcelain", "--", *paths)
    if not commit:
        return "not committed"
    return commit + (" (changed in the work tree)" if changed else "")


def run_commits(table):
    commits = {}
    for line in open(table):
        fields = line.split()
        if len(fields) >= 3 and re.fullmatch(r"[A-Z]\d+", fields[0]) and re.fullmatch(r"[0-9a-f]{7}", fields[-1]):
            commits[fields[0]] = fields[-1]
    return commits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, as the layout runs table names it")
    parser.add_argument("--top-layout", help="folder of the top's final layout and its views, by default BUILD/lulua_d2d")
    parser.add_argument("--release", default="", help="release of the bridge, for the title")
    options = parser.parse_args()
    top_layout = options.top_layout or os.path.join(options.build, "lulua_d2d")

    runs = dict(item.split("=", 1) for item in options.run)
    commits = run_commits("runs/runs.rst")
    for level in ("lulua_fec", "lulua_d2d"):
        if runs.get(level) not in commits:
            print(f"handoff_manifest: run {runs.get(level)} of {level} is not in the layout runs table", file=sys.stderr)
            return 1
    # the views stage notes the commit of the work tree that it ran in
    view_commits = set()
    for corner in CORNERS:
        note = os.path.join(top_layout, "views", f"lulua_d2d.{corner}.commit")
        view_commits.add(open(note).read().strip() if os.path.exists(note) else "not recorded")
    top_views = " and ".join(sorted(view_commits))

    def layout(level):
        return f"run {runs[level]}", commits[runs[level]]

    entries = []
    for name in sorted(os.listdir(options.folder)):
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path) or name == "MANIFEST.rst":
            continue
        level, _, rest = name.partition(".")
        corner = rest.split(".")[0] if rest.count(".") == 1 else ""
        if name.endswith(".gds"):
            kind, condition, (made, commit) = "layout, partitions merged", "", layout(level)
        elif name.endswith(".v"):
            kind, condition, (made, commit) = "netlist", "", layout(level)
        elif name.endswith(".spef"):
            kind, condition, (made, commit) = "parasitics", "one extraction corner", layout(level)
        elif name.endswith(".lef"):
            kind, condition = "abstract", ""
            made, commit = (f"views of run {runs[level]}", top_views) if level == "lulua_d2d" else layout(level)
        elif name.endswith(".lib"):
            kind, condition = "timing model", CORNERS[corner]
            made, commit = (f"views of run {runs[level]}", top_views) if level == "lulua_d2d" else layout(level)
        elif name.endswith(".sdc") and rest.count(".") == 2:
            mode, corner = rest.split(".")[:2]
            kind, condition = "constraints, resolved", f"{mode} mode, {CORNERS[corner]}"
            made, commit = f"views of run {runs[level]}", top_views
        elif name.endswith(".sdc"):
            kind, condition, made = "constraints", f"{corner} mode", "repository"
            commit = committed([f"constraints/{name}"])
        elif name.endswith(".budgets.rst"):
            kind, condition, made, commit = "port budgets", "", "repository", committed(["doc/budgets.rst"])
        else:
            print(f"handoff_manifest: no entry for {name}", file=sys.stderr)
            return 1
        entries.append((name, kind, level, condition, made, commit, digest(path)))

    databases = {"lulua_fec": digest(os.path.join(options.build, "lulua_fec", "final.odb")),
                 "lulua_d2d": digest(os.path.join(top_layout, "final.odb"))}
    checks = []
    for corner in CORNERS:
        log = os.path.join(top_layout, "views", f"port_timing.{corner}.log")
        lines = open(log).read().splitlines() if os.path.exists(log) else []
        checks.append(f"   {corner}: {lines[-1].split(': ', 1)[1] if lines else 'not run'}")

    title = "Hand-off views of Lulua-D2D" + (f" release {options.release}" if options.release else "")
    print(title)
    print("=" * (len(title) + 1))
    print()
    print(f"The views come from the final layouts of runs {runs['lulua_fec']} (lulua_fec, flow of commit "
          f"{commits[runs['lulua_fec']]}) and {runs['lulua_d2d']} (lulua_d2d, flow of commit "
          f"{commits[runs['lulua_d2d']]}), whose databases have the SHA-256 prefixes {databases['lulua_fec']} "
          f"and {databases['lulua_d2d']}.")
    print(f"The bridge's abstract and models were written by its views stage at commit {top_views}, and "
          f"the hand-off was collected at commit {git('describe', '--always', '--dirty')}, where -dirty marks "
          f"a work tree with changes.")
    print("""
Slow, typical and fast are the SS, TT and FF corners of the ASAP7 cells.
The kit's extraction rules hold one model, so each level has one SPEF, which serves every corner.
The replay SRAMs and the partitions' register files have typical-only timing views, derated by 10% at
every corner, so every timing figure that rests on them, the models' arcs through them included, is an
estimate.
They have no layout in the kit and stand as empty cells in the GDS.

Each timing model was written in a session of its own corner, from the functional constraints without
their driving cell.
The models hold the clock tree insertion, so they must be timed with propagated clocks, and their delay
arcs stand before the 5% cell derates, which the chip's constraints apply as the bridge's do.
The AXI4-Lite ports have arcs against core_clk, and the chip must time them against every other rising
edge of core_clk, as the bridge's constraints do with axi_clk.
The asynchronous resets are bounded by set_max_delay in the bridge, and their setup arcs in the model are
not checked against it.
The bridge's port arcs agree with its own timing of its ports:
""")
    print("\n".join(checks))
    print("""
The bridge's abstract has its supply pins on the M8 and M9 straps, with one CLASS BUMP port for every
bump, and obstructions on M1 to M7 and the implant layers over the whole block, the power TSV
keep-out included.
The repository's constraints source the sign-off command's /opt/signoff/sdc.tcl for the mean clock
arrival; the bridge's functional constraints of each corner are also given with every figure resolved.
""")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    headings = ("File", "View", "Level", "Corner or mode", "Made by", "Commit", "SHA-256 prefix")
    for row in [headings] + entries:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
