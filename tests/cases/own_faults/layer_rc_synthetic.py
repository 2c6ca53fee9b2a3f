#!/usr/bin/env python3
"""Synthetic wire table and SPEF for layer_rc_fit.py: M4 C 10% high and five nets on M7, or --clean."""

import argparse
import random
import re
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUTS = ["V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer-rc", default="build/tech/layer_rc.tcl")
    parser.add_argument("--out", default="build/own/faults/layer_rc")
    parser.add_argument("--clean", action="store_true")
    parser.add_argument("--nets", type=int, default=4000)
    arguments = parser.parse_args()

    text = Path(arguments.layer_rc).read_text()
    unit = {layer: (1000.0 * float(r), float(c)) for layer, r, c in
            re.findall(r"^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", text, re.M)}
    via_ohms = {via: 1000.0 * float(r) for via, r in re.findall(r"^set_layer_rc -via (V\d) -resistance (\S+)", text, re.M)}
    extracted = dict(unit)
    if not arguments.clean:
        extracted["M4"] = (unit["M4"][0], 1.10 * unit["M4"][1])

    draw = random.Random(7)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    wire_rows, nets = [], []
    upper_left = 5
    for number in range(arguments.nets):
        # Nets run on a horizontal and a vertical layer next to each other, mostly low in the stack
        low = draw.choice([2, 2, 2, 3, 3, 4, 5, 6])
        pair = [f"M{low}", f"M{low + 1}"]
        if "M7" in pair:
            if upper_left <= 0 and not arguments.clean:
                pair = ["M2", "M3"]
            upper_left -= 1
        lengths = dict.fromkeys(LAYERS, 0.0)
        lengths[pair[0]] = draw.uniform(0.5, 40.0)
        lengths[pair[1]] = draw.uniform(0.2, 30.0)
        lengths["M1"] = draw.choice([0.0, 0.0, draw.uniform(0.05, 0.3)])
        vias = dict.fromkeys(CUTS, 0)
        pins = draw.randint(2, 5)
        vias["V1"] = pins
        for layer in range(2, low + 1):
            vias[f"V{layer}"] = pins + draw.randint(0, 2)
        resistance = sum(extracted[layer][0] * length for layer, length in lengths.items() if layer in extracted)
        resistance += sum(via_ohms[cut] * count for cut, count in vias.items() if count)
        capacitance = sum(extracted[layer][1] * length for layer, length in lengths.items() if layer in extracted)
        resistance *= draw.gauss(1.0, 0.01)
        capacitance *= draw.gauss(1.0, 0.15)
        name = f"net_{number}"
        wire_rows.append([name, "SIGNAL", "-", str(pins)] + [f"{lengths[layer]:.4f}" for layer in LAYERS]
                         + [str(vias[cut]) for cut in CUTS])
        nets.append((name, resistance, capacitance))

    with open(out / "wires.tsv", "w") as stream:
        stream.write("\t".join(["net", "type", "rule", "pins"] + LAYERS + CUTS) + "\n")
        stream.writelines("\t".join(row) + "\n" for row in wire_rows)
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "synthetic"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    lines += [f"*{index + 1} {name}" for index, (name, _, _) in enumerate(nets)]
    for index, (name, resistance, capacitance) in enumerate(nets):
        key = f"*{index + 1}"
        lines += ["", f"*D_NET {key} {capacitance / 1000:.6e}", "*CONN", "*CAP", f"1 {key}:1 {capacitance / 1000:.6e}",
                  "*RES", f"1 {key}:1 {key}:2 {resistance:.4f}", "*END"]
    (out / "final.spef").write_text("\n".join(lines) + "\n")
    print(f"{len(nets)} nets in {out}/wires.tsv and {out}/final.spef ({'clean' if arguments.clean else 'M4 C +10%, 5 nets on M7'})")


if __name__ == "__main__":
    main()
