#!/usr/bin/env python3
"""Hold a speed grade's LEF abstract to the released grade's outline and pins."""

import argparse
import json
import sys

EDGES = ("west", "east", "south", "north")


def read_lef(path):
    """Outline, and each pin's direction, use and shapes, of the one macro in a LEF."""
    lef = {"macro": None, "size": None, "origin": [0.0, 0.0], "pins": {}}
    pin = None
    port = False
    layer = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if lef["macro"] is not None:
                raise SystemExit(f"{path}:{number}: a second macro, {words[1]}")
            lef["macro"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            lef["size"] = [float(words[1]), float(words[3])]
        elif words[0] == "ORIGIN" and pin is None:
            lef["origin"] = [float(words[1]), float(words[2])]
        elif words[0] == "PIN":
            pin = words[1]
            lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "DIRECTION":
            lef["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            lef["pins"][pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            port = True
        elif pin and port and words[0] == "LAYER":
            layer = words[1]
        elif pin and port and words[0] == "RECT":
            if layer is None:
                raise SystemExit(f"{path}:{number}: a pin shape with no layer")
            lef["pins"][pin]["shapes"].append([layer] + [round(float(value), 4) for value in words[1:5]])
        elif pin and port and words[0] == "END" and len(words) == 1:
            port = False
            layer = None
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if lef["macro"] is None or lef["size"] is None:
        raise SystemExit(f"{path}: no macro with a size")
    if not lef["pins"]:
        raise SystemExit(f"{path}: no pins")
    for name, entry in lef["pins"].items():
        if not entry["shapes"]:
            raise SystemExit(f"{path}: pin {name} has no shape")
    return lef


def pin_shape(entry):
    """The placed pin: the first shape that the abstract writer gives it; all the straps of a supply pin."""
    if entry["use"] in ("POWER", "GROUND"):
        return sorted(entry["shapes"])
    return entry["shapes"][0]


def joined_shapes(entry):
    """The level's own wires that the abstract joins to the pin in its edge band."""
    if entry["use"] in ("POWER", "GROUND"):
        return []
    return sorted(entry["shapes"][1:])


def edge_order(lef):
    """The signal pins on each edge, in order along it (south to north, west to east)."""
    width, height = lef["size"]
    edges = {edge: [] for edge in EDGES}
    for name, entry in lef["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        _, x0, y0, x1, y1 = entry["shapes"][0]
        if x0 <= 0.0:
            edges["west"].append((y0, name))
        elif x1 >= width:
            edges["east"].append((y0, name))
        elif y0 <= 0.0:
            edges["south"].append((x0, name))
        elif y1 >= height:
            edges["north"].append((x0, name))
        else:
            edges.setdefault("inside", []).append((x0, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def compare(reference, lef):
    findings = []
    findings.append(("outline", reference["size"] == lef["size"] and reference["origin"] == lef["origin"],
                     f"{lef['size'][0]} x {lef['size'][1]} um against {reference['size'][0]} x {reference['size'][1]}"))
    findings.append(("macro name", reference["macro"] == lef["macro"], f"{lef['macro']} against {reference['macro']}"))

    missing = sorted(set(reference["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(reference["pins"]))
    findings.append(("pin names", not missing and not extra,
                     f"{len(lef['pins'])} pins; missing {missing[:5]}, extra {extra[:5]}"))

    differing = []
    joined = []
    for name in sorted(set(reference["pins"]) & set(lef["pins"])):
        first = reference["pins"][name]
        second = lef["pins"][name]
        if (first["direction"], first["use"], pin_shape(first)) != (second["direction"], second["use"], pin_shape(second)):
            differing.append(name)
        elif joined_shapes(first) != joined_shapes(second):
            joined.append(name)
    findings.append(("pin directions, layers and shapes", not differing,
                     f"{len(differing)} pins differ" + (f", first {differing[:5]}" if differing else "")))

    reference_edges = edge_order(reference)
    edges = edge_order(lef)
    for edge in sorted(set(reference_edges) | set(edges)):
        first = reference_edges.get(edge, [])
        second = edges.get(edge, [])
        findings.append((f"{edge} edge order", first == second, f"{len(second)} pins against {len(first)}"))
    return findings, joined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the grade's abstract")
    parser.add_argument("--reference", required=True,
                        help="the released grade's abstract, or the pin record written from it by --write")
    parser.add_argument("--write", action="store_true", help="write the record of --lef to --reference and stop")
    parser.add_argument("--source", help="where the record's LEF came from, for its first line")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    if arguments.write:
        with open(arguments.reference, "w") as record:
            record.write(f"# Written by checks/lef_match.py --write from {arguments.source or arguments.lef}\n")
            json.dump(lef, record, indent=1, sort_keys=True)
            record.write("\n")
        return 0

    if arguments.reference.endswith(".lef"):
        reference = read_lef(arguments.reference)
    else:
        with open(arguments.reference) as record:
            reference = json.loads("".join(line for line in record if not line.startswith("#")))
        reference["size"] = list(reference["size"])
        reference["origin"] = list(reference["origin"])
    lef["size"] = list(lef["size"])
    lef["origin"] = list(lef["origin"])

    findings, joined = compare(reference, lef)
    for name, passed, detail in findings:
        print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
    if joined:
        print(f"note: the level's own wires joined to {len(joined)} pins in the edge band differ, first {joined[:5]}")
    failed = sum(1 for _, passed, _ in findings if not passed)
    print(f"{len(findings) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
