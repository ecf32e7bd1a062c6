#!/usr/bin/env python3
# ============================================================================
# view_check.py -- partition timing views against the partition netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("slow", "typ", "fast")

# A view reproduces from its database within this, and a view figure may be
# optimistic against the netlist by at most the second and pessimistic by at
# most the third, so that the top is not held back at its boundary
REPRODUCE_NS = 0.005
OPTIMISM_NS = 0.010
PESSIMISM_NS = 0.100


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CheckError(f"liberty: cannot read at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        if string is not None:
            found.append(("word", string[1:-1]))
        elif punctuation:
            found.append(("punct", punctuation))
        elif word is not None:
            found.append(("word", word))
    return found


def parse_group(stream, index):
    """Statements up to the closing brace: (name, args, body or None, value)."""
    statements = []
    while index < len(stream):
        kind, text = stream[index]
        if kind == "punct" and text == "}":
            return statements, index + 1
        if kind != "word":
            raise CheckError(f"liberty: unexpected '{text}'")
        name = text
        index += 1
        kind, text = stream[index]
        if text == ":":
            value = []
            index += 1
            while stream[index][1] != ";":
                value.append(stream[index][1])
                index += 1
            statements.append((name, [], None, " ".join(value)))
            index += 1
        elif text == "(":
            args = []
            index += 1
            while stream[index][1] != ")":
                if stream[index][1] != ",":
                    args.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index][1] == "{":
                body, index = parse_group(stream, index + 1)
                statements.append((name, args, body, None))
            else:
                if index < len(stream) and stream[index][1] == ";":
                    index += 1
                statements.append((name, args, None, None))
        else:
            raise CheckError(f"liberty: no ':' or '(' after {name}")
    return statements, index


def numbers(args):
    return [float(value) for value in " ".join(args).replace(",", " ").split()]


def table_of(path, name, table):
    """A Liberty table as (index_1, index_2, values); a scalar has empty indices."""
    index_1 = [numbers(a) for k, a, _, _ in table if k == "index_1"]
    index_2 = [numbers(a) for k, a, _, _ in table if k == "index_2"]
    values = [numbers(a) for k, a, _, _ in table if k == "values"]
    if len(values) != 1 or len(index_1) > 1 or len(index_2) > 1:
        raise CheckError(f"{path}: {name} is not a table")
    index_1 = index_1[0] if index_1 else []
    index_2 = index_2[0] if index_2 else []
    expected = max(1, len(index_1)) * max(1, len(index_2))
    if len(values[0]) != expected:
        raise CheckError(f"{path}: {name} has {len(values[0])} values for {expected} points")
    return index_1, index_2, values[0]


