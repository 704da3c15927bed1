#!/usr/bin/env python3
"""Add the tile's and the top's static IR drop on each rail from their sign-off reports."""

import argparse
import json
import re
import sys

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class Unreadable(Exception):
    pass


def read_drops(path, level):
    """The drop on each supply net, in percent of the supply, from a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error.msg}, line {error.lineno})")
    if report.get("top") != level:
        raise Unreadable(f"{path}: a report of {report.get('top')!r}, not of {level}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Unreadable(f"{path}: the run did not judge the IR drop")
    drops = {}
    for item in ir.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{path}: no drop measured on {name.group(1)}: {item.get('text', '')}")
        drops[name.group(1)] = float(value.group(1))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not drops or figure is None:
        raise Unreadable(f"{path}: no ir_drop_pct figure or no drop on any net")
    if abs(figure - max(drops.values())) > 1e-3 * max(1.0, abs(figure)):
        raise Unreadable(f"{path}: ir_drop_pct {figure} is not the largest drop of {drops}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--tile-level", default="icd_tile")
    parser.add_argument("--top-level", default="icd_top")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply, per rail")
    arguments = parser.parse_args()

    lines = []
    failed = 0
    try:
        tile = read_drops(arguments.tile, arguments.tile_level)
        top = read_drops(arguments.top, arguments.top_level)
    except Unreadable as error:
        print(f"FAIL  run: {error}")
        print("0 passed, 1 failed")
        return 1

    for net in sorted(set(tile) | set(top)):
        if net not in tile or net not in top:
            lines.append(f"FAIL  {net}: measured only in the {'tile' if net in tile else 'top'}")
            failed += 1
            continue
        total = tile[net] + top[net]
        ok = total <= arguments.limit
        failed += not ok
        lines.append(f"{'pass' if ok else 'FAIL'}  {net}: tile {tile[net]:.3f} % + top {top[net]:.3f} % = "
                     f"{total:.3f} % (at most {arguments.limit:g} %)")
    print("\n".join(lines))
    print(f"{len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
