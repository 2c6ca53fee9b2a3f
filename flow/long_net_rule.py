#!/usr/bin/env python3
"""Long-net rule: the longest net that each cell may drive, written for placement and global route.

The global-route estimate gives a net its layers' ground capacitance and no coupling, while a long net
routed beside others carries coupling that the estimate lacks (release-1.2: 63 to 85% of the
capacitance of the bank read multiplexer's long nets). The slack error that a net adds is about

    error = (R_drive + r * L / 2) * dc * L

for a driver of output resistance R_drive, wire resistance r per um and missing capacitance dc per um
over a length L. The rule holds each net to error <= E, so a net may be as long as

    L_max(R_drive) = (sqrt((R_drive * dc)^2 + 2 * r * dc * E) - R_drive * dc) / (r * dc)

R_drive is read off the slow corner's Liberty tables (the slope of delay against load at 40 ps input
slew between the fourth and sixth load points, the larger of rise and fall, of the weakest arc), r is
the largest signal-layer resistance of the layer RC that the flow times with, and dc and E come from
flow/long_net_rule.tsv.

    python3 flow/long_net_rule.py --tech build/tech
writes build/tech/long_net_limits.tcl (sourced by flow/long_nets.tcl) and build/tech/long_net_limits.tsv.

    python3 flow/long_net_rule.py --derive build/correlation/nets.tsv
prints the missing capacitance per um that a correlation run measured: the ninetieth percentile of the
extracted minus the estimated load per um of routed wire over the compared nets of at least 10 um
(scripts/correlation/slack_parts.py writes nets.tsv).
"""

import argparse
import math
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

from tech_setup import DONT_USE, base_of  # noqa: E402
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
INPUT_SLEW_ROW = 3  # 40 ps in the kit's 7x7 tables
LOAD_POINTS = (3, 5)


def read_parameters(path):
    values = {}
    try:
        text = path.read_text()
    except OSError as error:
        sys.exit(f"long_net_rule: cannot read {path}: {error}")
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 2:
            sys.exit(f"long_net_rule: {path}: cannot read line {line!r}")
        values[fields[0]] = float(fields[1])
    for name in ("missing_capacitance_ff_per_um", "error_ps"):
        if name not in values:
            sys.exit(f"long_net_rule: {path} has no {name}")
    return values


def wire_resistance(layer_rc):
    """Largest signal-layer resistance in kohm/um from the flow's set_layer_rc lines."""
    found = {}
    try:
        text = layer_rc.read_text()
    except OSError as error:
        sys.exit(f"long_net_rule: cannot read {layer_rc}: {error}")
    for layer, resistance in re.findall(r"set_layer_rc -layer (\S+) -resistance (\S+)", text):
        found[layer] = float(resistance)
    missing = [layer for layer in SIGNAL_LAYERS if layer not in found]
    if missing:
        sys.exit(f"long_net_rule: {layer_rc} has no resistance for {', '.join(missing)}")
    return max(found[layer] for layer in SIGNAL_LAYERS)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def drive_resistance(liberty):
    """{cell: output resistance in kohm} from the delay tables of one Liberty file (ps, fF)."""
    text = liberty.read_text()
    if 'time_unit : "1ps"' not in text or "capacitive_load_unit (1,ff)" not in text:
        sys.exit(f"long_net_rule: {liberty} is not in ps and fF")
    found = {}
    for cell_match in re.finditer(r"^  cell \((\S+)\) \{", text, re.M):
        name = cell_match.group(1)
        end = text.find("\n  cell (", cell_match.end())
        body = text[cell_match.end(): end if end > 0 else len(text)]
        slopes = []
        for table in re.finditer(r"cell_(?:rise|fall) \(\w+\) \{(.*?)\}", body, re.S):
            table_text = table.group(1)
            index_2 = re.search(r'index_2 \("([^"]*)"\)', table_text)
            values = re.search(r"values \((.*?)\);", table_text, re.S)
            if not index_2 or not values:
                sys.exit(f"long_net_rule: {liberty}: a delay table of {name} has no index_2 or values")
            loads = numbers(index_2.group(1))
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
            low, high = LOAD_POINTS
            if len(loads) <= high or len(rows) <= INPUT_SLEW_ROW:
                sys.exit(f"long_net_rule: {liberty}: a delay table of {name} is smaller than 7x7")
            row = rows[INPUT_SLEW_ROW]
            slopes.append((row[high] - row[low]) / (loads[high] - loads[low]))
        if slopes:
            found[name] = max(slopes)
    if not found:
        sys.exit(f"long_net_rule: {liberty} holds no delay table")
    return found


