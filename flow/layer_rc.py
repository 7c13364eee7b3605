#!/usr/bin/env python3
import argparse
import csv
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_RC = FLOW_HOME / "platforms/ihp-sg13g2/setRC.tcl"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2/libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef"
MACRO_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LIBS = {
    "slow": [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             KIT / f"sg13g2_sram/lib/{MACRO_MASTER}_slow_1p08V_125C.lib"],
    "fast": [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
             KIT / f"sg13g2_sram/lib/{MACRO_MASTER}_fast_1p32V_m55C.lib"],
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SPREAD = {"slow": 1.12, "fast": 0.88}
OVER_MACROS = ["Metal5", "TopMetal1"]

DEFAULT_DB = ROOT / "build/sce/route.odb"
DEFAULT_SPEF = ROOT / "build/signoff/parasitics/typ_1p20V_25C.spef"
DEFAULT_SLOW_SPEF = ROOT / "build/signoff/parasitics/slow_1p08V_125C.spef"
DEFAULT_WORK = ROOT / "build/layer_rc"
OUTPUT = ROOT / "flow/layer_rc.tcl"

# fit acceptance, on nets of at least LONG_NET um
LONG_NET = 100.0
MAX_MEDIAN_ERROR = 0.10
MAX_SPREAD_ERROR = 0.25
MIN_MATCHED = 0.99


class RcError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


# routed lengths from the database, run inside openroad -python

def dump_wires(database_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(database_path))
    block = database.getChip().getBlock()
    per_um = block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    macros = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in macros]

    def over_macros(start, end):
        (x1, y1), (x2, y2) = sorted([start, end])
        covered = 0
        for left, bottom, right, top in macros:
            if y1 == y2 and bottom <= y1 <= top:
                covered += max(0, min(x2, right) - max(x1, left))
            elif x1 == x2 and left <= x1 <= right:
                covered += max(0, min(y2, top) - max(y1, bottom))
        return covered

    columns = ["net", "type"] + [f"{layer}_channel" for layer in LAYERS] + [f"{layer}_macro" for layer in LAYERS] + VIAS
    with open(out_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns)
        for net in block.getNets():
            kind = net.getSigType()
            wire = net.getWire()
            if kind not in ("SIGNAL", "CLOCK") or wire is None:
                continue
            row = dict.fromkeys(columns[2:], 0)
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                previous = (path.point.x(), path.point.y())
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    point = (shape.point.x(), shape.point.y())
                    if shape.shape.isVia():
                        via = shape.shape.getTechVia() or shape.shape.getVia()
                        for box in via.getBoxes():
                            if box.getTechLayer().getType() == "CUT":
                                row[box.getTechLayer().getName()] += 1
                    else:
                        layer = shape.shape.getTechLayer().getName()
                        length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        covered = over_macros(previous, point)
                        row[f"{layer}_channel"] += (length - covered) / per_um
                        row[f"{layer}_macro"] += covered / per_um
                    previous = point
            writer.writerow([plain(net.getName()), kind.lower()] + [round(row[name], 3) for name in columns[2:]])


