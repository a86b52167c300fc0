# ----------------------------------------------------------------------------
# fit_layer_rc.py  Per-layer wire and via RC fitted to extraction
# ----------------------------------------------------------------------------
# Usage: [FIT_DB=file] [FIT_SPEF_DIR=folder] [FIT_RUN=name] [FIT_TABLE=file]
#        [FIT_REPORT=file] [FIT_NETS=file]
#        openroad -python -no_splash -exit scripts/fit_layer_rc.py

import os
import re
import sys

import numpy
import odb

database = os.environ.get("FIT_DB", "build/flow/final.odb")
spef_dir = os.environ.get("FIT_SPEF_DIR", "build/signoff/full/parasitics")
run_name = os.environ.get("FIT_RUN", "route_03")
table_file = os.environ.get("FIT_TABLE", "flow/layer_rc.tcl")
report_file = os.environ.get("FIT_REPORT", "build/rcfit/fit.rpt")
nets_file = os.environ.get("FIT_NETS", "")

corners = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
layers = ["met1", "met2", "met3", "met4", "met5"]
cuts = ["mcon", "via", "via2", "via3", "via4"]
net_floor_ff = 20.0
tolerance = 0.10

# ----------------------------------------------------------------------------
# Routed lengths and cuts of each net
# ----------------------------------------------------------------------------


def plain(name):
    return name.replace("\\", "")


def via_cut_layers(via):
    return [box.getTechLayer().getName() for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]


db = odb.dbDatabase.create()
db = odb.read_db(db, database)
if db is None or db.getChip() is None:
    sys.exit(f"fit_layer_rc: cannot read {database}")
block = db.getChip().getBlock()
scale = float(block.getDbUnitsPerMicron())

routed = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    length = dict.fromkeys(layers + ["li1"], 0.0)
    count = dict.fromkeys(cuts + ["licon"], 0)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        x, y = path.point.x(), path.point.y()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                for cut in via_cut_layers(via):
                    count[cut] = count.get(cut, 0) + 1
            else:
                name = shape.layer.getName()
                length[name] = length.get(name, 0.0) + (abs(shape.point.x() - x) + abs(shape.point.y() - y)) / scale
            x, y = shape.point.x(), shape.point.y()
    pins = sum(1 for term in net.getITerms() if term.getSigType() not in ("POWER", "GROUND")) + len(net.getBTerms())
    routed[plain(net.getName())] = (length, count, pins, net.getSigType() == "CLOCK")

if not routed:
    sys.exit(f"fit_layer_rc: no routed net in {database}")

# ----------------------------------------------------------------------------
# Extracted totals
# ----------------------------------------------------------------------------


def spef_totals(path):
    units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
    names = {}
    totals = {}
    c_scale = r_scale = 1.0
    net = None
    in_res = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * units[unit.upper()] * 1e3
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = plain(names.get(name, name))
                totals[net] = [float(total) * c_scale, 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                net = None
                in_res = False
            elif line.startswith("*") and net is None:
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
            elif in_res and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3]) * r_scale
                elif fields:
                    sys.exit(f"fit_layer_rc: unread resistor line in {path}: {line.strip()}")
    return totals


# ----------------------------------------------------------------------------
# Least squares on each corner
# ----------------------------------------------------------------------------

# Rows are divided by the extracted figure, so that the fit minimises the
# relative error that the correlation target is written in. No intercept,
# since a net with no wire has no wire RC.
def relative_fit(columns, target):
    weights = 1.0 / target
    solution, *_ = numpy.linalg.lstsq(columns * weights[:, None], numpy.ones_like(target), rcond=None)
    return solution


def spread(estimate, target):
    ratio = estimate / target
    return {"within": float(numpy.mean(numpy.abs(ratio - 1.0) <= tolerance)),
            "median": float(numpy.median(ratio)),
            "p05": float(numpy.percentile(ratio, 5)),
            "p95": float(numpy.percentile(ratio, 95))}


