#!/usr/bin/env python3
"""Count the threshold-voltage flavours of a level's placed cells against the Vt-mix targets."""

import argparse
import os
import re
import sys

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)


def count_flavours(def_path):
    text = open(def_path, errors="replace").read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    other = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if PHYSICAL.match(master):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            counts[dict(FLAVOURS)[match.group(1)]] += 1
        else:
            other[master] = other.get(master, 0) + 1
    return counts, other


def clock_cells(def_path):
    """Standard cells on the clock nets (USE CLOCK), by their Vt, and the other Vts' names."""
    text = open(def_path, errors="replace").read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise ValueError(f"{def_path}: no COMPONENTS or NETS section")
    masters = {}
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    clock_nets = 0
    instances = set()
    for entry in nets.group(1).split(";\n"):
        if not re.search(r"\+ USE CLOCK\b", entry):
            continue
        clock_nets += 1
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if instance != "PIN" and instance in masters:
                instances.add(instance)
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    faster = []
    for instance in sorted(instances):
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", masters[instance])
        if not match:
            continue
        flavour = dict(FLAVOURS)[match.group(1)]
        counts[flavour] += 1
        if flavour != "RVT":
            faster.append(f"{instance} ({masters[instance]})")
    return clock_nets, counts, faster


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-slvt", type=float, default=25.0)
    parser.add_argument("--min-rvt", type=float, default=35.0)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        print(f"FAIL  input: {arguments.def_file} is missing")
        return 1
    counts, other = count_flavours(arguments.def_file)
    total = sum(counts.values())
    if total == 0:
        print("FAIL  no standard cells found")
        return 1
    share = {name: 100.0 * count / total for name, count in counts.items()}
    failures = 0
    for name in ("RVT", "LVT", "SLVT"):
        print(f"      {name:5s} {counts[name]:8d} cells {share[name]:6.2f} %")
    if other:
        print(f"      not counted (macros): {', '.join(f'{m} x{n}' for m, n in sorted(other.items()))}")
    slvt_ok = share["SLVT"] <= arguments.max_slvt
    rvt_ok = share["RVT"] >= arguments.min_rvt
    print(f"{'pass' if slvt_ok else 'FAIL'}  SLVT {share['SLVT']:.2f} % (at most {arguments.max_slvt})")
    print(f"{'pass' if rvt_ok else 'FAIL'}  RVT {share['RVT']:.2f} % (at least {arguments.min_rvt})")
    failures = (not slvt_ok) + (not rvt_ok)

    # Clock network
    # Flops, clock gates and tree buffers stay RVT, so that the level's tree scales
    # between corners as the trees around it do.
    clock_nets, clock_counts, faster = clock_cells(arguments.def_file)
    clock_total = sum(clock_counts.values())
    clock_ok = clock_nets > 0 and clock_total > 0 and not faster
    detail = f"{clock_total} cells on {clock_nets} clock nets, {clock_counts['RVT']} RVT"
    if faster:
        detail += f"; not RVT: {', '.join(faster[:5])}"
    elif clock_nets == 0:
        detail += "; no net is marked as a clock, so the tree cannot be judged"
    print(f"{'pass' if clock_ok else 'FAIL'}  clock network RVT: {detail}")
    failures += not clock_ok
    print(f"{3 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
