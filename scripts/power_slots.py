#!/usr/bin/env python3
# ============================================================================
# power_slots.py -- workload power slot by slot over each window
# ============================================================================

import argparse
import statistics
import sys
from pathlib import Path

import power_ratios as ratios

# The slots of a window are equally long and cover it, so their mean is the
# window's power. The STA's state-dependent internal power is not linear in
# the activity, which the tolerance allows for.
MEAN_TOLERANCE = 0.02
EDGE_TOLERANCE_NS = 1e-3


class SlotError(Exception):
    pass


def read_spans(path, fields):
    if not path.is_file():
        raise SlotError(f"missing {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        try:
            if len(parts) != fields or parts[0] not in ratios.WORKLOADS:
                raise ValueError
            rows.append((parts[0], *(int(value) for value in parts[1:fields - 2]),
                         float(parts[-2]), float(parts[-1])))
        except ValueError:
            raise SlotError(f"{path}:{number}: line not understood: {line!r}")
    return rows


def read_slots(directory):
    windows = {row[0]: row[1:] for row in read_spans(directory / "windows", 3)}
    slots = {}
    for workload, index, begin, end in read_spans(directory / "slots", 4):
        slots.setdefault(workload, []).append((index, begin, end))
    for workload in ratios.WORKLOADS:
        if workload not in windows or workload not in slots:
            raise SlotError(f"no window or no slots for {workload}")
        rows = slots[workload]
        if [row[0] for row in rows] != list(range(len(rows))):
            raise SlotError(f"{workload} slots are not numbered 0 to {len(rows) - 1} in order")
        edges = [rows[0][1]] + [row[2] for row in rows]
        starts = [row[1] for row in rows] + [rows[-1][2]]
        if any(abs(left - right) > EDGE_TOLERANCE_NS for left, right in zip(edges, starts)):
            raise SlotError(f"{workload} slots leave a gap or overlap")
        begin, end = windows[workload]
        if abs(edges[0] - begin) > EDGE_TOLERANCE_NS or abs(edges[-1] - end) > EDGE_TOLERANCE_NS:
            raise SlotError(f"{workload} slots run from {edges[0]} to {edges[-1]} ns, "
                            f"the window from {begin} to {end} ns")
    counts = {len(slots[workload]) for workload in ratios.WORKLOADS}
    if len(counts) != 1:
        raise SlotError(f"windows hold different numbers of slots: "
                        f"{ {workload: len(slots[workload]) for workload in ratios.WORKLOADS} }")
    return windows, slots


# Standard cells and SRAMs of one report, SRAMs counted by access
def power_of(directory, name, span):
    report = ratios.parse_report(directory / f"{name}.power")
    if report["workload"] != name:
        raise SlotError(f"{name}.power holds workload {report['workload']}")
    access = ratios.parse_access(directory / f"{name}.access")
    if any(abs(left - right) > EDGE_TOLERANCE_NS for left, right in zip(access["window"], span)):
        raise SlotError(f"{name}.access counts from {access['window'][0]} to {access['window'][1]} ns, "
                        f"the span is {span[0]} to {span[1]} ns")
    annotated, pins = report["annotation"]
    if pins == 0 or annotated / pins < ratios.ANNOTATION_MIN:
        raise SlotError(f"{name}: activity on {annotated} of {pins} pins, below {ratios.ANNOTATION_MIN:.0%}")
    ratios.count_macros(name, report, access)
    groups = report["groups"]
    cells = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock", "Pad") if group in groups)
    return {"setup": (report["netlists"], report["parasitics"]),
            "cells": cells * 1e3, "sram": groups["Macro"][3] * 1e3, "total": groups["Total"][3] * 1e3}


def spread(values):
    mean = statistics.fmean(values)
    deviation = statistics.pstdev(values)
    return mean, min(values), max(values), deviation, (max(values) - min(values)) / mean if mean else 0.0


def check(directory, out):
    windows, slots = read_slots(directory)
    window_power = {}
    slot_power = {}
    for workload in ratios.WORKLOADS:
        window_power[workload] = power_of(directory, workload, windows[workload])
        slot_power[workload] = [power_of(directory, f"{workload}.slot{index}", (begin, end))
                                for index, begin, end in slots[workload]]
    setups = {entry["setup"] for workload in ratios.WORKLOADS
              for entry in (window_power[workload], *slot_power[workload])}
    if len(setups) != 1:
        raise SlotError(f"slots taken on different netlists or parasitics: {sorted(setups)}")

    # Slot tables
    netlists, parasitics = setups.pop()
    print(f"netlists {netlists[0]} {netlists[1]}, parasitics {parasitics}, typical corner typ_1p20V_25C", file=out)
    print("", file=out)
    for workload in ratios.WORKLOADS:
        print(f"{workload + ' slot':18s}{'from (ns)':>12s}{'to (ns)':>12s}{'cells':>10s}{'SRAM':>10s}"
              f"{'total':>10s}   (mW, SRAMs counted by access)", file=out)
        for (index, begin, end), power in zip(slots[workload], slot_power[workload]):
            print(f"{index:<18d}{begin:12.1f}{end:12.1f}{power['cells']:10.2f}{power['sram']:10.2f}"
                  f"{power['total']:10.2f}", file=out)
        power = window_power[workload]
        print(f"{'window':18s}{windows[workload][0]:12.1f}{windows[workload][1]:12.1f}{power['cells']:10.2f}"
              f"{power['sram']:10.2f}{power['total']:10.2f}", file=out)
        print("", file=out)

    # Spread and agreement with the window
    errors = []
    print(f"{'workload':14s}{'part':>7s}{'slots':>7s}{'window':>10s}{'mean':>10s}{'min':>10s}{'max':>10s}"
          f"{'std':>10s}{'std/mean':>10s}{'range/mean':>12s}   (mW)", file=out)
    for workload in ratios.WORKLOADS:
        for part in ("total", "cells"):
            values = [power[part] for power in slot_power[workload]]
            mean, low, high, deviation, width = spread(values)
            whole = window_power[workload][part]
            relative = deviation / mean if mean else 0.0
            print(f"{workload:14s}{part:>7s}{len(values):7d}{whole:10.2f}{mean:10.2f}{low:10.2f}{high:10.2f}"
                  f"{deviation:10.3f}{100 * relative:9.2f}%{100 * width:11.2f}%", file=out)
            if whole <= 0 or abs(mean - whole) > MEAN_TOLERANCE * whole:
                errors.append(f"{workload} {part}: slot mean {mean:.3f} mW against {whole:.3f} mW "
                              f"over the window, more than {MEAN_TOLERANCE:.0%} apart")
    print("", file=out)
    for error in errors:
        print(f"POWER_ERROR {error}", file=out)
    if errors:
        return 1
    print(f"POWER_SLOTS {len(ratios.WORKLOADS)} workloads, {len(slots['full_load'])} slots each, "
          f"slot means within {MEAN_TOLERANCE:.0%} of their windows", file=out)
    return 0


def main():
    parser = argparse.ArgumentParser(description="workload power slot by slot")
    parser.add_argument("directory", type=Path, help="folder holding windows, slots and the power reports")
    arguments = parser.parse_args()
    try:
        code = check(arguments.directory, sys.stdout)
    except (SlotError, ratios.ReportError) as error:
        print(f"POWER_ERROR {error}", file=sys.stdout)
        code = 2
    sys.exit(code)


if __name__ == "__main__":
    main()
