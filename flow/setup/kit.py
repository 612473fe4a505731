#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
STDCELL = KIT / "libs.ref/sg13g2_stdcell"
SRAM = KIT / "libs.ref/sg13g2_sram"
# Sign-off reads the layout with the open flow's copy of the kit's LEF, whose
# technology LEF names its via rules and sets the TopMetal1 pitch otherwise
# than the kit's own, so the layout is made with that copy. Liberty is the
# installed kit's own (standard cells revision 0.1.4), and sign-off is pointed
# at the same files by its corners. The open flow's copy (0.1.3) reads 1 to 2%
# faster at the slow corner and hid hold misses of up to 24 ps at the fast one.
# The copy also gives the SRAM outputs a load limit of 6.4e-14 pF, where the
# kit has 0.064.
VIEWS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
TECH_LEF = VIEWS / "lef/sg13g2_tech.lef"
CELL_LEF = VIEWS / "lef/sg13g2_stdcell.lef"
FITTED_RC = KIT / "libs.tech/librelane/config.tcl"
TRACKS = KIT / "libs.tech/librelane/sg13g2_stdcell/tracks.info"
RCX_RULES = VIEWS / "IHP_rcx_patterns.rules"
LAYER_MAP = VIEWS / "sg13g2.map"
CELL_GDS = STDCELL / "gds/sg13g2_stdcell.gds"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

HOLD_PATTERN = re.compile(r"sg13g2_dlygate")
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_MIN_DRIVE = 4
HERE = Path(__file__).resolve().parent


# LIBERTY

def read_cells(path):
    cells = {}
    cell = pin = None
    depth = 0
    for line in path.open():
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")\s]+)', text)
        if match and depth == 1:
            cell = {"name": match.group(1), "area": 0.0, "dont_use": False, "pins": {},
                    "ff": False, "latch": False, "three_state": False}
            cells[cell["name"]] = cell
        elif cell and depth == 2:
            if text.startswith("area"):
                cell["area"] = float(text.split(":")[1].strip(" ;"))
            elif text.startswith("dont_use") and "true" in text:
                cell["dont_use"] = True
            elif re.match(r"ff\s*\(", text):
                cell["ff"] = True
            elif re.match(r"latch\s*\(", text):
                cell["latch"] = True
            elif match := re.match(r'pin\s*\(\s*"?([^")\s]+)', text):
                pin = cell["pins"].setdefault(match.group(1), {})
        elif cell and pin is not None and depth == 3:
            if match := re.match(r'(function|direction|three_state)\s*:\s*"?([^";]+)', text):
                pin[match.group(1)] = match.group(2).strip()
                if match.group(1) == "three_state":
                    cell["three_state"] = True
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            cell = None
        if depth <= 2:
            pin = None
    return cells


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def output_function(cell):
    outputs = [p for p in cell["pins"].values() if p.get("direction") == "output"]
    return outputs[0].get("function", "") if len(outputs) == 1 else ""


def classify(cells):
    lists = {"hold": [], "plain_flops": [], "scan_flops": [], "latches": [], "lockup": [],
             "plain_gates": [], "three_state": [], "clock_buffers": [], "clock_inverters": []}
    for name, cell in sorted(cells.items()):
        pins = cell["pins"]
        function = output_function(cell)
        inputs = [p for p, attrs in pins.items() if attrs.get("direction") == "input"]
        if HOLD_PATTERN.search(name):
            lists["hold"].append(name)
        elif cell["ff"]:
            lists["scan_flops" if "SCE" in pins else "plain_flops"].append(name)
        elif cell["latch"]:
            lists["latches"].append(name)
            if "RESET_B" in pins and name.startswith("sg13g2_dllrq"):
                lists["lockup"].append(name)
        elif "GCLK" in pins:
            if "SCE" not in pins:
                lists["plain_gates"].append(name)
        elif cell["three_state"]:
            lists["three_state"].append(name)
        elif len(inputs) == 1 and function.strip("()") == inputs[0] and drive(name) >= CLOCK_MIN_DRIVE:
            lists["clock_buffers"].append(name)
        elif len(inputs) == 1 and function.replace(" ", "") in (f"!{inputs[0]}", f"!({inputs[0]})") \
                and drive(name) >= CLOCK_MIN_DRIVE:
            lists["clock_inverters"].append(name)
    if CLOCK_GATE not in cells:
        sys.exit(f"kit.py: {CLOCK_GATE} is not in the library")
    for key in ("hold", "scan_flops", "clock_buffers", "clock_inverters", "lockup"):
        if not lists[key]:
            sys.exit(f"kit.py: found no {key.replace('_', ' ')} in the library")
    return lists


# WIRE RC

