#!/usr/bin/env python3
"""Setup at SS and hold at FF by the layout's final stage and by sign-off, endpoint by endpoint.

Writes a reStructuredText table for the run record: the worst slack of each side, and the
five worst endpoints of each side with the other side's slack at the same endpoint.
"""

import argparse
import re
import sys
from pathlib import Path


def layout_slacks(path):
    """Endpoint pin -> slack in ps, from a report_checks -format end listing."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)", line)
        if match:
            pin, slack = match.group(1), float(match.group(2))
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"correlation: no endpoint slack in {path}")
    return slacks


def signoff_slacks(folder, corner, check):
    """Endpoint pin -> worst slack in ps over the modes, from sign-off's timer tables."""
    slacks = {}
    tables = sorted(Path(folder).glob(f"*/{corner}/sta.tsv"))
    if not tables:
        sys.exit(f"correlation: no sign-off timing tables under {folder} for {corner}")
    for table in tables:
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[2] == check:
                pin, slack = fields[5], float(fields[4]) * 1000.0
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"correlation: no {check} slack in sign-off's tables for {corner}")
    return slacks


def table(level, check, corner, layout, signoff):
    rows = []
    worst_layout = min(layout.values())
    worst_signoff = min(signoff.values())
    rows.append(f"{level} {check} at {corner}: worst {worst_layout:+.1f} ps in the layout, "
                f"{worst_signoff:+.1f} ps at sign-off, difference {worst_layout - worst_signoff:+.1f} ps")
    rows.append("")
    header = ("Worst by", "Endpoint", "Layout (ps)", "Sign-off (ps)")
    lines = []
    for name, ranked, other in (("layout", layout, signoff), ("sign-off", signoff, layout)):
        for pin in sorted(ranked, key=ranked.get)[:5]:
            first = ranked[pin]
            second = other.get(pin)
            layout_value, signoff_value = (first, second) if name == "layout" else (second, first)
            lines.append((name, pin, "--" if layout_value is None else f"{layout_value:+.1f}",
                          "--" if signoff_value is None else f"{signoff_value:+.1f}"))
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    rows.append(rule)
    rows.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    rows.append(rule)
    for line in lines:
        rows.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    rows.append(rule)
    rows.append("")
    return worst_layout - worst_signoff, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="the level's layout reports folder")
    parser.add_argument("--timing", required=True, help="the level's sign-off timing folder")
    parser.add_argument("--agreement", type=float, default=15.0, help="largest difference of the worst slacks, ps")
    arguments = parser.parse_args()

    failed = False
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        layout = layout_slacks(Path(arguments.reports) / f"final_{check}_endpoints.rpt")
        signoff = signoff_slacks(arguments.timing, corner, check)
        difference, rows = table(arguments.level, check, corner, layout, signoff)
        print("\n".join(rows))
        if abs(difference) > arguments.agreement:
            print(f"FAIL  {arguments.level} {check}: the worst slacks differ by {difference:+.1f} ps "
                  f"(at most {arguments.agreement:.0f})")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