def limit(resistance, r, dc, error):
    return (math.sqrt((resistance * dc) ** 2 + 2 * r * dc * error) - resistance * dc) / (r * dc)


DERIVE_MIN_LENGTH = 10.0


def derive(path):
    """Ninetieth percentile of (load_ext - load_est) / len_routed over nets of at least 10 um."""
    import csv
    values = []
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                length = float(row["len_routed"])
                if length >= DERIVE_MIN_LENGTH:
                    values.append((float(row["load_ext"]) - float(row["load_est"])) / length)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"long_net_rule: cannot read {path}: {error}")
    if len(values) < 10:
        sys.exit(f"long_net_rule: {path} has {len(values)} nets of {DERIVE_MIN_LENGTH:g} um or more, too few")
    values.sort()
    p90 = values[min(len(values) - 1, math.ceil(0.9 * len(values)) - 1)]
    print(f"long_net_rule: {len(values)} nets of {DERIVE_MIN_LENGTH:g} um or more in {path}: missing capacitance "
          f"median {values[len(values) // 2]:.4f}, ninetieth percentile {p90:.4f} fF/um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--tech", type=Path, default=Path("build/tech"))
    parser.add_argument("--parameters", type=Path, default=HERE / "long_net_rule.tsv")
    parser.add_argument("--derive", type=Path, help="a correlation run's nets.tsv")
    args = parser.parse_args()
    if args.derive:
        derive(args.derive)
        return

    parameters = read_parameters(args.parameters)
    dc = parameters["missing_capacitance_ff_per_um"]
    error = parameters["error_ps"]
    r = wire_resistance(args.tech / "layer_rc.tcl")
    libraries = sorted((args.tech / "lib").glob("asap7sc7p5t_*_SS.lib"))
    if not libraries:
        sys.exit(f"long_net_rule: no slow-corner Liberty in {args.tech / 'lib'}")
    resistance = {}
    for liberty in libraries:
        resistance.update(drive_resistance(liberty))
    resistance = {name: value for name, value in resistance.items() if base_of(name) not in DONT_USE}

    wire_limit = limit(0.0, r, dc, error)
    # Nets longer than the strongest buffer's limit, in every threshold voltage, are split into pieces
    # of that length.
    strongest = {}
    for name, value in resistance.items():
        if base_of(name).startswith("BUFx"):
            flavour = name.rsplit("_", 1)[1]
            strongest[flavour] = min(strongest.get(flavour, math.inf), value)
    if not strongest:
        sys.exit("long_net_rule: no buffer in the Liberty files")
    split = math.floor(min(limit(value, r, dc, error) for value in strongest.values()))
    lines = [f"# Longest net each cell may drive (um), by flow/long_net_rule.py from {args.parameters.name}:",
             f"# r {r:.5f} kohm/um, missing C {dc} fF/um, error {error} ps; no driver: {wire_limit:.1f} um",
             f"set ::long_net_wire_limit {wire_limit:.2f}",
             f"set ::long_net_split_length {split}",
             "array set ::long_net_limit {"]
    table = ["cell\tdrive_kohm\tlimit_um"]
    for name in sorted(resistance):
        value = limit(resistance[name], r, dc, error)
        lines.append(f"  {name} {value:.2f}")
        table.append(f"{name}\t{resistance[name]:.3f}\t{value:.1f}")
    lines.append("}")
    (args.tech / "long_net_limits.tcl").write_text("\n".join(lines) + "\n")
    (args.tech / "long_net_limits.tsv").write_text("\n".join(table) + "\n")
    print(f"long_net_rule: {len(resistance)} cells, wire limit {wire_limit:.1f} um, split at {split} um, "
          f"r {r:.5f} kohm/um")


if __name__ == "__main__":
    main()
