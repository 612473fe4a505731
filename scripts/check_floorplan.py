#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN_SIDES = [("fe_*", "west"), ("sym_*", "east"), ("scan_*", "south")]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {"N": "R0", "FS": "MX"}
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
FILLER = re.compile(r"_(fill|decap|tap)")


def read_settings(path):
    """The settings that a Tcl file sets, in order, with those of the files it sources (by
    a path from the repository's root) read where the source line stands."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        sourced = re.match(r"\s*source\s+(flow/\S+\.tcl)\s*(;.*)?$", line)
        if sourced:
            settings.update(read_settings(sourced.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+(?:\(\w+\))?)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_kit(path):
    kit = read_settings(path)
    return [kit["cell_lef"], *kit["macro_lefs"].split()]


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              Path(lef).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.M | re.S)
    return [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "regions": {}, "groups": {}, "rows": [],
              "wire_layers": set()}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
            if place else None,
            "halo": [float(v) / scale for v in halo.groups()] if halo else None}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        design["pins"][name] = {"layers": layers, "place": (float(place.group(1)) / scale,
                                                             float(place.group(2)) / scale)
                                if place else None, "special": "+ SPECIAL" in entry or "USE POWER" in entry
                                or "USE GROUND" in entry}
    for entry in section(text, "REGIONS"):
        boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        design["regions"][entry.split()[1]] = [[float(v) / scale for v in box] for box in boxes]
    for entry in section(text, "GROUPS"):
        words = entry.split()
        region = re.search(r"\+ REGION (\S+)", entry)
        design["groups"][words[1]] = region.group(1) if region else None
    for row in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, nx, ny, sx, sy = (float(v) for v in row)
        design["rows"].append((x / scale, y / scale, nx * sx / scale, ny))
    nets = re.search(r"^NETS\b(.*?)^END NETS", text, re.M | re.S)
    if nets:
        design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", nets.group(1)))
    return design


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--kit", default="build/setup/kit.tcl")
    parser.add_argument("--routed", action="store_true",
                        help="judge utilization against the routed target")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.kit):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: FAIL, cannot read {path}")
    settings = read_settings(args.settings)
    sizes = read_sizes(read_kit(args.kit))
    design = read_def(args.def_file)
    misses = []

    def check(ok, text):
        print(f"{'ok  ' if ok else 'MISS'} {text}")
        if not ok:
            misses.append(text)

    # CELLS AND SRAMS
    margin_x, margin_y = (float(v) for v in settings["core_margin"].split())
    die = design["die"]
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = []
    srams = []
    for name, comp in design["components"].items():
        if comp["master"] not in sizes:
            misses.append(f"{name}: no LEF size for {comp['master']}")
            continue
        width, height = sizes[comp["master"]]
        if comp["place"] is None:
            check(False, f"{name} is placed")
            continue
        x, y, orient = comp["place"]
        box = [x, y, x + width, y + height] if orient in ("N", "S", "FN", "FS") else [x, y, x + height, y + width]
        entry = (name, comp, box)
        (srams if comp["master"].startswith("RM_") else cells).append(entry)
    check(bool(cells) and bool(srams), f"{len(cells)} cells and {len(srams)} SRAMs placed")

    cells = [entry for entry in cells if not FILLER.search(entry[1]["master"])]
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, c, b in cells)
    sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in srams)
    utilization = (cell_area + sram_area) / core_area
    target = float(settings["utilization"])
    if args.routed:
        # One more row of a 3:2 outline adds up to 0.4% of core, and the tree
        # and repairs left cells and SRAMs from 0.4% under to 0.5% over their
        # planned area.
        low, high = target - 0.005, target + 0.003
        # A die that the specification's bound holds may plan up to 0.3
        # points over the target, and its block then names its own upper end.
        high = float(settings.get("routed_utilization_max", high))
    else:
        low, high = target - 0.10, target + 0.02
    check(low <= utilization <= high,
          f"utilization {100 * utilization:.1f}% within {100 * low:.3g}% to {100 * high:.3g}%")

    # OUTLINE
    # A 3:2 die to within one site, since its width is snapped to the site grid.
    aspect = float(settings["aspect"])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(die_width - aspect * die_height) <= SITE_WIDTH / 2 + 1e-6,
          f"die {die_width:.2f} x {die_height:.2f} um, width over height {die_width / die_height:.4f} ({aspect:g} wanted)")

    # SRAM ORIENTATION, HALOS, PIN EDGES
    halo = float(settings["halo"])
    for name, comp, box in srams:
        orient = comp["place"][2]
        keep_out = [box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01]
        rows_in = [r for r in design["rows"] if overlap(keep_out, [r[0], r[1], r[0] + r[2], r[1] + ROW_HEIGHT]) > 0]
        inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and \
            core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
        check(orient in ORIENTATIONS and comp["halo"] is not None and min(comp["halo"]) >= halo - 1e-6
              and not rows_in and inside,
              f"{name} stands {ORIENTATIONS.get(orient, orient)} in the core, with a {halo:g} um halo clear of rows")
    facing = float(settings.get("pin_channel_min", 80))
    for name_a, comp_a, a in srams:
        above = [(b[1] - a[3], name_b) for name_b, comp_b, b in srams
                 if comp_a["place"][2] == "FS" and comp_b["place"][2] == "N" and a[3] <= b[1]
                 and min(a[2], b[2]) > max(a[0], b[0])]
        if above:
            gap, name_b = min(above)
            check(gap >= facing - 1e-6, f"pin edges of {name_a} and {name_b} are {gap:.1f} um apart (at least {facing:g})")

    # PINS
    corner_pins = settings["corner_pins"].split()
    corner_span = float(settings["corner_span"])

    def side(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    wrong_side = []
    wrong_layer = []
    signal_pins = [(n, p) for n, p in design["pins"].items() if not p["special"]]
    for name, pin in signal_pins:
        if pin["place"] is None:
            wrong_side.append(name)
            continue
        x, y = pin["place"]
        if name in corner_pins:
            if side(x, y) != "south" or x > core[0] + corner_span:
                wrong_side.append(name)
        else:
            rules = PIN_SIDES + [("axil_*", "north")]
            want = next((s for p, s in rules if re.fullmatch(p.replace("*", ".*"), name.split("[")[0])), None)
            if want is None or side(x, y) != want:
                wrong_side.append(name)
        if not pin["layers"] or any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong_layer.append(name)
    check(signal_pins and not wrong_side,
          f"{len(signal_pins)} pins on their sides{': ' + ' '.join(wrong_side[:8]) if wrong_side else ''}")
    check(not wrong_layer, f"pins on Metal1 to Metal5{': ' + ' '.join(wrong_layer[:8]) if wrong_layer else ''}")

    # ROUTING LAYERS
    top = settings["signal_layers"].split("-")[-1]
    check(top in SIGNAL_LAYERS, f"signal routing ends at {top}")
    stray = design["wire_layers"] - set(SIGNAL_LAYERS)
    check(not stray, f"signal wires only on Metal1 to Metal5{'' if not stray else ': ' + ' '.join(sorted(stray))}")

    # REGION OVERLAP
    # Every region is a fence, so two that overlap leave their common area
    # illegal for the cells of both.
    overlaps = []
    names = sorted(design["regions"])
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if any(overlap(a, b) > 0 for a in design["regions"][first] for b in design["regions"][second]):
                overlaps.append(f"{first} and {second}")
    check(not overlaps, f"regions apart{': ' + ', '.join(overlaps[:8]) if overlaps else ''}")

    # REGION DENSITY
    limit = float(settings["region_density_limit"])
    check(bool(design["regions"]), f"{len(design['regions'])} placement regions")
    for region, boxes in design["regions"].items():
        area = 0.0
        for name, comp, box in cells:
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in boxes):
                area += (box[2] - box[0]) * (box[3] - box[1])
        rows = sum(overlap(b, [r[0], r[1], r[0] + r[2], r[1] + ROW_HEIGHT * r[3]]) for b in boxes for r in design["rows"])
        density = area / rows if rows else 1.0
        check(density <= limit, f"region {region} density {100 * density:.1f}% (at most {100 * limit:.0f}%)")

    print(f"check_floorplan: {'PASS' if not misses else 'FAIL, ' + str(len(misses)) + ' misses'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
