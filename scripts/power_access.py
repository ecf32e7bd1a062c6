#!/usr/bin/env python3
# ============================================================================
# power_access.py -- SRAM power from counted accesses and Liberty energies
# ============================================================================

# A macro's internal power in the STA's report takes the enables of a port
# as independent, while MEN, WEN and REN of the banks are one registered
# strobe. Here each clock edge is charged by the Liberty entry whose when
# condition holds for the enables at that edge, and each pin toggle by its
# pin's entry under the MEN that follows it. Leakage is the Liberty's.

import argparse
import os
import re
import sys
from pathlib import Path

CORNER = "typ_1p20V_25C"
MASTERS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
GROUPS = {"RM_IHPSG13_2P_256x32_c2_bm_bist": ("A", "A_BIST", "B", "B_BIST"),
          "RM_IHPSG13_1P_512x64_c2_bm_bist": ("A", "A_BIST")}
PINS = ("ADDR", "DIN", "BM", "MEN", "WEN", "REN")
PERIOD_NS = 8.333
EDGE_MARGIN = 1.01

COUNT_LINE = re.compile(r"POWER_ACCESS window (\S+) (\S+) (.+) (A|B|A_BIST|B_BIST) "
                        r"(?:CLK rise((?: \d+){8}) fall((?: \d+){8})"
                        r"|(ADDR|DIN|BM|MEN|WEN|REN|DLY|EN) rise (\d+) (\d+) fall (\d+) (\d+))$")


class AccessError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w\[\]:.!]*|-?[\d.]+(?:e-?\d+)?|[{}();:,]', text)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"kind": token, "name": " ".join(arguments), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attributes"][token] = arguments
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        # A simple attribute holds one value, and its semicolon may be missing
        if index + 2 < len(tokens) and tokens[index + 1] == ":":
            stack[-1]["attributes"][token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        index += 1
    if len(stack) != 1:
        raise AccessError("Liberty braces do not balance")
    return root


def scalar(group, kind):
    for child in group["groups"]:
        if child["kind"] == kind:
            values = child["attributes"].get("values")
            if not values or len(values) != 1:
                raise AccessError(f"{kind} is not a scalar")
            return float(values[0])
    return 0.0


def walk(group):
    yield group
    for child in group["groups"]:
        yield from walk(child)


def read_liberty(path):
    if not path.is_file():
        raise AccessError(f"missing {path}")
    root = liberty_groups(path.read_text())
    cells = [group for group in walk(root) if group["kind"] == "cell"]
    if len(cells) != 1:
        raise AccessError(f"{path}: {len(cells)} cells")
    cell = cells[0]
    library = root["groups"][0]
    if library["attributes"].get("leakage_power_unit") != "1nW":
        raise AccessError(f"{path}: leakage unit is not 1nW")
    if library["attributes"].get("capacitive_load_unit") != ["1", "pf"] or \
            library["attributes"].get("voltage_unit") != "1V":
        raise AccessError(f"{path}: energy unit is not pF V^2 (pJ)")
    energies = {}
    for pin in walk(cell):
        if pin["kind"] != "pin":
            continue
        base = pin["name"].split("[")[0]
        for entry in pin["groups"]:
            if entry["kind"] != "internal_power":
                continue
            when = entry["attributes"].get("when", "1")
            energies.setdefault(base, []).append((when, scalar(entry, "rise_power"), scalar(entry, "fall_power")))
    leakage = cell["attributes"].get("cell_leakage_power")
    if leakage is None:
        raise AccessError(f"{path}: no cell_leakage_power")
    return {"energies": energies, "leakage_nw": float(leakage)}


def holds(when, values):
    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}, key=len, reverse=True):
        if name not in values:
            raise AccessError(f"when condition {when!r} names {name}")
    return bool(eval(expression, {"__builtins__": {}}, values))


def energy(liberty, pin, values):
    entries = liberty["energies"].get(pin)
    if not entries:
        raise AccessError(f"no internal power for pin {pin}")
    matches = [(rise, fall) for when, rise, fall in entries if holds(when, values)]
    if len(matches) != 1:
        raise AccessError(f"pin {pin}: {len(matches)} Liberty entries hold for {values}")
    return matches[0]


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def instance_name(path):
    path = path.replace("\\", "").replace(" ", "")
    path = re.sub(r"^dbf_tb\.dut\.", "", path)
    path = re.sub(r"\.u_power_access\.u_\w+$", "", path)
    return path.replace(".", "/")