results = {}
for corner, corner_name in corners.items():
    spef = os.path.join(spef_dir, corner_name + ".spef")
    if not os.path.exists(spef):
        sys.exit(f"fit_layer_rc: {spef} does not exist")
    extracted = spef_totals(spef)
    names = sorted(net for net in extracted if net in routed and extracted[net][0] > net_floor_ff)
    missing = sum(1 for net in extracted if extracted[net][0] > net_floor_ff and net not in routed)
    if len(names) < 1000:
        sys.exit(f"fit_layer_rc: {corner_name} has {len(names)} routed nets over {net_floor_ff} fF to fit")

    lengths = numpy.array([[routed[net][0][layer] for layer in layers] for net in names])
    counts = numpy.array([[routed[net][1][cut] for cut in cuts] for net in names], dtype=float)
    pins = numpy.array([routed[net][2] for net in names], dtype=float)
    clock = numpy.array([routed[net][3] for net in names])
    c_target = numpy.array([extracted[net][0] for net in names])
    r_target = numpy.array([extracted[net][1] for net in names])

    # Drop layers that no fitted net uses, so the system stays full rank
    used = [index for index, layer in enumerate(layers) if lengths[:, index].sum() > 0]
    used_cuts = [index for index, cut in enumerate(cuts) if counts[:, index].sum() > 0]

    c_fit = relative_fit(lengths[:, used], c_target)
    c_pin_fit = relative_fit(numpy.column_stack([lengths[:, used], pins]), c_target)
    r_fit = relative_fit(numpy.column_stack([lengths[:, used], counts[:, used_cuts]]), r_target)

    c_estimate = lengths[:, used] @ c_fit
    c_pin_estimate = numpy.column_stack([lengths[:, used], pins]) @ c_pin_fit
    r_estimate = numpy.column_stack([lengths[:, used], counts[:, used_cuts]]) @ r_fit

    layer_c = dict.fromkeys(layers, None)
    layer_r = dict.fromkeys(layers, None)
    via_r = dict.fromkeys(cuts, None)
    for position, index in enumerate(used):
        layer_c[layers[index]] = c_fit[position]
        layer_r[layers[index]] = r_fit[position]
    for position, index in enumerate(used_cuts):
        via_r[cuts[index]] = r_fit[len(used) + position]

    # Wire RC for the placement estimate, weighted by each direction's
    # routed length on the fitted nets
    wire = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        totals = lengths[chosen].sum(axis=0) if chosen.any() else lengths.sum(axis=0)
        for direction, members in (("h", ["met1", "met3", "met5"]), ("v", ["met2", "met4"])):
            members = [layer for layer in members if layer_c[layer] is not None]
            weight = sum(totals[layers.index(layer)] for layer in members)
            wire[kind, direction] = (
                sum(totals[layers.index(layer)] * layer_r[layer] for layer in members) / weight,
                sum(totals[layers.index(layer)] * layer_c[layer] for layer in members) / weight)

    results[corner] = {
        "name": corner_name, "nets": len(names), "missing": missing, "clock_nets": int(clock.sum()),
        "layer_c": layer_c, "layer_r": layer_r, "via_r": via_r, "wire": wire,
        "pin_c": c_pin_fit[-1], "pin_layer_c": dict(zip([layers[i] for i in used], c_pin_fit[:-1])),
        "c": spread(c_estimate, c_target), "c_pin": spread(c_pin_estimate, c_target),
        "r": spread(r_estimate, r_target),
        "both": float(numpy.mean((numpy.abs(c_estimate / c_target - 1) <= tolerance)
                                 & (numpy.abs(r_estimate / r_target - 1) <= tolerance))),
        "mix": lengths.sum(axis=0) / lengths.sum(),
    }

    if nets_file:
        with open(nets_file.replace("CORNER", corner_name), "w") as out:
            out.write("net\tclock\tpins\t" + "\t".join(layers + ["li1"] + cuts + ["licon"])
                      + "\textracted_ff\textracted_ohm\tfitted_ff\tfitted_ohm\n")
            for row, net in enumerate(names):
                length, count, pin_count, is_clock = routed[net]
                out.write("\t".join([net, str(int(is_clock)), str(pin_count)]
                                    + [f"{length[layer]:.3f}" for layer in layers + ["li1"]]
                                    + [str(count[cut]) for cut in cuts + ["licon"]]
                                    + [f"{c_target[row]:.3f}", f"{r_target[row]:.2f}",
                                       f"{c_estimate[row]:.3f}", f"{r_estimate[row]:.2f}"]) + "\n")

