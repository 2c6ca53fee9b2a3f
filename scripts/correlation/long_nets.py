#!/usr/bin/env python3
"""Long nets on the worst paths of a routed block: where their drivers and loads stand.

    python3 scripts/correlation/long_nets.py --dump DIR --wires rcx/wires.tsv \
        --estimated estimated.json --extracted extracted.json --out DIR [--min-length 25]

DIR of --dump is written by scripts/correlation/net_dump.tcl on the routed database; the path
reports and the wire table are those of scripts/correlation/measure.sh. Endpoints are grouped as in
slack_parts.py (the first two levels of the endpoint's name). For every group with a long net
(routed length at least --min-length um) on an endpoint's worst extracted path, the report lists the
group's long nets with driver, fanout, driver and farthest load position, routed length and the
driver's and net's delays in the estimate and the extraction. long_nets.tsv holds the nets by group
for scripts/correlation/net_picture.tcl.
"""

import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from slack_parts import WINDOW_PS, Unreadable, read_paths  # noqa: E402

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")


def plain(name):
    return name.replace("\\", "")


def group_of(endpoint):
    parts = plain(endpoint).split("/")[0].split(".")
    head = parts[0]
    if len(parts) > 1:
        head += "." + parts[1].split("[")[0]
    return head


def read_dump(directory):
    instances, nets = {}, {}
    try:
        with open(directory / "instances.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                instances[plain(row["inst"])] = row
        with open(directory / "nets.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                nets[plain(row["net"])] = (plain(row["driver"]), [plain(p) for p in row["sinks"].split()])
    except (OSError, KeyError) as error:
        sys.exit(f"long_nets: cannot read the dump in {directory}: {error}")
    if not instances or not nets:
        sys.exit(f"long_nets: the dump in {directory} is empty")
    return instances, nets


def read_wires(path):
    lengths = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                lengths[plain(row["net"])] = sum(float(row[layer]) for layer in LAYERS)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"long_nets: cannot read {path}: {error}")
    if not lengths:
        sys.exit(f"long_nets: {path} holds no net")
    return lengths


def centre(instances, pin):
    if "/" not in pin:
        return None
    row = instances.get(pin.rsplit("/", 1)[0])
    if row is None:
        return None
    return (float(row["x"]) + float(row["w"]) / 2, float(row["y"]) + float(row["h"]) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--dump", type=Path, required=True)
    parser.add_argument("--wires", type=Path, required=True)
    parser.add_argument("--estimated", type=Path, required=True)
    parser.add_argument("--extracted", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--min-length", type=float, default=25.0)
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    instances, nets = read_dump(args.dump)
    lengths = read_wires(args.wires)
    try:
        estimated = read_paths(args.estimated)
        extracted = read_paths(args.extracted)
    except Unreadable as error:
        sys.exit(f"long_nets: {error}")

    groups = defaultdict(lambda: {"endpoints": 0, "outside": 0, "nets": {}, "long_paths": 0})
    unknown = set()
    for endpoint, path in extracted.items():
        if endpoint not in estimated:
            sys.exit(f"long_nets: {endpoint} has no estimated path")
        group = groups[group_of(endpoint)]
        group["endpoints"] += 1
        if abs(estimated[endpoint]["slack"] - path["slack"]) > WINDOW_PS:
            group["outside"] += 1
        estimated_nets = {plain(n["net"]): n for n in estimated[endpoint]["nets"]}
        has_long = False
        for arc in path["nets"]:
            name = plain(arc["net"])
            if not name:
                continue
            if name not in lengths:
                unknown.add(name)
                continue
            if lengths[name] < args.min_length:
                continue
            has_long = True
            entry = group["nets"].setdefault(name, {"paths": 0, "cell": plain(arc["cell"]), "arc": arc,
                                                    "estimate": estimated_nets.get(name)})
            entry["paths"] += 1
        group["long_paths"] += has_long
    if unknown:
        print(f"long_nets: {len(unknown)} path nets are not in {args.wires}, such as {sorted(unknown)[0]}",
              file=sys.stderr)
        sys.exit(2)

    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"Long nets (routed length >= {args.min_length:g} um) on the worst extracted path of each of "
             f"{len(extracted)} endpoints, by endpoint group. Positions are cell centres in um; est and ext "
             "are the global-route estimate and the extraction (scripts/correlation/long_nets.py).", ""]
    lines.append(f"{'group':32s} {'endpoints':>9s} {'outside':>7s} {'with long net':>13s} {'long nets':>9s}")
    order = sorted(groups, key=lambda g: -groups[g]["endpoints"])
    for name in order:
        group = groups[name]
        lines.append(f"{name:32s} {group['endpoints']:9d} {group['outside']:7d} {group['long_paths']:13d} "
                     f"{len(group['nets']):9d}")
    picture = ["group\tnet"]
    for name in order:
        group = groups[name]
        if not group["nets"] or group["outside"] == 0:
            continue
        lines += ["", f"{name}: {group['outside']} of {group['endpoints']} endpoints outside {WINDOW_PS:g} ps",
                  f"  {'net':24s} {'driver':22s} {'fo':>3s} {'from':>15s} {'to (farthest)':>15s} "
                  f"{'len':>6s} {'paths':>5s} {'cell est/ext':>13s} {'net est/ext':>13s}"]
        ranked = sorted(group["nets"].items(), key=lambda item: -lengths[item[0]])
        for net, entry in ranked:
            picture.append(f"{name}\t{net}")
        for net, entry in ranked[:args.rows]:
            driver, sinks = nets.get(net, ("", []))
            start = centre(instances, driver)
            ends = [c for c in (centre(instances, sink) for sink in sinks) if c]
            far = max(ends, key=lambda c: abs(c[0] - start[0]) + abs(c[1] - start[1])) if start and ends else None
            arc, guess = entry["arc"], entry["estimate"]
            cell = f"{guess['cell_delay']:.0f}/{arc['cell_delay']:.0f}" if guess else f"-/{arc['cell_delay']:.0f}"
            wire = f"{guess['net_delay']:.0f}/{arc['net_delay']:.0f}" if guess else f"-/{arc['net_delay']:.0f}"
            place = f"({start[0]:.0f},{start[1]:.0f})" if start else "port"
            reach = f"({far[0]:.0f},{far[1]:.0f})" if far else "port"
            lines.append(f"  {net[:24]:24s} {entry['cell'][:22]:22s} {len(sinks):3d} {place:>15s} {reach:>15s} "
                         f"{lengths[net]:6.1f} {entry['paths']:5d} {cell:>13s} {wire:>13s}")
        drivers = defaultdict(int)
        for net, entry in ranked:
            drivers[entry["cell"].split("_ASAP7")[0]] += 1
        common = ", ".join(f"{cell} {count}" for cell, count in sorted(drivers.items(), key=lambda i: -i[1])[:8])
        lines.append(f"  drivers of its {len(ranked)} long nets: {common}")
        lengths_here = [lengths[net] for net, _ in ranked]
        lines.append(f"  routed length: median {statistics.median(lengths_here):.1f} um, "
                     f"longest {max(lengths_here):.1f} um")
    (args.out / "long_nets.txt").write_text("\n".join(lines) + "\n")
    (args.out / "long_nets.tsv").write_text("\n".join(picture) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
