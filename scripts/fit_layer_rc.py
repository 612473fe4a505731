#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

TOLERANCE = 0.10     # largest part that a table value may stand off the fit
LEAST_SHARE = 0.02   # of all signal wire, for a layer to be fitted


def fail(text):
    print(f"fit_layer_rc: FAIL, {text}")
    sys.exit(1)


# TECHNOLOGY

def read_cut_layers(lef):
    """{via name: cut layer} of the fixed vias, and the names of the cut layers."""
    text = Path(lef).read_text()
    cuts = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\b", text, re.M | re.I))
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        layers = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer in cuts]
        if layers:
            vias[name] = layers[0]
    return vias, cuts


# ROUTED WIRES

def read_wires(path, vias, cuts):
    """{net: {layer or cut layer: um of wire or number of cuts}} of the signal nets."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^VIAS\b(.*?)^END VIAS", text, re.M | re.S)
    for name, layers in re.findall(r"-\s+(\S+)[^;]*?\+\s*LAYERS\s+(\S+\s+\S+\s+\S+)", block.group(1) if block else ""):
        cut = [layer for layer in layers.split() if layer in cuts]
        if cut:
            vias[name] = cut[0]
    nets = re.search(r"^NETS\b.*?;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"{path} has no NETS section")
    wires = {}
    unknown = set()
    for entry in nets.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s(.*)", entry, re.S)
        if not routed:
            continue
        lengths = {}
        for path_text in re.split(r"\bNEW\b", routed.group(1)):
            tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", path_text)
            if not tokens:
                continue
            layer = tokens[0]
            point = None
            skip = False
            for token in tokens[1:]:
                if skip:
                    skip = False
                    continue
                if token in ("RECT", "VIRTUAL"):
                    skip = True
                    continue
                if token.startswith("("):
                    values = token.strip("()").split()
                    if point is None:
                        point = [float(values[0]), float(values[1])]
                        continue
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / scale
                    point = [x, y]
                elif token in vias:
                    cut = vias[token]
                    lengths[cut] = lengths.get(cut, 0) + 1
                elif re.match(r"(Via|via|TopVia)", token):
                    unknown.add(token)
        wires[words[1].replace("\\", "")] = lengths
    if unknown:
        fail(f"vias of unknown cut layer: {' '.join(sorted(unknown)[:5])}")
    return wires


# EXTRACTION

def read_spef(path):
    """{net: (total capacitance in fF, summed resistance in ohm)}."""
    names = {}
    nets = {}
    c_unit = r_unit = 1.0
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                current = [float(words[2]) * c_unit, 0.0]
                nets[name] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = section = None
            elif section == "res" and current is not None:
                words = line.split()
                if len(words) == 4:
                    current[1] += float(words[3]) * r_unit
            elif current is None and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1]
    return nets


# TABLE

def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    return {row["layer"]: row for row in csv.DictReader(lines)}


def fit(matrix, target):
    """Least squares, so that long nets weigh most. Returns the values and R squared."""
    values, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ values
    return values, float(1 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("spef", help="extraction of that DEF at nominal capacitance")
    parser.add_argument("--kit", default="build/setup/kit.tcl")
    parser.add_argument("--table", default="flow/setup/layer_rc.csv")
    parser.add_argument("--out", help="proposed table, in the form of layer_rc.csv")
    args = parser.parse_args()

    for path in (args.def_file, args.spef, args.kit, args.table):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    lef = re.search(r"^set tech_lef (\S+)", Path(args.kit).read_text(), re.M).group(1)
    vias, cuts = read_cut_layers(lef)
    table = read_table(args.table)
    wires = read_wires(args.def_file, vias, cuts)
    extracted = read_spef(args.spef)

    names = sorted(name for name in wires if name in extracted and wires[name])
    if len(names) < 1000:
        fail(f"only {len(names)} routed nets are both in {args.def_file} and in {args.spef}")
    totals = {}
    for name in names:
        for layer, amount in wires[name].items():
            totals[layer] = totals.get(layer, 0.0) + amount
    metals = sorted((layer for layer in totals if layer not in cuts), key=lambda layer: list(table).index(layer)
                    if layer in table else 99)
    vias_used = sorted((layer for layer in totals if layer in cuts), key=lambda layer: list(table).index(layer)
                       if layer in table else 99)
    wire_total = sum(totals[layer] for layer in metals)
    fitted_metals = [layer for layer in metals if totals[layer] >= LEAST_SHARE * wire_total]
    missing = [layer for layer in fitted_metals + vias_used if layer not in table]
    if missing:
        fail(f"{args.table} has no row for {' '.join(missing)}")
    print(f"fit_layer_rc: {len(names)} nets, {wire_total / 1e6:.3f} m of signal wire, "
          f"{sum(totals[cut] for cut in vias_used):.0f} cuts")

    # CAPACITANCE
    # Wire capacitance only: the extraction holds no pin loads. Short layers
    # join the estimate at their table value.
    length = np.array([[wires[name].get(layer, 0.0) for layer in fitted_metals] for name in names])
    other = np.array([sum(wires[name].get(layer, 0.0) * float(table[layer]["cap_ff_per_um"] or 0)
                          for layer in metals if layer not in fitted_metals and layer in table) for name in names])
    capacitance = np.array([extracted[name][0] for name in names])
    cap_values, cap_fit = fit(length, capacitance - other)

    # RESISTANCE
    cuts_count = np.array([[wires[name].get(cut, 0.0) for cut in vias_used] for name in names])
    resistance = np.array([extracted[name][1] for name in names])
    other = np.array([sum(wires[name].get(layer, 0.0) * float(table[layer]["res_ohm"])
                          for layer in metals if layer not in fitted_metals and layer in table) for name in names])
    res_values, res_fit = fit(np.hstack([length, cuts_count]), resistance - other)

    # ESTIMATE AGAINST EXTRACTION
    def estimate(row_values, column):
        return np.array([sum(wires[name].get(layer, 0.0) * float(row_values[layer][column] or 0)
                             for layer in list(metals) + list(vias_used) if layer in row_values) for name in names])

    proposal = {layer: dict(row) for layer, row in table.items()}
    for layer, value in zip(fitted_metals, cap_values):
        proposal[layer]["cap_ff_per_um"] = f"{value:.4g}"
    for layer, value in zip(fitted_metals + vias_used, res_values):
        proposal[layer]["res_ohm"] = f"{value:.4g}"
    for layer in fitted_metals + vias_used:
        proposal[layer]["source"] = "fitted"

    print(f"{'layer':10} {'wire':>8} {'R table':>9} {'R fit':>9} {'C table':>9} {'C fit':>9}")
    misses = []
    for layer in fitted_metals + vias_used:
        old_r = float(table[layer]["res_ohm"])
        new_r = float(proposal[layer]["res_ohm"])
        amount = f"{totals[layer] / 1e3:.0f} mm" if layer in metals else f"{totals[layer]:.0f}"
        line = f"{layer:10} {amount:>8} {old_r:9.4g} {new_r:9.4g}"
        if layer in metals:
            old_c = float(table[layer]["cap_ff_per_um"])
            new_c = float(proposal[layer]["cap_ff_per_um"])
            line += f" {old_c:9.4g} {new_c:9.4g}"
            if abs(old_c - new_c) > TOLERANCE * new_c:
                misses.append(f"{layer} capacitance {old_c:.4g} against {new_c:.4g} fF/um")
        if new_r <= 0 or (layer in metals and float(proposal[layer]["cap_ff_per_um"]) <= 0):
            fail(f"the fit gives {layer} a value of 0 or less")
        if abs(old_r - new_r) > TOLERANCE * new_r:
            unit = "ohm/um" if layer in metals else "ohm a cut"
            misses.append(f"{layer} resistance {old_r:.4g} against {new_r:.4g} {unit}")
        print(line)
    print("capacitance in fF/um, resistance in ohm/um or ohm a cut")
    # Nets of 20 fF and more show how far a single net can stand off.
    large = capacitance >= 20.0
    for label, column, target, quality in (("capacitance", "cap_ff_per_um", capacitance, cap_fit),
                                           ("resistance", "res_ohm", resistance, res_fit)):
        print(f"{label} (R squared of the fit {quality:.3f}), estimate over extraction:")
        for source, values in (("table", table), ("fitted", proposal)):
            ratio = estimate(values, column)[large] / target[large]
            print(f"  {source:7} all nets {estimate(values, column).sum() / target.sum():.3f}, "
                  f"{large.sum()} nets of 20 fF and more {np.percentile(ratio, 5):.3f} to "
                  f"{np.percentile(ratio, 95):.3f} (median {np.median(ratio):.3f})")

    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["layer", "res_ohm", "cap_ff_per_um", "use", "source"])
            writer.writeheader()
            writer.writerows(proposal.values())
        print(f"fit_layer_rc: proposal written to {args.out}")
    if misses:
        print(f"fit_layer_rc: FAIL, {len(misses)} table values more than {100 * TOLERANCE:.0f}% off the fit")
        for miss in misses:
            print(f"  {miss}")
        sys.exit(1)
    print(f"fit_layer_rc: PASS, every table value within {100 * TOLERANCE:.0f}% of the fit")


if __name__ == "__main__":
    main()