def read_lef_layers(path):
    layers = {}
    layer = None
    for line in path.open():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = {"name": words[1], "type": None}
            layers[words[1]] = layer
        elif layer and words[:1] == ["END"] and words[1:2] == [layer["name"]]:
            layer = None
        elif layer and len(words) >= 2:
            key = words[0]
            if key == "TYPE":
                layer["type"] = words[1]
            elif key == "DIRECTION":
                layer["direction"] = words[1]
            elif key == "WIDTH" and len(words) == 3 and "width" not in layer:
                layer["width"] = float(words[1])
            elif key == "PITCH" and "pitch" not in layer:
                layer["pitch"] = float(words[1])
            elif key == "RESISTANCE" and words[1] == "RPERSQ":
                layer["rpersq"] = float(words[2])
            elif key == "RESISTANCE" and len(words) == 3:
                layer["via_res"] = float(words[1])
            elif key == "CAPACITANCE" and words[1] == "CPERSQDIST":
                layer["cpersq"] = float(words[2])
            elif key == "EDGECAPACITANCE":
                layer["edgecap"] = float(words[1])
    return layers


def read_fitted_rc(path):
    fitted = {}
    pattern = re.compile(r'^dict set ::env\((LAYERS_RC|VIAS_R)\) "\*" (\S+) (res|cap) (\S+)')
    for line in path.open():
        match = pattern.match(line.strip())
        if match:
            fitted.setdefault(match.group(2), {})[match.group(3)] = float(match.group(4))
    return fitted


def kit_rc_rows(layers, fitted):
    rows = []
    for name, layer in layers.items():
        if layer["type"] == "ROUTING" and "width" in layer:
            width = layer["width"]
            lef_res = layer["rpersq"] / width
            lef_cap = (layer["cpersq"] * width + 2 * layer["edgecap"]) * 1e3
            fit = fitted.get(name, {})
            rows.append([name, "routing", f"{lef_res:.4g}", f"{lef_cap:.4g}",
                         f"{fit['res'] * 1e3:.4g}" if "res" in fit else "",
                         f"{fit['cap'] * 1e3:.4g}" if "cap" in fit else ""])
        elif layer["type"] == "CUT" and "via_res" in layer:
            fit = fitted.get(name, {})
            rows.append([name, "cut", f"{layer['via_res']:.4g}", "",
                         f"{fit['res'] * 1e3:.4g}" if "res" in fit else "", ""])
    return rows


def read_table(path):
    lines = [line for line in path.open() if line.strip() and not line.lstrip().startswith("#")]
    return list(csv.DictReader(lines))


# Capacitance of each corner against the table's nominal figures. The kit's
# extraction rules are nominal only, and sign-off scales their capacitance by
# these factors, so the estimates do the same. A session without corners has
# read the slow Liberty alone and takes the slow factor.
CAP_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def layer_rc_tcl(table, layers):
    values = []
    signal = []
    clock = []
    for row in table:
        name = row["layer"]
        if name not in layers:
            sys.exit(f"kit.py: layer {name} of layer_rc.csv is not in the technology LEF")
        res = float(row["res_ohm"]) / 1e3
        if layers[name]["type"] == "CUT":
            values.append(f"    set_layer_rc -via {name} -resistance {res:.6g} {{*}}$args")
            continue
        cap = float(row["cap_ff_per_um"]) / 1e3
        values.append(f"    set_layer_rc -layer {name} -resistance {res:.6g} "
                      f"-capacitance [expr {{{cap:.6g} * $scale}}] {{*}}$args")
        if "signal" in row["use"]:
            signal.append(name)
        if "clock" in row["use"]:
            clock.append(name)
    scales = " ".join(f"{corner} {scale}" for corner, scale in CAP_SCALE.items())
    return [
        "# Written by flow/setup/kit.py from flow/setup/layer_rc.csv.",
        "proc set_table_rc {scale args} {",
        *values,
        "}",
        f"set cap_scale {{{scales}}}",
        "if {[info exists ::corners]} {",
        "    foreach corner $::corners {",
        "        set_table_rc [dict get $cap_scale $corner] -corner $corner",
        f"        set_wire_rc -signal -layers {{{' '.join(signal)}}} -corner $corner",
        f"        set_wire_rc -clock -layers {{{' '.join(clock)}}} -corner $corner",
        "    }",
        "} else {",
        "    set_table_rc [dict get $cap_scale slow]",
        f"    set_wire_rc -signal -layers {{{' '.join(signal)}}}",
        f"    set_wire_rc -clock -layers {{{' '.join(clock)}}}",
        "}",
    ]


# TRACKS

def tracks_tcl(path):
    grid = {}
    for line in path.open():
        words = line.split()
        if len(words) == 4:
            grid.setdefault(words[0], {})[words[1]] = (float(words[2]), float(words[3]))
    out = []
    for layer, axes in grid.items():
        (x_offset, x_pitch), (y_offset, y_pitch) = axes["X"], axes["Y"]
        out.append(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} "
                   f"-y_offset {y_offset} -y_pitch {y_pitch}")
    return out


