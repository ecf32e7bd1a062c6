#!/usr/bin/env python3
# ============================================================================
# power_reports.py -- workload power split of both levels
# ============================================================================

import argparse
import sys
from pathlib import Path

import power_ratios as ratios

# Every dynamic figure comes from a zero-delay simulation, and the SRAMs'
# Liberty exists at the typical corner only, so both are estimates.
ESTIMATE_CELLS = "estimate: zero-delay activity"
ESTIMATE_SRAM = "estimate: counted accesses, typical-only SRAM Liberty"
LEAKAGE = "typical Liberty"

TOP_ROWS = ("inverse engines", "beam banks", "clock tree", "register file", "rest of the top")
PAIR_ROWS = ("FFT engine", "MAC", "bank and weight SRAMs", "clock tree", "rest of the partition")


def top_row(unit):
    if unit in ("inverse engines", "register file"):
        return unit
    if unit == "SRAM macros":
        return "beam banks"
    if unit in ("clock tree", "clock gates"):
        return "clock tree"
    return "rest of the top"


def pair_row(unit):
    if unit in ("FFT engine", "MAC"):
        return unit
    if unit == "SRAM macros":
        return "bank and weight SRAMs"
    if unit in ("clock tree", "clock gates"):
        return "clock tree"
    return "rest of the partition"


def split(report):
    block = {}
    pair = {}
    leakage = 0.0
    leakage_pair = 0.0
    for name, cell, kind, internal, switching, leak in report["instances"]:
        level, unit = ratios.unit_of(name, cell, kind)
        if cell.startswith("RM_IHPSG13"):
            unit = "SRAM macros"
        dynamic = internal + switching
        leakage += leak
        row = level if level != "top" else top_row(unit)
        block[row] = block.get(row, 0.0) + dynamic
        if level == "u_pair0":
            row = pair_row(unit)
            pair[row] = pair.get(row, 0.0) + dynamic
            leakage_pair += leak
    block["leakage"] = leakage
    pair["leakage"] = leakage_pair
    return block, pair


def table(title, rows, splits, totals, bases, out):
    print(title, file=out)
    print("", file=out)
    print(f"{'':24s}" + "".join(f"{workload:>14s}" for workload in ratios.WORKLOADS) + "   basis", file=out)
    for row in rows:
        values = "".join(f"{splits[workload].get(row, 0.0) * 1e3:14.2f}" for workload in ratios.WORKLOADS)
        print(f"{row:24s}{values}   {bases(row)}", file=out)
    values = "".join(f"{totals[workload] * 1e3:14.2f}" for workload in ratios.WORKLOADS)
    print(f"{'total':24s}{values}   (mW)", file=out)
    print("", file=out)


def main():
    parser = argparse.ArgumentParser(description="power split of the three workloads")
    parser.add_argument("directory", type=Path)
    arguments = parser.parse_args()
    directory = arguments.directory
    try:
        reports = {}
        for workload in ratios.WORKLOADS:
            report = ratios.parse_report(directory / f"{workload}.power")
            ratios.count_macros(workload, report, ratios.parse_access(directory / f"{workload}.access"))
            reports[workload] = report
    except ratios.ReportError as error:
        print(f"POWER_ERROR {error}", file=sys.stderr)
        sys.exit(2)

    out = sys.stdout
    first = reports["full_load"]
    print(f"netlists {first['netlists'][0]} {first['netlists'][1]}, parasitics {first['parasitics']}, "
          "typical corner typ_1p20V_25C", file=out)
    for workload, report in reports.items():
        begin, end = report["access"]["window"]
        print(f"{workload:14s} window {begin:.1f} to {end:.1f} ns ({(end - begin) / 1e3:.3f} us), "
              f"activity {report['activity']}", file=out)
    print("", file=out)

    blocks = {}
    pairs = {}
    for workload, report in reports.items():
        blocks[workload], pairs[workload] = split(report)
    totals = {workload: sum(blocks[workload].values()) for workload in ratios.WORKLOADS}
    pair_totals = {workload: sum(pairs[workload].values()) for workload in ratios.WORKLOADS}

    def block_basis(row):
        if row == "leakage":
            return LEAKAGE
        if row == "beam banks":
            return ESTIMATE_SRAM
        if row.startswith("u_pair"):
            return ESTIMATE_CELLS + ", SRAMs counted"
        return ESTIMATE_CELLS

    def pair_basis(row):
        if row == "leakage":
            return LEAKAGE
        if row == "bank and weight SRAMs":
            return ESTIMATE_SRAM
        return ESTIMATE_CELLS

    table("Block (dbf_top with its four partitions), dynamic power by part, leakage apart",
          (*ratios.PAIRS, *TOP_ROWS, "leakage"), blocks, totals, block_basis, out)
    table("Partition u_pair0 (dbf_pair), dynamic power by part, leakage apart",
          (*PAIR_ROWS, "leakage"), pairs, pair_totals, pair_basis, out)

    # Ratios as power_ratios.py takes them
    cells = {}
    for workload, report in reports.items():
        groups = report["groups"]
        cells[workload] = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock", "Pad")
                              if group in groups)
    idle_ratio = cells["idle"] / cells["full_load"]
    partial_ratio = reports["partial_load"]["groups"]["Total"][3] / reports["full_load"]["groups"]["Total"][3]
    print(f"idle standard cells to full load     {100 * idle_ratio:5.1f}%  limit {100 * ratios.IDLE_LIMIT:.0f}%  "
          f"{'PASS' if idle_ratio <= ratios.IDLE_LIMIT else 'FAIL'}  ({ESTIMATE_CELLS})", file=out)
    print(f"partial load to full load, SRAMs in  {100 * partial_ratio:5.1f}%  limit {100 * ratios.PARTIAL_LIMIT:.0f}%  "
          f"{'PASS' if partial_ratio <= ratios.PARTIAL_LIMIT else 'FAIL'}  ({ESTIMATE_SRAM})", file=out)


if __name__ == "__main__":
    main()
