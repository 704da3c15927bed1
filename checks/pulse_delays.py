#!/usr/bin/env python3
"""Largest handshake delay that unsampled reset pulses caused, from the ECO 2 testbench.

Reads the simulation logs that checks/powerup_bench.py leaves under each --run
folder (one sub-folder a case, NAME or NAME@SEED), takes each case's line

  BENCH pulse delay CASE: largest extra clk_cfg cycles to cfg_ack, by the pins
  that pulsed: none 0 (N accesses) rst_cfg_n 2 (M accesses) ...; bounds 3 ...

and prints the largest delay for each case and set of pins over all seeds and
runs, with the number of accesses behind it. It fails if a case folder has no
log, a log has no verdict line BENCH PASS, a pulse case has no delay line, a
delay line does not parse, or a delay exceeds the stated bound of its pins
(3 for rst_cfg_n, 4 for rst_core_n, their sum for both, 0 for none).
"""

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^BENCH pulse delay (\w+): largest extra clk_cfg cycles to cfg_ack, by the pins that pulsed: (.*); "
                   r"bounds (\d+) for rst_cfg_n and (\d+) for rst_core_n\s*$")
ENTRY = re.compile(r"(none|rst_cfg_n|rst_core_n|both) (\d+) \((\d+) accesses\)")
PULSE_CASES = ("short_pulse", "cfg_pulse_sweep", "core_pulse_sweep", "busy_edge_write")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, help="LABEL=FOLDER of one design's cases")
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()

    errors = []
    largest = {}
    for item in args.run:
        label, _, folder = item.partition("=")
        cases = sorted(p for p in Path(folder).iterdir() if p.is_dir()) if Path(folder).is_dir() else []
        if not cases:
            errors.append(f"{label}: no case folder in {folder}")
        for case in cases:
            name = case.name.split("@")[0]
            log = case / "simulation.log"
            if not log.is_file():
                errors.append(f"{label}: {case.name}: no simulation.log")
                continue
            lines = log.read_text(errors="replace").splitlines()
            if "BENCH PASS" not in (line.strip() for line in lines):
                errors.append(f"{label}: {case.name}: no BENCH PASS")
            delays = [line for line in lines if line.startswith("BENCH pulse delay")]
            if name in PULSE_CASES and not delays:
                errors.append(f"{label}: {case.name}: no pulse delay line")
            for line in delays:
                match = DELAY.match(line.strip())
                if not match:
                    errors.append(f"{label}: {case.name}: unparsed line: {line.strip()}")
                    continue
                bench_case, entries, cfg_bound, core_bound = match.groups()
                bounds = {"none": 0, "rst_cfg_n": int(cfg_bound), "rst_core_n": int(core_bound),
                          "both": int(cfg_bound) + int(core_bound)}
                found = ENTRY.findall(entries)
                if not found or ENTRY.sub("", entries).strip():
                    errors.append(f"{label}: {case.name}: unparsed entries: {entries}")
                    continue
                for pins, delay, accesses in found:
                    delay, accesses = int(delay), int(accesses)
                    if delay > bounds[pins]:
                        errors.append(f"{label}: {case.name}: {pins} delayed cfg_ack by {delay} cycles, bound {bounds[pins]}")
                    entry = largest.setdefault((bench_case, pins), {}).setdefault(label, [-1, 0])
                    entry[0] = max(entry[0], delay)
                    entry[1] += accesses

    labels = [item.partition("=")[0] for item in args.run]
    rows = [f"{'case':<18} {'pins':<11}" + "".join(f" {label + ' (accesses)':>20}" for label in labels)]
    for (case, pins), by_run in sorted(largest.items()):
        cells = ""
        for label in labels:
            delay, accesses = by_run.get(label, [None, 0])
            cells += f" {'--' if delay is None else f'{delay} ({accesses})':>20}"
        rows.append(f"{case:<18} {pins:<11}{cells}")
    text = "\n".join(rows) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    for error in errors:
        print(f"FAIL  {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
