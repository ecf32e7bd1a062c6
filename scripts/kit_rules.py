#!/usr/bin/env python3
# ============================================================================
# kit_rules.py -- verdict on a KLayout report of the antenna or TopMetal2 run
# ============================================================================

"""Read a report (.lyrdb) of scripts/kit_rules.sh and judge it.

  kit_rules.py antenna REPORT   cumulative metal ratio of each gate against
                                the technology LEF's 200; a ratio up to 220
                                may stand and is listed, any higher fails
  kit_rules.py tm2 REPORT       any TM2.bR marker fails

A report without the rule's categories, an item whose ratio cannot be read
and an item of any other antenna rule fail too. Exit 0 on a pass, 1 on a
miss, 2 on a report that cannot be read.
"""

import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STAND = 220.0

# The deck's cumulative sum at each metal layer
STEP = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
ORDER = list(STEP)


def die(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        die(f"{path}: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories.add(name.strip("'"))
    items = []
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((name, values))
    return categories, items


def centre(values):
    """Centre of the first polygon or edge pair among an item's values"""
    for value in values:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
        if value.startswith(("polygon:", "edge-pair:", "box:")) and len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


def antenna(path):
    categories, items = read(path)
    missing = [f"Ant.b_{layer}" for layer in ORDER if f"Ant.b_{layer}" not in categories]
    if missing:
        die(f"{path}: no category {', '.join(missing)}; the antenna run did not finish")
    gates = {}
    others = {}
    for name, values in items:
        match = re.fullmatch(r"Ant\.b_(\w+)", name)
        if not match:
            others[name] = others.get(name, 0) + 1
            continue
        layer = match.group(1)
        if layer not in STEP:
            die(f"{path}: unknown layer in category {name}")
        ratio = None
        for value in values:
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value.strip())
            if found and found.group(1) == STEP[layer]:
                ratio = float(found.group(2))
        where = centre(values)
        if ratio is None or where is None:
            die(f"{path}: item of {name} without its ratio {STEP[layer]} or its gate")
        gate = gates.setdefault(where, {})
        gate[layer] = ratio
    failed = 0
    print(f"{path}: {len(gates)} gates over the ratio of {LIMIT:g} on some layer")
    for where, layers in sorted(gates.items(), key=lambda entry: -max(entry[1].values())):
        first = min(layers, key=ORDER.index)
        worst = max(layers.values())
        verdict = "FAIL " if worst > STAND else "stand"
        failed += worst > STAND
        print(f"{verdict} gate at ({where[0]:.2f}, {where[1]:.2f}): {layers[first]:.1f} on {first}, "
              f"at most {worst:.1f} (on {', '.join(sorted(layers, key=ORDER.index))})")
    for name, count in sorted(others.items()):
        print(f"FAIL  {count} items of {name}")
        failed += count
    if failed:
        print(f"FAIL  antenna: {failed} over {STAND:g} or of other rules")
        return 1
    print(f"PASS  antenna: no gate over {STAND:g}, {len(gates)} between {LIMIT:g} and {STAND:g}")
    return 0


def tm2(path):
    categories, items = read(path)
    if "TM2.bR" not in categories:
        die(f"{path}: no category TM2.bR; the run did not finish")
    markers = [values for name, values in items if name == "TM2.bR"]
    for values in markers:
        where = centre(values)
        if where is None:
            die(f"{path}: TM2.bR marker without a place")
        print(f"FAIL  TM2.bR at ({where[0]:.2f}, {where[1]:.2f})")
    others = [name for name, _ in items if name != "TM2.bR"]
    if others:
        die(f"{path}: items of other rules: {sorted(set(others))}")
    if markers:
        print(f"FAIL  TM2.bR: {len(markers)} markers")
        return 1
    print("PASS  TM2.bR: no marker")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("antenna", "tm2"):
        die("usage: kit_rules.py antenna|tm2 REPORT")
    sys.exit({"antenna": antenna, "tm2": tm2}[sys.argv[1]](sys.argv[2]))