def read_counts(path):
    if not path.is_file():
        raise AccessError(f"missing {path}")
    counts = {}
    window = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = COUNT_LINE.match(line.strip())
        if not match:
            raise AccessError(f"{path}:{number}: line not understood: {line!r}")
        span = (float(match.group(1)), float(match.group(2)))
        if window is None:
            window = span
        elif span != window:
            raise AccessError(f"{path}:{number}: window {span} against {window}")
        entry = counts.setdefault(instance_name(match.group(3)), {}).setdefault(match.group(4), {})
        if match.group(5):
            entry["CLK"] = ([int(value) for value in match.group(5).split()],
                            [int(value) for value in match.group(6).split()])
        else:
            entry[match.group(7)] = tuple(int(match.group(index)) for index in range(8, 12))
    if not counts:
        raise AccessError(f"{path}: no counts")
    return window, counts


def macro_power(liberty, groups, entry, window_ns):
    result = {"reads": 0, "writes": 0, "access_pj": 0.0, "idle_pj": 0.0, "pins_pj": 0.0}
    for group in groups:
        if group not in entry:
            raise AccessError(f"no counts for port group {group}")
        pins = entry[group]
        for name in ("CLK", *PINS):
            if name not in pins:
                raise AccessError(f"port group {group} has no {name} counts")
        prefix = group + "_"
        rises, falls = pins["CLK"]
        limit = EDGE_MARGIN * window_ns / PERIOD_NS + 1
        if sum(rises) > limit or sum(falls) > limit:
            raise AccessError(f"{group}: {sum(rises)} clock rises in {window_ns:.1f} ns, more than the clock gives")
        for state in range(8):
            values = {prefix + "MEN": state >> 2 & 1, prefix + "WEN": state >> 1 & 1, prefix + "REN": state & 1}
            rise, fall = energy(liberty, prefix + "CLK", values)
            charge = rises[state] * rise + falls[state] * fall
            if values[prefix + "MEN"]:
                result["access_pj"] += charge
                if values[prefix + "WEN"]:
                    result["writes"] += rises[state]
                elif values[prefix + "REN"]:
                    result["reads"] += rises[state]
            else:
                result["idle_pj"] += charge
        for name in PINS:
            rise_on, rise_off, fall_on, fall_off = pins[name]
            on = energy(liberty, prefix + name, {prefix + "MEN": 1})
            off = energy(liberty, prefix + name, {prefix + "MEN": 0})
            result["pins_pj"] += rise_on * on[0] + fall_on * on[1] + rise_off * off[0] + fall_off * off[1]
    result["leakage_w"] = liberty["leakage_nw"] * 1e-9
    result["internal_w"] = (result["access_pj"] + result["idle_pj"] + result["pins_pj"]) * 1e-12 / (window_ns * 1e-9)
    return result


def read_instances(path):
    instances = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "instance" and fields[2] in MASTERS:
            instances[fields[1].replace("\\", "")] = fields[2]
    return instances


def main():
    parser = argparse.ArgumentParser(description="SRAM power from counted accesses")
    parser.add_argument("counts", type=Path, help="POWER_ACCESS lines of the window dump")
    parser.add_argument("report", type=Path, help="the STA power report, for the macro instances")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    parser.add_argument("--liberty-dir", type=Path)
    arguments = parser.parse_args()
    try:
        lib_dir = arguments.liberty_dir
        if lib_dir is None:
            if not os.environ.get("PDK_ROOT"):
                raise AccessError("PDK_ROOT not set")
            lib_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
        libraries = {master: read_liberty(lib_dir / f"{master}_{CORNER}.lib") for master in MASTERS}
        window, counts = read_counts(arguments.counts)
        if abs(window[0] - arguments.from_ns) > 1e-3 or abs(window[1] - arguments.to_ns) > 1e-3:
            raise AccessError(f"counts taken from {window[0]} to {window[1]} ns, "
                              f"the window is {arguments.from_ns} to {arguments.to_ns} ns")
        if not arguments.report.is_file():
            raise AccessError(f"missing {arguments.report}")
        instances = read_instances(arguments.report)
        if not instances:
            raise AccessError(f"{arguments.report}: no macro instances")
        if set(instances) != set(counts):
            raise AccessError(f"macros counted {sorted(set(counts) - set(instances))} are not in the netlist, "
                              f"macros {sorted(set(instances) - set(counts))} were not counted")
        window_ns = window[1] - window[0]
        print(f"window {window[0]:.3f} {window[1]:.3f} corner {CORNER}")
        for name in sorted(instances):
            master = instances[name]
            try:
                power = macro_power(libraries[master], GROUPS[master], counts[name], window_ns)
            except AccessError as error:
                raise AccessError(f"{name}: {error}")
            print(f"access {name} {master} reads {power['reads']} writes {power['writes']} "
                  f"access_pj {power['access_pj']:.1f} idle_pj {power['idle_pj']:.1f} pins_pj {power['pins_pj']:.1f} "
                  f"internal_w {power['internal_w']:.6e} leakage_w {power['leakage_w']:.6e}")
    except AccessError as error:
        print(f"POWER_ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