def read_wires(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise RcError(f"{path} lists no routed net")
    for row in rows:
        for key in row:
            if key not in ("net", "type"):
                row[key] = float(row[key])
    return rows


def run_wires(database_path, out_path):
    if not Path(database_path).is_file():
        raise RcError(f"no database {database_path}")
    command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit", str(Path(__file__).resolve()),
               "wires", "--db", str(database_path), "--out", str(out_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not Path(out_path).is_file():
        raise RcError(f"wire dump failed:\n{result.stdout}{result.stderr}")


# spef totals per net

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total wire capacitance (fF) and summed resistance (ohm) per net, and the nets whose RC tree misses a pin."""
    if not Path(path).is_file():
        raise RcError(f"no SPEF {path}")
    names = {}
    nets = {}
    open_nets = set()
    scale = {}
    section = None
    net = None
    name = None
    pins = set()
    nodes = set()
    with open(path) as stream:
        for line_number, text in enumerate(stream, 1):
            fields = text.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise RcError(f"{path}:{line_number}: unit not understood: {text.strip()}")
                scale[keyword] = float(fields[1]) * UNITS[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if "*C_UNIT" not in scale or "*R_UNIT" not in scale:
                    raise RcError(f"{path}: no C_UNIT or R_UNIT before the first net")
                name = plain(names.get(fields[1], fields[1]))
                net = nets[name] = [float(fields[2]) * scale["*C_UNIT"], 0.0]
                pins = set()
                nodes = set()
                section = "net"
            elif keyword == "*RES":
                section = "res"
            elif keyword in ("*CONN", "*CAP"):
                section = keyword
            elif keyword == "*END":
                if len(pins) > 1 and pins - nodes:
                    open_nets.add(name)
                section = None
                net = None
            elif section == "names":
                names[keyword] = fields[1]
            elif section == "*CONN" and keyword in ("*I", "*P"):
                pins.add(fields[1])
            elif section == "res":
                if len(fields) != 4:
                    raise RcError(f"{path}:{line_number}: resistor not understood: {text.strip()}")
                net[1] += float(fields[3]) * scale["*R_UNIT"]
                nodes.update(fields[1:3])
    if not nets:
        raise RcError(f"{path} holds no net")
    return nets, scale, open_nets


def lef_cut_resistance(path):
    """RESISTANCE of each cut layer in the tech LEF (ohm per cut)."""
    values = {}
    layer = None
    with open(path) as stream:
        for text in stream:
            fields = text.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2 and layer is None:
                layer = fields[1]
            elif fields[0] == "END" and len(fields) >= 2 and fields[1] == layer:
                layer = None
            elif layer in VIAS and fields[0] == "RESISTANCE" and len(fields) == 2:
                values[layer] = float(fields[1])
    missing = [via for via in VIAS if via not in values]
    if missing:
        raise RcError(f"{path} gives no resistance for {', '.join(missing)}")
    return values


# least squares per layer

def solve(rows, terms, target):
    import numpy

    matrix = numpy.array([[sum(row[column] for column in columns) for columns in terms.values()] for row in rows])
    values = numpy.array(target)
    used = matrix.sum(axis=0) > 0
    solution = numpy.zeros(len(terms))
    solution[used] = numpy.linalg.lstsq(matrix[:, used], values, rcond=None)[0]
    return dict(zip(terms, solution)), matrix @ solution, dict(zip(terms, matrix.sum(axis=0)))


def residuals(predicted, measured, lengths):
    import numpy

    long = numpy.array(lengths) >= LONG_NET
    error = numpy.abs(numpy.array(predicted) / numpy.array(measured) - 1)[long]
    return int(long.sum()), float(numpy.median(error)), float(numpy.percentile(error, 90))


def fit(rows, spef):
    routed = [row for row in rows if total_length(row) > 0]
    matched = [row for row in routed if row["net"] in spef]
    if len(matched) < MIN_MATCHED * len(routed):
        raise RcError(f"only {len(matched)} of {len(routed)} routed nets are in the SPEF, so the SPEF is not of this layout")
    capacitance = [spef[row["net"]][0] for row in matched]
    resistance = [spef[row["net"]][1] for row in matched]
    lengths = [total_length(row) for row in matched]

    whole = {layer: [f"{layer}_channel", f"{layer}_macro"] for layer in LAYERS}
    split = {}
    for layer in LAYERS:
        if layer in OVER_MACROS:
            split[f"{layer} channel"] = [f"{layer}_channel"]
            split[f"{layer} macros"] = [f"{layer}_macro"]
        else:
            split[layer] = whole[layer]
    vias = {via: [via] for via in VIAS}

    result = {"nets": len(matched), "routed": len(routed)}
    result["c_whole"], predicted, _ = solve(matched, whole, capacitance)
    result["c_whole_residual"] = residuals(predicted, capacitance, lengths)
    result["c_split"], predicted, result["usage_split"] = solve(matched, split, capacitance)
    result["c_split_residual"] = residuals(predicted, capacitance, lengths)
    result["r_split"], predicted, _ = solve(matched, {**split, **vias}, resistance)
    result["r_split_residual"] = residuals(predicted, resistance, lengths)

    for kind in ("signal", "clock"):
        for scope, shortest in (("all", 0.0), ("long", LONG_NET)):
            subset = [index for index, row in enumerate(matched) if row["type"] == kind and lengths[index] >= shortest]
            length = sum(lengths[index] for index in subset)
            result[kind, scope] = (sum(resistance[index] for index in subset) / length,
                                   sum(capacitance[index] for index in subset) / length, length, len(subset))
    return result


def total_length(row):
    return sum(row[f"{layer}_{region}"] for layer in LAYERS for region in ("channel", "macro"))


def choose(result, cuts):
    """Per-layer values for set_layer_rc, with a note for each that is not a plain fit."""
    chosen = {}
    notes = {}
    resistance = result["r_split"]
    capacitance = result["c_split"]
    usage = result["usage_split"]
    places = {"channel": "outside the macros", "macros": "over the macros"}
    for layer in LAYERS:
        if layer in OVER_MACROS:
            measured = [name for name in (f"{layer} channel", f"{layer} macros") if usage[name] > 0]
            if not measured:
                continue
            # the larger capacitance of the two regions is kept, so repair before routing errs on the safe side
            pick = max(measured, key=lambda name: capacitance[name])
            chosen[layer] = (resistance[pick], capacitance[pick])
            if len(measured) == 2:
                other = next(name for name in measured if name != pick)
                notes[layer] = (f"{layer} takes its value {places[pick.split()[1]]}, the larger one, since wires "
                                f"{places[other.split()[1]]} measure {capacitance[other]:.3f} fF/um")
        elif usage[layer] > 0:
            chosen[layer] = (resistance[layer], capacitance[layer])
    for layer in LAYERS:
        if layer not in chosen:
            neighbour = next(name for name in LAYERS[LAYERS.index(layer):] if name in chosen)
            chosen[layer] = chosen[neighbour]
            notes[layer] = f"{layer} carries no routed wire in that layout, so it takes the {neighbour} values"
    vias = {}
    for via in VIAS:
        if resistance[via] > 0:
            vias[via] = resistance[via]
        else:
            vias[via] = cuts[via]
            notes[via] = f"{via} has no via in that layout, so it takes the tech LEF value"
    for name, value in list(chosen.items()) + [(via, (ohms, 1.0)) for via, ohms in vias.items()]:
        if min(value) <= 0:
            raise RcError(f"fit gives {name} a value of zero or less: {value}")
    return chosen, vias, notes


def check(result):
    failures = []
    for name, label in (("c_split_residual", "capacitance"), ("r_split_residual", "resistance")):
        count, median, spread = result[name]
        if count == 0:
            failures.append(f"{label}: no net of {LONG_NET:g} um or more")
        elif median > MAX_MEDIAN_ERROR or spread > MAX_SPREAD_ERROR:
            failures.append(f"{label}: median error {median:.1%}, 90th percentile {spread:.1%} on {count} nets "
                            f"(at most {MAX_MEDIAN_ERROR:.0%} and {MAX_SPREAD_ERROR:.0%})")
    if failures:
        raise RcError("fit does not hold:\n  " + "\n  ".join(failures))


def platform_values(path):
    """Layer values of an RC script in the design's units (kohm and pF per um), as ohm/um and fF/um."""
    wires = {}
    vias = {}
    average = {}
    with open(path) as stream:
        for text in stream:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            options = dict(zip(fields[1::2], fields[2::2]))
            if fields[0] == "set_layer_rc" and "-layer" in options:
                wires[options["-layer"]] = (float(options["-resistance"]) * 1e3, float(options["-capacitance"]) * 1e3)
            elif fields[0] == "set_layer_rc" and "-via" in options:
                vias[options["-via"]] = float(options["-resistance"]) * 1e3
            elif fields[0] == "set_wire_rc":
                kind = fields[1].lstrip("-")
                options = dict(zip(fields[2::2], fields[3::2]))
                average[kind] = (float(options["-resistance"]) * 1e3, float(options["-capacitance"]) * 1e3)
    return wires, vias, average


def number(value):
    return f"{value:.4g}"


def report(result, chosen, vias, notes):
    platform_wires, platform_vias, platform_average = platform_values(PLATFORM_RC)
    print(f"nets fitted: {result['nets']} of {result['routed']} routed")
    for name, label in (("c_whole_residual", "C, one value per layer"), ("c_split_residual", "C, Metal5 and TopMetal1 split"),
                        ("r_split_residual", "R, with via terms")):
        count, median, spread = result[name]
        print(f"residual {label}: median {median:.1%}, 90th percentile {spread:.1%} on {count} nets of {LONG_NET:g} um or more")
    print()
    print(f"{'term':<20} {'length um':>11} {'R fit':>8} {'C fit':>8} {'C whole':>8}")
    for term, usage in result["usage_split"].items():
        layer = term.split()[0]
        print(f"{term:<20} {usage:>11.0f} {result['r_split'][term]:>8.4f} {result['c_split'][term]:>8.4f} "
              f"{result['c_whole'][layer]:>8.4f}")
    print()
    print(f"{'layer':<10} {'R platform':>10} {'R used':>8} {'C platform':>10} {'C used':>8}  ohm/um, fF/um")
    for layer in LAYERS:
        resistance, capacitance = (number(value) for value in platform_wires[layer]) if layer in platform_wires else "--"
        print(f"{layer:<10} {resistance:>10} {chosen[layer][0]:>8.4f} {capacitance:>10} {chosen[layer][1]:>8.4f}")
    for via in VIAS:
        print(f"{via:<10} {number(platform_vias[via]) if via in platform_vias else '-':>10} {vias[via]:>8.3f}  ohm")
    for kind in ("signal", "clock"):
        resistance, capacitance, length, count = result[kind, "long"]
        print(f"{kind:<10} {number(platform_average[kind][0]):>10} {resistance:>8.4f} {number(platform_average[kind][1]):>10} "
              f"{capacitance:>8.4f}  {count} nets of {LONG_NET:g} um or more, {length:.0f} um, vias included")
        resistance, capacitance, length, count = result[kind, "all"]
        print(f"{'':<10} {'':>10} {resistance:>8.4f} {'':>10} {capacitance:>8.4f}  all {count} nets, {length:.0f} um")
    for note in notes.values():
        print(note)


TCL = """\
# generated by flow/layer_rc.py from the routed database of @RUN@; rerun with: @COMMAND@

# nominal values fitted to sign-off's extraction, in ohm/um, ohm per via and fF/um
@NOTES@
set rc_wires {
@WIRES@
}
set rc_vias {
@VIAS@
}

# averages for estimates before global routing, from nets of @LONG@ um or more with their vias
# short nets are left out, since their pin vias inflate the resistance per um and their wire resistance hardly counts
set rc_signal {@SIGNAL@}
set rc_clock {@CLOCK@}

# design units
ord::ensure_units_initialized
set rc_ohms [expr {1e6 * [sta::unit_scale distance] / [sta::unit_scale resistance]}]
set rc_farads [expr {1e-9 * [sta::unit_scale distance] / [sta::unit_scale capacitance]}]
set rc_via_ohms [expr {1.0 / [sta::unit_scale resistance]}]

# sign-off's capacitance spread per corner
# the slow values go to every corner and to the database layers, so a session without corners gets them, and a fast
# corner then takes its own
foreach {rc_corner rc_spread} {@SPREAD@} {
  if {$rc_corner eq "slow"} {
    set rc_option {}
  } elseif {[sta::find_scene $rc_corner] ne "NULL"} {
    set rc_option [list -corner $rc_corner]
  } else {
    continue
  }
  foreach {rc_layer rc_resistance rc_capacitance} $rc_wires {
    set_layer_rc {*}$rc_option -layer $rc_layer -resistance [expr {$rc_resistance * $rc_ohms}] \\
      -capacitance [expr {$rc_capacitance * $rc_spread * $rc_farads}]
  }
  foreach {rc_via rc_resistance} $rc_vias {
    set_layer_rc {*}$rc_option -via $rc_via -resistance [expr {$rc_resistance * $rc_via_ohms}]
  }
  foreach rc_kind {signal clock} {
    lassign [set rc_$rc_kind] rc_resistance rc_capacitance
    set_wire_rc {*}$rc_option -$rc_kind -resistance [expr {$rc_resistance * $rc_ohms}] \\
      -capacitance [expr {$rc_capacitance * $rc_spread * $rc_farads}]
  }
}
"""


def write_tcl(path, run, command, result, chosen, vias, notes):
    text = TCL.replace("@NOTES@\n", "".join(f"# {note}\n" for note in notes.values()))
    fields = {
        "RUN": run,
        "COMMAND": command,
        "WIRES": "\n".join(f"  {layer:<10} {number(chosen[layer][0]):<8} {number(chosen[layer][1])}" for layer in LAYERS),
        "VIAS": "\n".join(f"  {via:<10} {number(vias[via])}" for via in VIAS),
        "LONG": f"{LONG_NET:g}",
        "SIGNAL": " ".join(number(value) for value in result["signal", "long"][:2]),
        "CLOCK": " ".join(number(value) for value in result["clock", "long"][:2]),
        "SPREAD": " ".join(f"{corner} {scale}" for corner, scale in SPREAD.items()),
    }
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    Path(path).write_text(text)


def measure(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    spef, scale, _ = read_spef(arguments.spef)
    if abs(scale["*C_UNIT"] - 1e3) > 1e-9:
        raise RcError(f"{arguments.spef} is not nominal (C_UNIT {scale['*C_UNIT'] / 1e3:g} PF)")
    wires = work / "wires.csv"
    run_wires(arguments.db, wires)
    result = fit(read_wires(wires), spef)
    chosen, vias, notes = choose(result, lef_cut_resistance(TECH_LEF))
    report(result, chosen, vias, notes)
    check(result)
    command = " ".join(["python3 flow/layer_rc.py measure", "--db", relative(arguments.db), "--spef", relative(arguments.spef),
                        "--run", shlex.quote(arguments.run)])
    write_tcl(arguments.out, arguments.run, command, result, chosen, vias, notes)
    print(f"\nwrote {relative(arguments.out)}")


# estimates against the extraction

ESTIMATE = r"""
set_thread_count $::env(RC_THREADS)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(RC_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RC_DB)
source $::env(RC_FILE)
set_routing_layers -signal Metal2-TopMetal1
estimate_parasitics -placement -spef_file $::env(RC_OUT)/placement.spef
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/global_route.spef
"""


def estimate(database, rc_file, out, threads):
    out.mkdir(parents=True, exist_ok=True)
    script = out / "estimate.tcl"
    script.write_text(ESTIMATE)
    environment = dict(os.environ, RC_THREADS=str(threads), RC_DB=str(database), RC_FILE=str(rc_file), RC_OUT=str(out),
                       RC_LIBS_SLOW=" ".join(map(str, LIBS["slow"])), RC_LIBS_FAST=" ".join(map(str, LIBS["fast"])))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    with open(out / "estimate.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    spefs = {f"{stage} {corner}": out / f"{stage}_{corner}.spef" for stage in ("placement", "global_route")
             for corner in ("slow", "fast")}
    missing = [str(path) for path in spefs.values() if not path.is_file()]
    if result.returncode != 0 or missing:
        raise RcError(f"estimate with {rc_file} failed, see {out / 'estimate.log'}")
    return {name: read_spef(path) for name, path in spefs.items()}


def ratio(estimated, extracted):
    return estimated / extracted if extracted else float("nan")


def compare(arguments):
    import numpy

    work = Path(arguments.work)
    extracted, scale, _ = read_spef(arguments.slow_spef)
    print(f"extracted: {relative(arguments.slow_spef)}, C_UNIT {scale['*C_UNIT'] / 1e3:g} PF")
    estimates = {"platform": estimate(arguments.db, PLATFORM_RC, work / "platform", arguments.threads),
                 "fitted": estimate(arguments.db, Path(arguments.rc).resolve(), work / "fitted", arguments.threads)}

    print("\ncorner check, total wire C fast over slow (sign-off 0.88 / 1.12 = 0.786)")
    for source, spefs in estimates.items():
        for stage in ("placement", "global_route"):
            slow = sum(value[0] for value in spefs[f"{stage} slow"][0].values())
            fast = sum(value[0] for value in spefs[f"{stage} fast"][0].values())
            print(f"  {source:<9} {stage:<13} {fast / slow:.3f}")

    open_trees = estimates["platform"]["global_route slow"][2] | estimates["fitted"]["global_route slow"][2]
    print(f"\n{len(open_trees)} nets whose global-route estimate misses a pin are left out of the ratios")
    columns = [(source, stage) for stage in ("placement", "global_route") for source in ("platform", "fitted")]
    large = [net for net, (capacitance, _) in extracted.items() if capacitance >= 100 and net not in open_trees]
    total = sum(value[0] for value in extracted.values())
    print(f"\nslow corner, estimate over extraction, {len(large)} nets of 100 fF or more")
    print(f"{'estimate':<24} {'C median':>9} {'C < 0.8':>8} {'R median':>9} {'R < 0.8':>8} {'all C':>7}")
    for source, stage in columns:
        nets = estimates[source][f"{stage} slow"][0]
        c_ratio = numpy.array([ratio(nets[net][0], extracted[net][0]) for net in large if net in nets])
        r_ratio = numpy.array([ratio(nets[net][1], extracted[net][1]) for net in large if net in nets])
        everything = sum(value[0] for value in nets.values()) / total
        print(f"{source + ' ' + stage:<24} {numpy.median(c_ratio):>9.2f} {int((c_ratio < 0.8).sum()):>8} "
              f"{numpy.median(r_ratio):>9.2f} {int((r_ratio < 0.8).sum()):>8} {everything:>7.2f}")

    def table(title, nets):
        print(f"\n{title}")
        print(f"{'net':<36} {'C ext':>6} " + " ".join(f"{'C ' + source[:4] + ' ' + stage[:2]:>10}" for source, stage in columns)
              + f" {'R ext':>6} " + " ".join(f"{'R ' + source[:4] + ' ' + stage[:2]:>10}" for source, stage in columns))
        for net in nets:
            values = [estimates[source][f"{stage} slow"][0].get(net, (float("nan"),) * 2) for source, stage in columns]
            print(f"{net[:36]:<36} {extracted[net][0]:>6.0f} " + " ".join(f"{value[0]:>10.0f}" for value in values)
                  + f" {extracted[net][1]:>6.0f} " + " ".join(f"{value[1]:>10.0f}" for value in values))

    table("twenty largest extracted C (fF, ohm; pl placement, gl global route)",
          sorted(extracted, key=lambda net: -extracted[net][0])[:20])
    before = estimates["platform"]["global_route slow"][0]
    worst = sorted((net for net in large if net in before), key=lambda net: before[net][0] / extracted[net][0])[:20]
    table("twenty worst ratios of the platform's global-route estimate among nets of 100 fF or more", worst)


def main():
    parser = argparse.ArgumentParser(description="layer resistance and capacitance from a routed layout and its extraction")
    commands = parser.add_subparsers(dest="command", required=True)
    wires = commands.add_parser("wires", help="routed length per layer (run under openroad -python)")
    wires.add_argument("--db", required=True)
    wires.add_argument("--out", required=True)
    fitting = commands.add_parser("measure", help="fit the layer values and write the Tcl")
    fitting.add_argument("--db", default=DEFAULT_DB)
    fitting.add_argument("--spef", default=DEFAULT_SPEF, help="nominal SPEF of the same layout")
    fitting.add_argument("--run", required=True, help="run that made the database, for the generated file's first line")
    fitting.add_argument("--work", default=DEFAULT_WORK)
    fitting.add_argument("--out", default=OUTPUT)
    comparing = commands.add_parser("compare", help="estimates with the platform's and the fitted values against extraction")
    comparing.add_argument("--db", default=DEFAULT_DB)
    comparing.add_argument("--slow-spef", default=DEFAULT_SLOW_SPEF)
    comparing.add_argument("--rc", default=OUTPUT)
    comparing.add_argument("--work", default=DEFAULT_WORK)
    comparing.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    arguments = parser.parse_args()
    try:
        if arguments.command == "wires":
            dump_wires(arguments.db, arguments.out)
        elif arguments.command == "measure":
            measure(arguments)
        else:
            compare(arguments)
    except RcError as error:
        print(f"layer_rc: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
