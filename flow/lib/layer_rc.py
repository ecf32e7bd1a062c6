#!/usr/bin/env python3
# ============================================================================
# layer_rc.py -- layer RC for the global-route parasitic estimate
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import numpy

ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
RULES_INDEX = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6}
CORNER_SPEF = {"slow": "max", "fast": "min"}

# Resistance of the fitted layers and vias may stray this far from the
# kit's own values before the fit is refused.
RESISTANCE_TOLERANCE = 0.10

# Nets of a level that must be found in both its SPEFs and its route
MATCH_FRACTION = 0.99


def fail(message):
    sys.exit(f"layer_rc: error: {message}")


# ----------------------------------------------------------------------------
# Kit values
# ----------------------------------------------------------------------------

def rules_resistance(path):
    """Layer resistance in ohm/um from the first RESOVER table of each metal."""
    values = {}
    with open(path) as stream:
        lines = stream.readlines()
    for number, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0\s*$", line)
        if not match:
            continue
        entry = lines[number + 2].split()
        if len(entry) != 4:
            fail(f"{path}:{number + 3}: resistance entry not understood: {lines[number + 2].strip()}")
        values[int(match.group(1))] = float(entry[3]) * 1e3
    result = {}
    for layer, index in RULES_INDEX.items():
        if index not in values:
            fail(f"{path}: no resistance for {layer} (metal {index})")
        result[layer] = values[index]
    return result


