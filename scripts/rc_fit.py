#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_fit.py    per-layer wire RC fitted to an extraction
# ----------------------------------------------------------------------------
"""Fit each routing layer's resistance and capacitance per micron to the
extracted parasitics of a routed block, and write a layer RC file for the
flow's estimates.

    rc_fit.py --def 6_final.def --spef SS.spef --out layer_rc.tcl [--report fit.txt]
"""

import argparse
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]

# Resistance in ohm/um that the platform's estimates use. They absorb the
# vias of a typical route, which an estimate from guides doesn't count, so
# they stay; only the capacitance is fitted.
PLATFORM_OHMS = {"M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005,
                 "M6": 11.8619, "M7": 12.5311}

# Cut resistance in ohms, as the extraction is run (V1 to V3, V4 and V5, V6)
VIA_OHMS = {"VIA12": 17.2, "VIA23": 17.2, "VIA34": 17.2, "VIA45": 11.8,
            "VIA56": 11.8, "VIA67": 8.2}

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"RC FIT FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Routed lengths from the DEF
# ----------------------------------------------------------------------------

def read_def(path):
    nets = {}
    units = None
    name = None
    statement = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            lengths = dict.fromkeys(LAYERS, 0.0)
            vias = dict.fromkeys(VIAS, 0)
            for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                fields = segment.split()
                if not fields:
                    continue
                layer = fields[0]
                points = POINT.findall(segment)
                x = y = None
                previous = None
                for px, py in points:
                    x = x if px == "*" else float(px)
                    y = y if py == "*" else float(py)
                    if previous and layer in lengths:
                        lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                for via in re.findall(r"\b(VIA\d\d)\b", segment):
                    if via in vias:
                        vias[via] += 1
            nets[name] = (lengths, vias)
    if units is None or not nets:
        fail(f"{path} holds no DEF units or no routed nets")
    for lengths, _ in nets.values():
        for layer in LAYERS:
            lengths[layer] /= units
    return nets


# ----------------------------------------------------------------------------
# Total capacitance and resistance from the SPEF
# ----------------------------------------------------------------------------

def read_spef(path):
    names = {}
    totals = {}
    section = None
    net = None
    cap_scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                totals[net] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    if cap_scale is None or not totals:
        fail(f"{path} holds no capacitance unit or no nets")
    return totals


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--min-length", type=float, default=10.0)
    parser.add_argument("--res-scale", type=float, default=1.0,
                        help="factor on the platform's layer resistance, from rc_correlation.tcl")
    parser.add_argument("--signal-res", type=float,
                        help="placement estimate's resistance in ohm/um, from rc_correlation.tcl")
    options = parser.parse_args()

    routed = read_def(options.def_path)
    extracted = read_spef(options.spef)

    rows_length = []
    rows_cap = []
    rows_res = []
    for name, (lengths, vias) in routed.items():
        if name not in extracted:
            continue
        total = sum(lengths.values())
        if total < options.min_length or name.startswith("clknet_"):
            continue
        cap, res = extracted[name]
        via_ohms = sum(VIA_OHMS[via] * count for via, count in vias.items())
        rows_length.append([lengths[layer] for layer in LAYERS])
        rows_cap.append(cap)
        rows_res.append(res - via_ohms)
    if len(rows_length) < 1000:
        fail(f"only {len(rows_length)} nets of {options.min_length} um or more match between DEF and SPEF")

    matrix = numpy.array(rows_length)
    cap_per_um, *_ = numpy.linalg.lstsq(matrix, numpy.array(rows_cap), rcond=None)
    res_per_um, *_ = numpy.linalg.lstsq(matrix, numpy.array(rows_res), rcond=None)
    if (cap_per_um <= 0).any() or (res_per_um <= 0).any():
        fail(f"a layer fitted to a value of zero or less: C {cap_per_um} R {res_per_um}")

    cap_model = matrix @ cap_per_um
    res_model = matrix @ res_per_um
    cap_error = numpy.abs(cap_model / numpy.array(rows_cap) - 1.0)
    usage = matrix.sum(axis=0) / matrix.sum()

    report = [f"nets fitted: {len(rows_length)} (signal nets of {options.min_length} um or more)",
              "layer  share   R ohm/um fitted  R ohm/um used   C fF/um"]
    for index, layer in enumerate(LAYERS):
        report.append(f"{layer:5s}  {usage[index]:5.3f}  {res_per_um[index]:15.2f}  {PLATFORM_OHMS[layer]:13.2f}  {cap_per_um[index]:8.4f}")
    res_per_um = numpy.array([PLATFORM_OHMS[layer] for layer in LAYERS]) * options.res_scale
    report.append(f"capacitance error: median {numpy.median(cap_error) * 100:.1f}%, 90th percentile {numpy.percentile(cap_error, 90) * 100:.1f}%")
    average_res = float(usage @ res_per_um)
    if options.signal_res:
        average_res = options.signal_res
    average_cap = float(usage @ cap_per_um)
    report.append(f"signal average: {average_res:.2f} ohm/um, {average_cap:.4f} fF/um")
    print("\n".join(report))
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")

    # Units of the flow: kohm/um and fF/um
    with open(options.out, "w") as handle:
        handle.write("# " + "-" * 76 + "\n")
        handle.write("# layer_rc.tcl    wire RC fitted to the sign-off extraction\n")
        handle.write("# " + "-" * 76 + "\n\n")
        handle.write("# Generated by scripts/rc_fit.py from a routed DEF and its extraction;\n")
        handle.write("# edit the generator's inputs, not this file.\n\n")
        handle.write("set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10\n")
        for index, layer in enumerate(LAYERS):
            handle.write(f"set_layer_rc -layer {layer} -resistance {res_per_um[index] / 1000:.5E} "
                         f"-capacitance {cap_per_um[index]:.5E}\n")
        handle.write(f"set_wire_rc -signal -resistance {average_res / 1000:.5E} -capacitance {average_cap:.5E}\n")
        handle.write(f"set_wire_rc -clock -layer M5\n\n")
        for via, ohms in VIA_OHMS.items():
            handle.write(f"set_layer_rc -via V{via[3]} -resistance {ohms / 1000:.2E}\n")


if __name__ == "__main__":
    main()
