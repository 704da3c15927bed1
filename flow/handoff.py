#!/usr/bin/env python3
"""Gather the block's hand-off views into one folder and write their manifest."""

import argparse
import bisect
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def read_clock_report(path):
    """Insertion delays by (corner, clock): port transition, smallest and largest, in ps."""
    figures = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:7] != ["mode", "corner", "clock", "registers", "port_slew_ps", "window_min_ps", "window_max_ps"]:
            fail(f"{path}: unknown header {header}")
        for number, line in enumerate(report, 2):
            words = line.split()
            if len(words) != len(header):
                fail(f"{path}:{number}: unparsed line")
            figures[(words[1], words[2])] = tuple(float(value) for value in words[4:7])
    return figures


def interpolate(indices, values, x):
    position = min(max(bisect.bisect_left(indices, x), 1), len(indices) - 1)
    x0, x1 = indices[position - 1], indices[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def set_insertion_delay(text, corner, figures, clocks):
    """Shift each clock pin's clock-tree-path tables to the closure figures at the port's transition."""
    templates = {name: [float(value) for value in body.split(",")]
                 for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
    changed = []

    for clock in clocks:
        opening = re.search(r'pin\("%s"\)\s*\{' % clock, text)
        if not opening:
            fail(f"{corner}: no pin {clock}")
        depth, position = 1, opening.end()
        while depth:
            position = text.index("}", position) if text.find("{", position, text.index("}", position)) < 0 \
                else text.index("{", position)
            depth += 1 if text[position] == "{" else -1
            position += 1
        pin = text[opening.start():position]
        if (corner, clock) not in figures:
            fail(f"no closure figure for {clock} at {corner}")
        slew, smallest, largest = figures[(corner, clock)]

        def shift(match):
            kind = match.group("kind")
            block = match.group(0)
            rise = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', block)
            if not rise or rise.group(1) not in templates:
                fail(f"{clock} {kind}_clock_tree_path: no rise table")
            values = [float(value) for value in rise.group(2).split(",")]
            offset = (smallest if kind == "min" else largest) - interpolate(templates[rise.group(1)], values, slew)
            changed.append(f"{clock} {kind} {offset:+.1f} ps")

            def moved(table):
                numbers = ",".join(f"{float(value) + offset:.2f}" for value in table.group(1).split(","))
                return f'values("{numbers}")'
            return re.sub(r'values\("([^"]+)"\)', moved, block)

        pin = re.sub(r'timing\s*\(\)\s*\{\s*timing_sense\s*:\s*\w+;\s*timing_type\s*:\s*(?P<kind>min|max)_clock_tree_path;'
                     r'\s*cell_rise\(\w+\)\s*\{[^}]*\}\s*cell_fall\(\w+\)\s*\{[^}]*\}\s*\}', shift, pin)
        text = text[:opening.start()] + pin + text[position:]
    if len(changed) != 2 * len(clocks):
        fail(f"{corner}: clock-tree-path tables found for {changed}, wanted min and max of {clocks}")
    return text, changed


def verdict(path):
    if not os.path.isfile(path):
        return "not run (no report)"
    with open(path) as report:
        data = json.load(report)
    return f"{data.get('verdict', 'unknown')} ({'release' if data.get('release') else 'sign-off'} run, signoff {data.get('version', '?')})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True, help="the top's build folder")
    parser.add_argument("--tile", required=True, help="the tile's build folder")
    parser.add_argument("--sdc", required=True, help="folder of the stand-alone constraints")
    parser.add_argument("--clocks", required=True, help="the closure's clock-tree report")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off reports")
    parser.add_argument("--release", help="folder of the release runs' reports, where they were run")
    parser.add_argument("--levels", nargs=2, default=["icd_top", "icd_tile"], metavar=("TOP", "TILE"),
                        help="the sign-off levels of the top and the tile, which name their reports' folders")
    parser.add_argument("--grade", default="900 MHz", help="the speed grade, for the manifest")
    parser.add_argument("--extra", action="append", default=[], metavar="NAME=PATH=DESCRIPTION",
                        help="a further file for the folder, such as a level's spare-cell listing")
    arguments = parser.parse_args()

    views = [
        ("icd_top.gds", f"{arguments.top}/final.gds", "layout of the top with the sixteen tiles merged"),
        ("icd_top.lef", f"{arguments.top}/views/icd_top.lef", "abstract: pins open at their edges, M1 to M7 closed, supply pins on M8 and M9"),
        ("icd_top.v", f"{arguments.top}/final.v", "routed netlist of the top, tiles as icd_tile instances"),
        ("icd_tile.v", f"{arguments.tile}/final.v", "routed netlist of the tile"),
        ("icd_top.spef", f"{arguments.top}/final.spef", "parasitics of the top (the kit's one RC corner, used at SS, TT and FF)"),
        ("icd_tile.spef", f"{arguments.tile}/final.spef", "parasitics of the tile, to be read once per instance"),
        ("icd_top_func.sdc", f"{arguments.sdc}/icd_top_func.sdc", "functional mode constraints, stand-alone"),
        ("icd_top_shift.sdc", f"{arguments.sdc}/icd_top_shift.sdc", "scan shift mode constraints, stand-alone"),
    ]
    for item in arguments.extra:
        parts = item.split("=", 2)
        if len(parts) != 3 or not all(parts):
            fail(f"--extra {item}: expected NAME=PATH=DESCRIPTION")
        views.append(tuple(parts))
    for name, source, _ in views:
        if not os.path.isfile(source):
            fail(f"{source} is missing")
    figures = read_clock_report(arguments.clocks)

    shutil.rmtree(arguments.output, ignore_errors=True)
    os.makedirs(arguments.output)
    for name, source, _ in views:
        shutil.copyfile(source, os.path.join(arguments.output, name))

    # Timing views with the closure's insertion delays
    notes = []
    for corner, label in CORNERS.items():
        source = f"{arguments.top}/views/icd_top_{corner}.lib"
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        text, changed = set_insertion_delay(open(source).read(), label, figures, ["clk_core", "clk_cfg"])
        name = f"icd_top_{corner}.lib"
        with open(os.path.join(arguments.output, name), "w") as library:
            library.write(text)
        views.append((name, source, f"timing view at {label}, clock-tree paths set to the closure's insertion delays"))
        notes.append(f"{label}: " + ", ".join(changed))

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()
    lines = [
        "Chiffchaff-ICD hand-off views",
        "=============================",
        "",
        f"Commit: {commit}{' (with uncommitted changes)' if dirty else ''}",
        f"Speed grade: {arguments.grade}",
    ] + [f"{level} sign-off: {verdict(os.path.join(arguments.signoff, level, 'report.json'))}"
         for level in arguments.levels]
    if arguments.release:
        lines += [f"{level} release: {verdict(os.path.join(arguments.release, level, 'report.json'))}"
                  for level in arguments.levels]
    lines += [
        "",
        "Clock-tree paths moved from the timing model's own to the closure report's figures:",
        "",
    ] + [f"- {note}" for note in notes] + [""]
    width = max(len(description) for _, _, description in views)
    names = max(17, max(len(name) for name, _, _ in views))
    rule = f"{'=' * names}  {'=' * width}  {'=' * 12}"
    lines += [rule, f"{'File':<{names}}  {'Contents':<{width}}  SHA-256", rule]
    for name, _, description in views:
        digest = hashlib.sha256(open(os.path.join(arguments.output, name), "rb").read()).hexdigest()[:12]
        lines.append(f"{name:<{names}}  {description:<{width}}  {digest}")
    lines.append(rule)
    with open(os.path.join(arguments.output, "MANIFEST.rst"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