def lef_via_resistance(path):
    """Cut resistance in ohm of each via layer from the technology LEF."""
    result = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif layer in VIA_LAYERS and words[:1] == ["RESISTANCE"]:
                result[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    missing = [via for via in VIA_LAYERS if via not in result]
    if missing:
        fail(f"{path}: no cut resistance for {' '.join(missing)}")
    return result


# ----------------------------------------------------------------------------
# Routed lengths and extraction
# ----------------------------------------------------------------------------

WIRE_LENGTH_TCL = """\
read_db {database}
report_wire_length -net * -detailed_route -verbose -file {output}
"""


def routed_lengths(openroad, database, work, name):
    script = os.path.join(work, f"{name}_wire_length.tcl")
    output = os.path.join(work, f"{name}_wire_length.txt")
    with open(script, "w") as stream:
        stream.write(WIRE_LENGTH_TCL.format(database=database, output=output))
    log = os.path.join(work, f"{name}_wire_length.log")
    with open(log, "w") as stream:
        status = subprocess.run([openroad, "-threads", "1", "-no_init", "-exit", script],
                                stdout=stream, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.exists(output):
        fail(f"wire length report of {database} failed, see {log}")

    lengths = {}
    header = None
    with open(output) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "tool":
                header = words
                continue
            if words[0] != "drt:" or header is None or len(words) != len(header):
                fail(f"{output}:{number}: line not understood: {line.strip()}")
            row = dict(zip(header[1:], words[1:]))
            lengths[row["net"]] = ([float(row[f"{layer}_wl"]) for layer in ROUTING_LAYERS],
                                   int(row["#vias"]))
    if not lengths:
        fail(f"{output}: no nets")
    return lengths


def spef_totals(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    current = None
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * units[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * units[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                if cap_unit is None or res_unit is None:
                    fail(f"{path}:{number}: net before the units")
                words = line.split()
                name = names.get(words[1], words[1])
                current = [float(words[2]) * cap_unit, 0.0]
                nets[name] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "res" and line.strip():
                words = line.split()
                if len(words) < 4:
                    fail(f"{path}:{number}: resistor not understood: {line.strip()}")
                current[1] += float(words[3]) * res_unit
    if not nets:
        fail(f"{path}: no nets")
    return nets


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def nonnegative_least_squares(matrix, target, iterations=200):
    rows, columns = matrix.shape
    active = numpy.zeros(columns, bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if active.all() or gradient[~active].max() <= 1e-12 * numpy.abs(gradient).max():
            break
        active[numpy.argmax(numpy.where(active, -numpy.inf, gradient))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                solution = trial
                break
            falling = active & (trial <= 0)
            step = numpy.min(solution[falling] / (solution[falling] - trial[falling]))
            solution = solution + step * (trial - solution)
            active &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def main():
    parser = argparse.ArgumentParser(description="Fit layer RC of the global-route estimate to extraction")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "ODB", "MAX_SPEF", "MIN_SPEF"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    rules = os.path.join(platform, "rcx_patterns.rules")
    tech_lef = os.path.join(platform, "lef", "sg13g2_tech.lef")
    layer_res = rules_resistance(rules)
    via_res = lef_via_resistance(tech_lef)
    os.makedirs(args.work, exist_ok=True)

    # Routed lengths against extraction, every level pooled
    lengths, vias, totals = [], [], {"max": [], "min": []}
    resistance = []
    for name, database, max_spef, min_spef in args.level:
        routed = routed_lengths(args.openroad, database, args.work, name)
        extracted = {"max": spef_totals(max_spef), "min": spef_totals(min_spef)}
        common = [net for net in routed if net in extracted["max"] and net in extracted["min"]]
        fraction = len(common) / len(routed)
        print(f"{name}: {len(routed)} routed nets, {len(common)} in both SPEFs ({100 * fraction:.2f}%)")
        if fraction < MATCH_FRACTION:
            fail(f"{name}: only {100 * fraction:.2f}% of the routed nets are in the SPEFs")
        for net in common:
            if sum(routed[net][0]) <= 0.0:
                continue
            lengths.append(routed[net][0])
            vias.append(routed[net][1])
            resistance.append(extracted["max"][net][1])
            for kind in totals:
                totals[kind].append(extracted[kind][net][0])
    lengths = numpy.array(lengths)
    vias = numpy.array(vias, float)[:, None]
    resistance = numpy.array(resistance)
    for layer, total in zip(ROUTING_LAYERS, lengths.sum(0)):
        if total < 1000.0:
            fail(f"{layer}: {total:.0f} um of route, too little to fit")

    # Resistance is the kit's own. The fit only confirms that extraction uses it.
    fitted_res = nonnegative_least_squares(numpy.hstack([lengths, vias]), resistance)
    for layer, value in zip(ROUTING_LAYERS[:-1] + ["via"], list(fitted_res[:-2]) + [fitted_res[-1]]):
        kit = via_res["Via1"] if layer == "via" else layer_res[layer]
        print(f"resistance {layer:9s} fit {value:8.4f}  kit {kit:8.4f}")
        if abs(value - kit) > RESISTANCE_TOLERANCE * kit:
            fail(f"{layer}: fitted resistance {value:.4f} is more than "
                 f"{100 * RESISTANCE_TOLERANCE:.0f}% from the kit's {kit:.4f}")

    capacitance = {}
    for corner, kind in CORNER_SPEF.items():
        target = numpy.array(totals[kind])
        values = nonnegative_least_squares(lengths, target)
        if (values <= 0.0).any():
            fail(f"{corner}: no positive capacitance for "
                 f"{' '.join(layer for layer, value in zip(ROUTING_LAYERS, values) if value <= 0.0)}")
        estimate = lengths @ values
        ratio = estimate / target
        long_nets = target >= 0.05
        print(f"{corner}: capacitance fF/um " +
              " ".join(f"{layer} {1e3 * value:.4f}" for layer, value in zip(ROUTING_LAYERS, values)))
        print(f"{corner}: routed estimate over extraction, all nets median {numpy.median(ratio):.3f}, "
              f"nets of 50 fF and more median {numpy.median(ratio[long_nets]):.3f} "
              f"({long_nets.sum()} nets, {100 * numpy.mean(abs(ratio[long_nets] - 1) < 0.2):.1f}% within 20%)")
        capacitance[corner] = values

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    ratio = capacitance["fast"] / capacitance["slow"]
    print(f"fast over slow capacitance {ratio.min():.4f} to {ratio.max():.4f}")

    lines = [
        "# " + "=" * 76,
        "# layer_rc.tcl -- layer RC of the global-route estimate by corner",
        "# " + "=" * 76,
        "",
        "# Generated by flow/lib/layer_rc.py from the routed lengths and extraction",
        "# of these databases, the kit's extraction rules and its technology LEF.",
    ]
    for name, database, max_spef, min_spef in args.level:
        lines.append(f"#   {name:9s} {os.path.basename(database)}, "
                     f"{os.path.basename(max_spef)}, {os.path.basename(min_spef)}")
    lines += [
        "# Units are kohm/um, pF/um and kohm per cut.",
        "",
    ]
    for corner, kind in CORNER_SPEF.items():
        lines.append(f"# {corner} corner, {'maximum' if kind == 'max' else 'minimum'} RC")
        for layer, value in zip(ROUTING_LAYERS, capacitance[corner]):
            lines.append(f"set_layer_rc -corner {corner:4s} -layer {layer:9s} "
                         f"-resistance {layer_res[layer] * 1e-3:.5e} -capacitance {value:.5e}")
        for via in VIA_LAYERS:
            lines.append(f"set_layer_rc -corner {corner:4s} -via   {via:9s} -resistance {via_res[via] * 1e-3:.5e}")
        lines.append("")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"layer_rc: {args.output} written")


if __name__ == "__main__":
    main()