# MARGINS

def margins_tcl(table):
    out = []
    for row in table:
        for kind in ("setup", "hold"):
            value = float(row[f"{kind}_ns"])
            if value < 0:
                sys.exit(f"kit.py: negative {kind} margin for {row['stage']}")
            out.append(f"set margin({row['stage']},{kind}) {value}")
    return out


# OUTPUT

def tcl_list(names):
    return "{" + " ".join(names) + "}"


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/setup")
    parser.add_argument("--inputs", action="store_true", help="list the kit files read, and stop")
    parser.add_argument("--layer-rc", default=str(HERE / "layer_rc.csv"), help="the block's layer table")
    parser.add_argument("--margins", default=str(HERE / "margins.csv"), help="the block's stage margins")
    args = parser.parse_args()

    libs = {corner: STDCELL / f"lib/sg13g2_stdcell_{suffix}.lib" for corner, suffix in CORNERS.items()}
    macro_libs = {corner: [SRAM / f"lib/{m}_{suffix}.lib" for m in MACROS]
                  for corner, suffix in SRAM_CORNERS.items()}
    macro_lefs = [VIEWS / f"lef/{m}.lef" for m in MACROS]
    macro_gds = [SRAM / f"gds/{m}.gds" for m in MACROS]
    kit_files = [TECH_LEF, CELL_LEF, FITTED_RC, TRACKS, RCX_RULES, LAYER_MAP, CELL_GDS, *libs.values(),
                 *macro_lefs, *macro_gds, *[p for paths in macro_libs.values() for p in paths]]
    for path in kit_files:
        if not path.is_file():
            sys.exit(f"kit.py: missing kit file {path}")
    if args.inputs:
        print(" ".join(str(p) for p in kit_files))
        return
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = read_cells(libs["slow"])
    lists = classify(cells)

    # Synthesis and repair use scan flops and the scan clock gate alone. The delay
    # cells stay barred until hold repair, which frees them by name.
    dont_use = sorted(set(lists["hold"] + lists["plain_flops"] + lists["latches"]
                          + lists["plain_gates"] + lists["three_state"]
                          + [n for n, c in cells.items() if c["dont_use"] and n != CLOCK_GATE]))
    clock_cells = lists["clock_buffers"] + lists["clock_inverters"] + [CLOCK_GATE]

    for key, names in [("dont_use", dont_use), ("hold_cells", lists["hold"]),
                       ("clock_cells", clock_cells), ("scan_flops", lists["scan_flops"])]:
        write(out / f"{key}.txt", names)

    write(out / "kit.tcl", [
        f"set kit_root {KIT}",
        f"set views {VIEWS}",
        f"set tech_lef {TECH_LEF}",
        f"set cell_lef {CELL_LEF}",
        f"set macro_lefs {tcl_list(map(str, macro_lefs))}",
        f"set cell_gds {CELL_GDS}",
        f"set macro_gds {tcl_list(map(str, macro_gds))}",
        f"set layer_map {LAYER_MAP}",
        f"set rcx_rules {RCX_RULES}",
        *[f"set liberty({corner}) {tcl_list([str(libs[corner]), *map(str, macro_libs[corner])])}"
          for corner in CORNERS],
        f"set dont_use_cells {tcl_list(dont_use)}",
        f"set hold_cells {tcl_list(lists['hold'])}",
        f"set clock_buffers {tcl_list(lists['clock_buffers'])}",
        f"set clock_inverters {tcl_list(lists['clock_inverters'])}",
        f"set clock_gate_cell {CLOCK_GATE}",
        f"set lockup_cell {lists['lockup'][0]}",
        f"set macro_cells {tcl_list(MACROS)}",
    ])

    with (out / "cell_area.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "area_um2"])
        writer.writerows([name, cell["area"]] for name, cell in sorted(cells.items()))

    write(out / "tracks.tcl", tracks_tcl(TRACKS))

    layers = read_lef_layers(TECH_LEF)
    with (out / "kit_rc.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "type", "lef_res_ohm", "lef_cap_ff_per_um",
                         "fitted_res_ohm", "fitted_cap_ff_per_um"])
        writer.writerows(kit_rc_rows(layers, read_fitted_rc(FITTED_RC)))

    write(out / "layer_rc.tcl", layer_rc_tcl(read_table(Path(args.layer_rc)), layers))
    write(out / "margins.tcl", margins_tcl(read_table(Path(args.margins))))
    print(f"kit.py: {len(cells)} cells, {len(dont_use)} barred, {len(clock_cells)} clock cells, "
          f"{len(lists['hold'])} hold cells; tables written to {out}")


if __name__ == "__main__":
    main()