# ----------------------------------------------------------------------------
# Table for make_tech.tcl
# ----------------------------------------------------------------------------

# Units as set_layer_rc takes them from the Liberty: kohm and pF a micron,
# kohm a cut
lines = ["# " + "-" * 76,
         "# layer_rc.tcl  Layer and via RC fitted to extraction of the block",
         "# " + "-" * 76,
         "# Generated by scripts/fit_layer_rc.py from run " + run_name + ", " + database,
         "# against the sign-off extraction in " + spef_dir + ". Do not edit.",
         "",
         "# corner layer resistance_kohm_um capacitance_pf_um",
         "set fitted_layer_rc {"]
for corner, result in results.items():
    for layer in layers:
        if result["layer_c"][layer] is not None:
            lines.append(f"    {corner:<5} {layer:<5} {result['layer_r'][layer] * 1e-3:.4e} {result['layer_c'][layer] * 1e-3:.4e}")
lines += ["}", "", "# corner cut resistance_kohm", "set fitted_via_rc {"]
for corner, result in results.items():
    for cut in cuts:
        if result["via_r"][cut] is not None:
            lines.append(f"    {corner:<5} {cut:<5} {result['via_r'][cut] * 1e-3:.4e}")
lines += ["}", "", "# corner net direction resistance_kohm_um capacitance_pf_um", "set fitted_wire_rc {"]
for corner, result in results.items():
    for (kind, direction), (resistance, capacitance) in result["wire"].items():
        lines.append(f"    {corner:<5} {kind:<6} {direction} {resistance * 1e-3:.4e} {capacitance * 1e-3:.4e}")
lines += ["}", "", "# Share of the fitted nets within 10% of extraction on routed lengths"]
for corner, result in results.items():
    lines.append(f"# {result['name']}  {result['nets']} nets over {net_floor_ff:.0f} fF  C {100 * result['c']['within']:.1f}%"
                 f"  R {100 * result['r']['within']:.1f}%  both {100 * result['both']:.1f}%")
lines.append("")
with open(table_file, "w") as out:
    out.write("\n".join(lines))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report = [f"Layer RC fit on {database}, {len(routed)} routed nets", ""]
for corner, result in results.items():
    report.append(f"{result['name']}: {result['nets']} nets over {net_floor_ff:.0f} fF "
                  f"({result['clock_nets']} clock, {result['missing']} extracted nets not routed)")
    report.append(f"  {'layer':<6} {'share':>7} {'ohm/um':>9} {'fF/um':>9} {'fF/um+pin':>10}")
    for index, layer in enumerate(layers):
        if result["layer_c"][layer] is None:
            continue
        report.append(f"  {layer:<6} {result['mix'][index]:>7.3f} {result['layer_r'][layer]:>9.4f} "
                      f"{result['layer_c'][layer]:>9.4f} {result['pin_layer_c'][layer]:>10.4f}")
    report.append(f"  pin term {result['pin_c']:.3f} fF")
    for cut in cuts:
        if result["via_r"][cut] is not None:
            report.append(f"  {cut:<6} {result['via_r'][cut]:>9.3f} ohm")
    for (kind, direction), (resistance, capacitance) in result["wire"].items():
        report.append(f"  wire {kind:<6} {direction} {resistance:.4f} ohm/um {capacitance:.4f} fF/um")
    for label, key in (("C, lengths", "c"), ("C, lengths and pins", "c_pin"), ("R, lengths and cuts", "r")):
        figure = result[key]
        report.append(f"  {label:<22} within 10% {100 * figure['within']:5.1f}%  median {figure['median']:.3f}"
                      f"  5-95% {figure['p05']:.3f} to {figure['p95']:.3f}")
    report.append(f"  R and C both within 10% {100 * result['both']:.1f}%")
    report.append("")
os.makedirs(os.path.dirname(report_file) or ".", exist_ok=True)
with open(report_file, "w") as out:
    out.write("\n".join(report))
print("\n".join(report))
print(f"fit_layer_rc: table in {table_file}, report in {report_file}")