def read_view(path):
    """Pins of the view: direction, setup and hold margins over the clock slew
    (and the data slew where the table has a second index), and late and early
    clock-to-output tables over clock slew and load."""
    text = Path(path).read_text().replace("\\\n", " ")
    statements, _ = parse_group(tokens(text), 0)
    cells = [cell_body for name, _, body, _ in statements if name == "library" and body
             for inner, _, cell_body, _ in body if inner == "cell" and cell_body]
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}

    def read_pin(name, body, direction):
        pin = {"direction": direction, "setup": {}, "hold": {}, "late": {}, "early": {}}
        for key, args, inner, value in body:
            if key == "direction":
                pin["direction"] = value
            if key != "timing" or inner is None:
                continue
            attributes = {k: v for k, _, b, v in inner if b is None}
            tables = {k: b for k, _, b, _ in inner if b is not None}
            kind = attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                side = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table is None:
                        continue
                    pin[side][edge] = table_of(path, f"{name} {kind} {edge}", table)
            elif kind == "rising_edge":
                side = "early" if attributes.get("min_delay_flag") == "true" else "late"
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        continue
                    if edge in pin[side]:
                        raise CheckError(f"{path}: {name} has two {side} cell_{edge} arcs")
                    pin[side][edge] = table_of(path, f"{name} {side} cell_{edge}", table)
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise CheckError(f"{path}: {name} has an arc of type {kind}")
        # A single arc serves both sides, as the top reads it
        if pin["direction"] == "output" and not pin["early"]:
            pin["early"] = dict(pin["late"])
        if pin["direction"] == "output" and set(pin["late"]) != set(pin["early"]):
            raise CheckError(f"{path}: {name} lacks a late or an early clock-to-output arc")
        pins[name] = pin

    def walk(body, direction=None):
        for key, args, inner, value in body:
            if key == "pin" and inner is not None:
                read_pin(args[0], inner, direction)
            elif key == "bus" and inner is not None:
                bus_direction = next((v for k, _, b, v in inner if k == "direction" and b is None), None)
                walk(inner, bus_direction)

    walk(cells[0])
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def linear(index, values, x):
    """Straight-line reading of a table, beyond its ends too."""
    if len(index) < 2:
        return values[0]
    if x <= index[0]:
        low = 0
    elif x >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= x)
    x0, x1, y0, y1 = index[low], index[low + 1], values[low], values[low + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def at(table, slew, load=None):
    """A table read at a clock slew, and at a load (or, for a margin, a data
    slew) where it has a second index."""
    index_1, index_2, values = table
    if not index_2:
        return linear(index_1, values, slew) if index_1 else values[0]
    width = len(index_2)
    rows = [linear(index_2, values[row * width:(row + 1) * width], load) for row in range(max(1, len(index_1)))]
    return linear(index_1, rows, slew) if index_1 else rows[0]


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(script, environment, log):
    merged = dict(os.environ)
    merged.update(environment)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-threads", "1", "-exit", script], env=merged,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    errors = [line for line in text.splitlines() if line.startswith("ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise CheckError(f"session failed (exit {result.returncode}), see {log}: " + "; ".join(errors[:3]))


def read_figures(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line]
    if not rows:
        raise CheckError(f"{path}: no figures")
    return rows


def top_figures(path):
    clock = {}
    pins = {}
    slews = {}
    period = None
    for row in read_figures(path):
        if row[0] == "period":
            period = float(row[1])
        elif row[0] == "clock":
            clock[row[1]] = {"early": float(row[2]), "late": float(row[3]), "slew": float(row[4])}
        elif row[0] == "pin":
            _, instance, port, direction, side, edge, arrival, slack = row
            pins[(instance, port, side, edge)] = (direction, float(arrival), float(slack))
        elif row[0] == "input_slew":
            _, instance, port, max_rise, max_fall, min_rise, min_fall = row
            slews.setdefault(instance, {})[port] = (max_rise, max_fall, min_rise, min_fall)
        elif row[0] != "corner":
            raise CheckError(f"{path}: unknown row {row[0]}")
    if period is None or not clock:
        raise CheckError(f"{path}: no clock period or partition clock")
    for instance in clock:
        if not slews.get(instance):
            raise CheckError(f"{path}: no input slews at {instance}")
    return period, clock, pins, slews


def pair_figures(path):
    figures = {"setup": {}, "hold": {}, "output_max": {}, "output_min": {}}
    facts = {}
    for row in read_figures(path):
        if row[0] in figures:
            figures[row[0]][(row[1], row[2])] = float(row[3])
        elif row[0] in ("corner", "conditions", "spef", "data_slews"):
            facts[row[0]] = row[1]
        elif row[0] in ("clock_slew", "load"):
            facts[row[0]] = float(row[1])
        elif row[0] == "mean_arrival":
            facts["mean_arrival"] = float(row[1])
        else:
            raise CheckError(f"{path}: unknown row {row[0]}")
    for key in ("load", "mean_arrival", "clock_slew"):
        if key not in facts:
            raise CheckError(f"{path}: no {key}")
    return figures, facts


def sdc_value(path, command, side):
    values = set()
    for line in Path(path).read_text().splitlines():
        if re.match(rf"^\s*{command}\s", line):
            match = re.search(rf"\s{side}\s+(-?[0-9]+(?:\.[0-9]*)?)\s", line)
            if match:
                values.add(float(match.group(1)))
    if len(values) != 1:
        raise CheckError(f"{path}: {command} {side}: expected one value, found {sorted(values)}")
    return values.pop()


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(corner, view, reproduction, netlists, derates, slews):
    """Rows of the view table and the list of failures for one corner. Each
    instance reads the view at its own clock slew, its inputs' margins at the
    data slews that the top gives them (late for setup, early for hold), and
    clock-to-output at the SDC's output load, derated as the top's SDC
    derates the view's arcs."""
    failures = []
    bits = {}
    figures, reproduction_facts = reproduction
    load = reproduction_facts["load"]
    for instance, (netlist, netlist_facts) in netlists.items():
        if abs(load - netlist_facts["load"]) > 1e-9:
            raise CheckError(f"{corner}: output loads differ between sessions")

    def view_figure(pin, kind, edge, slew, data_slew=0.0):
        if kind in ("setup", "hold"):
            return at(pin[kind][edge], slew, data_slew)
        side = "late" if kind == "output_max" else "early"
        return at(pin[side][edge], slew, load) * derates[side]

    labels = {"setup": "setup", "hold": "hold", "output_max": "clock to output, late",
              "output_min": "clock to output, early"}
    seen = set()
    residuals = {"input": [], "output": []}
    for port, pin in sorted(view.items()):
        if port in ("clk", "VDD", "VSS"):
            continue
        checks = []
        if pin["direction"] == "input":
            checks = [(side, edge) for side in ("setup", "hold") for edge in pin[side]]
        elif pin["direction"] == "output":
            checks = [(kind, edge) for edge in pin["late"] for kind in ("output_max", "output_min")]
        for kind, edge in checks:
            label = labels[kind]
            seen.add((kind, port, edge))
            reproduced = figures[kind].get((port, edge))
            if reproduced is None:
                failures.append(f"{corner}: {port} {edge} {label}: the view has an arc the netlist does not")
                continue

            # At one of its own clock slews and loads the view must give
            # back its database's figures
            residual = view_figure(pin, kind, edge, reproduction_facts["clock_slew"]) - reproduced
            residuals["input" if kind in ("setup", "hold") else "output"].append(residual)
            if abs(residual) > REPRODUCE_NS:
                failures.append(f"{corner}: {port} {edge} {label}: view "
                                f"{residual + reproduced:.3f} ns, its own database gives {reproduced:.3f} ns, "
                                "so the view does not reproduce")

            for instance, (netlist, facts) in netlists.items():
                value = netlist[kind].get((port, edge))
                if value is None:
                    failures.append(f"{corner}: {instance} {port} {edge} {label}: no netlist figure")
                    continue
                data_slew = 0.0
                if kind in ("setup", "hold"):
                    given = slews.get(instance, {}).get(port)
                    if given is None:
                        failures.append(f"{corner}: {instance} {port}: no input slew from the top")
                        continue
                    data_slew = float(given[("setup", "hold").index(kind) * 2 + ("rise", "fall").index(edge)])
                view_value = view_figure(pin, kind, edge, facts["clock_slew"], data_slew)
                optimism = view_value - value if kind == "output_min" else value - view_value
                key = (group_of(port), label)
                entry = bits.setdefault(key, {"bits": set(), "worst": None, "pessimism": None})
                entry["bits"].add(port)
                if entry["worst"] is None or optimism > entry["worst"][0]:
                    entry["worst"] = (optimism, view_value, value, f"{instance}/{port} {edge}")
                if entry["pessimism"] is None or -optimism > entry["pessimism"][0]:
                    entry["pessimism"] = (-optimism, f"{instance}/{port} {edge}")

    # Arcs of the netlist that the view lacks
    for kind in labels:
        for (port, edge) in figures[kind]:
            if (kind, port, edge) not in seen:
                failures.append(f"{corner}: {port} {edge} {labels[kind]}: the netlist has an arc the view does not")

    rows = []
    optimistic = []
    pessimistic = []
    for (group, label), entry in sorted(bits.items()):
        optimism, view_value, netlist_value, where = entry["worst"]
        pessimism, pessimism_where = entry["pessimism"]
        rows.append((group, len(entry["bits"]), label, view_value, netlist_value, optimism, where,
                     pessimism, pessimism_where))
        if optimism > OPTIMISM_NS:
            optimistic.append((optimism, f"{group} {label}, {where}"))
        if pessimism > PESSIMISM_NS:
            pessimistic.append((pessimism, f"{group} {label}, {pessimism_where}"))
    if optimistic:
        worst, where = max(optimistic)
        failures.append(f"{corner}: the view is optimistic by more than {OPTIMISM_NS:.3f} ns in {len(optimistic)} "
                        f"of {len(rows)} port figures, worst {worst:.3f} ns ({where})")
    if pessimistic:
        worst, where = max(pessimistic)
        failures.append(f"{corner}: the view is pessimistic by more than {PESSIMISM_NS:.3f} ns in "
                        f"{len(pessimistic)} of {len(rows)} port figures, worst {worst:.3f} ns ({where})")
    if not residuals["input"] or not residuals["output"]:
        raise CheckError(f"{corner}: the view has no input margin or no clock-to-output arc")
    return rows, failures, residuals


def budgets(corner, top, netlists, budget):
    """What the top gives each partition port group, against the port budgets."""
    period, clock, pins, _ = top
    worst = {}
    for (instance, port, side, edge), (direction, arrival, slack) in pins.items():
        if instance not in netlists:
            continue
        mean = (clock[instance]["early"] + clock[instance]["late"]) / 2 + netlists[instance][1]["mean_arrival"]
        if direction == "input":
            if side == "max":
                top_slack = mean + budget["input_max"] - arrival
            else:
                top_slack = arrival - (mean + budget["input_min"])
        else:
            required = arrival + slack if side == "max" else arrival - slack
            if side == "max":
                top_slack = required - (period + mean - budget["uncertainty_max"] - budget["output_max"])
            else:
                top_slack = (mean + budget["uncertainty_min"] - budget["output_min"]) - required
        key = (group_of(port), direction, "setup" if side == "max" else "hold")
        entry = worst.get(key)
        if entry is None or top_slack < entry[0]:
            worst[key] = (top_slack, slack, f"{instance}/{port} {edge}")
    return [(group, direction, check) + worst[(group, direction, check)]
            for (group, direction, check) in sorted(worst)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def corner_paths(values, name):
    paths = {}
    for item in values or []:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise CheckError(f"{name}: '{item}' is not CORNER=PATH")
        paths[corner] = path
    return paths


def main():
    parser = argparse.ArgumentParser(description="Partition timing views against the partition netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pair-netlist", required=True)
    parser.add_argument("--top-spef", nargs="+", required=True, help="CORNER=PATH")
    parser.add_argument("--pair-spef", nargs="+", required=True, help="CORNER=PATH")
    parser.add_argument("--view-spef", nargs="+", required=True, help="CORNER=PATH, the view's own extraction")
    parser.add_argument("--view", nargs="+", required=True, help="CORNER=PATH of the Liberty view")
    parser.add_argument("--pair-sdc", default="constraints/dbf_pair/func.sdc")
    parser.add_argument("--top-sdc", default="constraints/dbf_top/func.sdc")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_name("view_check.tcl"))
    try:
        paths = {name: corner_paths(getattr(options, name.replace("-", "_")), name)
                 for name in ("top-spef", "pair-spef", "view-spef", "view")}
        for corner in options.corners:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")
            for name, table in paths.items():
                if corner not in table:
                    raise CheckError(f"--{name} names nothing for the {corner} corner")
                if not Path(table[corner]).is_file():
                    raise CheckError(f"cannot read {table[corner]}")
        for path in (options.top_netlist, options.pair_netlist, options.pair_sdc, options.top_sdc):
            if not Path(path).is_file():
                raise CheckError(f"cannot read {path}")
        budget = {
            "input_max": sdc_value(options.pair_sdc, "set_input_delay", "-max"),
            "input_min": sdc_value(options.pair_sdc, "set_input_delay", "-min"),
            "output_max": sdc_value(options.pair_sdc, "set_output_delay", "-max"),
            "output_min": sdc_value(options.pair_sdc, "set_output_delay", "-min"),
            "uncertainty_max": sdc_value(options.pair_sdc, "set_clock_uncertainty", "-setup"),
            "uncertainty_min": sdc_value(options.pair_sdc, "set_clock_uncertainty", "-hold"),
        }
        views = {corner: read_view(paths["view"][corner]) for corner in options.corners}
        derates = {"late": sdc_value(options.top_sdc, "set_timing_derate", "-late"),
                   "early": sdc_value(options.top_sdc, "set_timing_derate", "-early")}

        # The view gives back its own database at the clock slew of its
        # index nearest 0.1 ns
        grid_slews = {}
        for corner, view in views.items():
            indices = [pin["setup"][edge][0] for pin in view.values() if pin["direction"] == "input"
                       for edge in pin["setup"] if pin["setup"][edge][0]]
            if not indices:
                raise CheckError(f"{corner}: the view's setup margins have no clock slew index")
            grid_slews[corner] = min(indices[0], key=lambda slew: abs(slew - 0.1))

        # Top and view-condition sessions first; the netlist sessions need the
        # top's clock slew at each partition copy
        first = []
        for corner in options.corners:
            first.append((f"top_{corner}", {
                "VIEW_LEVEL": "dbf_top", "VIEW_CORNER": corner, "VIEW_TOP_NETLIST": options.top_netlist,
                "VIEW_TOP_SPEF": paths["top-spef"][corner], "VIEW_PAIR_LIB": paths["view"][corner]}))
            first.append((f"pair_{corner}_view", {
                "VIEW_LEVEL": "dbf_pair", "VIEW_CORNER": corner, "VIEW_CONDITIONS": "netlist",
                "VIEW_CLOCK_SLEW": f"{grid_slews[corner]:.5f}",
                "VIEW_PAIR_NETLIST": options.pair_netlist, "VIEW_PAIR_SPEF": paths["view-spef"][corner]}))

        def launch(job):
            name, environment = job
            environment = dict(environment, VIEW_OUT=str(out / f"{name}.tsv"))
            run_session(script, environment, out / f"{name}.log")
            return name

        with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            list(pool.map(launch, first))
        tops = {corner: top_figures(out / f"top_{corner}.tsv") for corner in options.corners}

        second = []
        for corner in options.corners:
            for instance, clock in sorted(tops[corner][1].items()):
                # The data slews that the top gives this copy's inputs
                slew_file = out / f"pair_{corner}_{instance}_slews.tsv"
                slew_file.write_text("".join("\t".join((port,) + values) + "\n"
                                             for port, values in sorted(tops[corner][3][instance].items())))
                second.append((f"pair_{corner}_{instance}", {
                    "VIEW_LEVEL": "dbf_pair", "VIEW_CORNER": corner, "VIEW_CONDITIONS": "netlist",
                    "VIEW_PAIR_NETLIST": options.pair_netlist, "VIEW_PAIR_SPEF": paths["pair-spef"][corner],
                    "VIEW_CLOCK_SLEW": f"{clock['slew']:.5f}", "VIEW_DATA_SLEWS": str(slew_file)}))
        with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            list(pool.map(launch, second))
    except CheckError as error:
        print(f"ERROR {error}")
        print("view_check: no result")
        return 2

    failures = []
    lines = []
    for corner in options.corners:
        period, clock, _, slews = tops[corner]
        reproduction = pair_figures(out / f"pair_{corner}_view.tsv")
        netlists = {instance: pair_figures(out / f"pair_{corner}_{instance}.tsv") for instance in sorted(clock)}
        try:
            rows, corner_failures, residuals = compare(corner, views[corner], reproduction, netlists, derates, slews)
        except CheckError as error:
            print(f"ERROR {error}")
            return 2
        failures += corner_failures
        load = next(iter(netlists.values()))[1]["load"]
        lines.append("")
        lines.append(f"Corner {corner}: view {paths['view'][corner]} against the netlist with "
                     f"{paths['pair-spef'][corner]}")
        lines.append("  clock at the partition pins from the top (ns): " + ", ".join(
            f"{instance} {value['early']:.3f} to {value['late']:.3f}, slew {value['slew']:.3f}"
            for instance, value in sorted(clock.items())))
        lines.append("  data slew at the partition inputs from the top, late / early, largest (ns): " + ", ".join(
            f"{instance} {max(max(float(v) for v in values[:2]) for values in ports.values()):.3f} / "
            f"{max(max(float(v) for v in values[2:]) for values in ports.values()):.3f}"
            for instance, ports in sorted(slews.items())))
        lines.append(f"  mean clock arrival at the flops from the pin (ns): at a clock slew of "
                     f"{grid_slews[corner]:.3f} ns {reproduction[1]['mean_arrival']:.3f}, netlist " + ", ".join(
                         f"{instance} {facts['mean_arrival']:.3f}" for instance, (_, facts) in sorted(netlists.items())))
        inputs, outputs = residuals["input"], residuals["output"]
        lines.append(f"  view against its own database at a clock slew of {grid_slews[corner]:.3f} ns: "
                     f"{len(inputs)} input margins within {max(abs(value) for value in inputs):.4f} ns, "
                     f"{len(outputs)} clock-to-output figures within {max(abs(value) for value in outputs):.4f} ns")
        lines.append(f"  clock-to-output read at {load:.3f} pF and derated by {derates['late']:.2f} late and "
                     f"{derates['early']:.2f} early; optimism is how far the view is on the unsafe side of the "
                     "netlist, pessimism how far on the safe side (ns)")
        lines.append(f"  {'port group':<16} {'bits':>4}  {'figure':<24} {'view':>8} {'netlist':>8} {'optimism':>8}"
                     f"  {'worst bit':<36} {'pessimism':>9}  worst bit")
        for group, count, label, view_value, netlist_value, optimism, where, pessimism, pessimism_where in rows:
            lines.append(f"  {group:<16} {count:>4}  {label:<24} {view_value:8.3f} {netlist_value:8.3f} "
                         f"{optimism:8.3f}  {where:<36} {pessimism:9.3f}  {pessimism_where}")
        worst_optimism = max(row[5] for row in rows)
        worst_pessimism = max(row[7] for row in rows)
        lines.append(f"  worst optimism {worst_optimism:.3f} ns, worst pessimism {worst_pessimism:.3f} ns")

        lines.append("")
        lines.append(f"  What the top gives each port, timed against this view, less the port budget (ns; "
                     f"budgets {budget['input_max']:.1f} / {budget['input_min']:.1f} in, "
                     f"{budget['output_max']:.1f} / {budget['output_min']:.1f} out)")
        lines.append(f"  {'port group':<16} {'way':<6} {'check':<6} {'budget slack':>12} {'top slack':>10}  worst bit")
        for group, direction, check, top_slack, slack, where in budgets(corner, tops[corner], netlists, budget):
            lines.append(f"  {group:<16} {direction:<6} {check:<6} {top_slack:12.3f} {slack:10.3f}  {where}")

    report = out / "view_check.rpt"
    report.write_text("\n".join(lines).lstrip("\n") + "\n")
    print("\n".join(lines).lstrip("\n"))
    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"view_check: FAIL, {len(failures)} findings, tables in {report}")
        return 1
    print(f"view_check: PASS, tables in {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
