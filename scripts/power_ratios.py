#!/usr/bin/env python3
# ============================================================================
# power_ratios.py -- workload power tables and the two ratios
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

WORKLOADS = ("full_load", "partial_load", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PAIRS = ("u_pair0", "u_pair1", "u_pair2", "u_pair3")

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.65
ANNOTATION_MIN = 0.95
SUM_TOLERANCE = 0.01

# Unit of an instance, from the first levels of its path inside its level
PAIR_UNITS = {
    "u_fft": "FFT engine",
    "u_mac": "MAC",
    "u_input": "input stage",
    "u_seq": "sequencer",
    "u_weights": "weight write",
    "u_collar_wram": "BIST collars",
    "u_collar_bank0": "BIST collars",
    "u_collar_bank1": "BIST collars",
    "u_bank0": "bank wrappers",
    "u_bank1": "bank wrappers",
    "u_wram": "bank wrappers",
}
TOP_UNITS = {
    "u_ifft0": "inverse engines",
    "u_ifft1": "inverse engines",
    "u_beam_sum": "beam sum",
    "u_stream_in": "stream in",
    "u_stream_out": "stream out",
    "u_frame_seq": "frame sequencer",
    "u_regfile": "register file",
    "u_reload": "weight reload",
    "u_bist_ctrl": "BIST controller",
    "u_clock_root": "clock root",
}


class ReportError(Exception):
    pass


def parse_report(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    report = {"groups": {}, "instances": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path}:{number}"
        try:
            if not fields:
                raise ValueError
            kind = fields[0]
            if kind == "workload" and len(fields) == 6 and fields[2] == "activity" and fields[4] == "parasitics":
                report["workload"] = fields[1]
                report["activity"] = fields[3]
                report["parasitics"] = fields[5]
            elif kind == "netlists" and len(fields) == 3:
                report["netlists"] = (fields[1], fields[2])
            elif kind == "annotation" and len(fields) == 3:
                report["annotation"] = (int(fields[1]), int(fields[2]))
            elif kind == "group" and len(fields) == 6 and fields[1] in GROUPS:
                report["groups"][fields[1]] = [float(value) for value in fields[2:]]
            elif kind == "instance" and len(fields) == 7 and fields[3] in ("clock", "data"):
                values = [float(value) for value in fields[4:]]
                report["instances"].append((fields[1], fields[2], fields[3], *values))
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{where}: line not understood: {line!r}")
    for key in ("workload", "netlists", "annotation"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    for group in GROUPS:
        if group == "Pad":
            continue
        if group not in report["groups"]:
            raise ReportError(f"{path}: no {group} row")
    if not report["instances"]:
        raise ReportError(f"{path}: no instance rows")
    return report


# SRAM power counted from the enables at each clock edge (power_access.py)
def parse_access(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    access = {"window": None, "macros": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) == 5 and fields[0] == "window" and fields[3] == "corner":
                access["window"] = (float(fields[1]), float(fields[2]))
            elif len(fields) == 17 and fields[0] == "access" and fields[3::2] == [
                    "reads", "writes", "access_pj", "idle_pj", "pins_pj", "internal_w", "leakage_w"]:
                access["macros"][fields[1]] = {
                    "cell": fields[2], "reads": int(fields[4]), "writes": int(fields[6]),
                    "internal": float(fields[14]), "leakage": float(fields[16])}
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: line not understood: {line!r}")
    if access["window"] is None:
        raise ReportError(f"{path}: no window line")
    return access


# The STA's macro internal power gives way to the counted one
def count_macros(workload, report, access):
    rows = [row for row in report["instances"] if row[1].startswith("RM_IHPSG13")]
    names = {row[0].replace("\\", "") for row in rows}
    if names != set(access["macros"]):
        raise ReportError(f"{workload}: macros of the power report {sorted(names)} "
                          f"are not those counted {sorted(access['macros'])}")
    table = report["instances"]
    estimated = 0.0
    counted = 0.0
    for index, row in enumerate(table):
        if not row[1].startswith("RM_IHPSG13"):
            continue
        macro = access["macros"][row[0].replace("\\", "")]
        if macro["cell"] != row[1]:
            raise ReportError(f"{workload}: {row[0]} is {row[1]} in the power report, {macro['cell']} counted")
        estimated += row[3]
        counted += macro["internal"]
        table[index] = (row[0], row[1], row[2], macro["internal"], row[4], row[5])
    report["macro_estimated"] = report["groups"]["Macro"][0]
    report["groups"]["Macro"][0] += counted - estimated
    report["groups"]["Macro"][3] += counted - estimated
    report["groups"]["Total"][0] += counted - estimated
    report["groups"]["Total"][3] += counted - estimated
    report["macro_sta"] = report["macro_estimated"] + sum(report["groups"]["Macro"][1:3])
    report["access"] = access


def unit_of(name, cell, kind):
    parts = [part for part in re.split(r"[/.]", name.lstrip("\\")) if part]
    level = "top"
    if parts and parts[0] in PAIRS:
        level = parts[0]
        parts = parts[1:]
    if kind == "clock":
        return level, "clock gates" if cell.startswith("sg13g2_slgcp") else "clock tree"
    table = TOP_UNITS if level == "top" else PAIR_UNITS
    for part in parts[:-1]:
        if part in table:
            return level, table[part]
        break
    return level, "other" if level == "top" else "ports and glue"


def kind_of(cell, kind):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if kind == "clock":
        return "clock tree and gates"
    if re.match(r"sg13g2_s?df", cell):
        return "flip-flops"
    return "logic"


def summarise(report):
    levels = {}
    units = {}
    kinds = {}
    for name, cell, kind, internal, switching, leakage in report["instances"]:
        total = internal + switching + leakage
        level, unit = unit_of(name, cell, kind)
        is_macro = cell.startswith("RM_IHPSG13")
        if is_macro:
            unit = "SRAM macros"
        entry = levels.setdefault(level, [0.0, 0.0])
        entry[1 if is_macro else 0] += total
        group = "partitions" if level != "top" else "top"
        units[(group, unit)] = units.get((group, unit), 0.0) + total
        kinds[(group, kind_of(cell, kind))] = kinds.get((group, kind_of(cell, kind)), 0.0) + total
    return levels, units, kinds


def check(directory, out):
    errors = []
    reports = {}
    accesses = {}
    for workload in WORKLOADS:
        try:
            reports[workload] = parse_report(directory / f"{workload}.power")
            accesses[workload] = parse_access(directory / f"{workload}.access")
        except ReportError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"POWER_ERROR {error}", file=out)
        return 2

    # Consistency of the three runs
    for workload, report in reports.items():
        if report["workload"] != workload:
            errors.append(f"{workload}.power holds workload {report['workload']}")
        annotated, pins = report["annotation"]
        if pins == 0 or annotated / pins < ANNOTATION_MIN:
            errors.append(f"{workload}: activity on {annotated} of {pins} pins, below {ANNOTATION_MIN:.0%}")
        total = report["groups"]["Total"][3]
        summed = sum(sum(row[3:]) for row in report["instances"])
        if total <= 0 or abs(summed - total) > SUM_TOLERANCE * total:
            errors.append(f"{workload}: instances add up to {summed:.6e} W, report total {total:.6e} W")
    if not errors:
        for workload, report in reports.items():
            try:
                count_macros(workload, report, accesses[workload])
            except ReportError as error:
                errors.append(str(error))
    setups = {(report["netlists"], report["parasitics"]) for report in reports.values()}
    if len(setups) != 1:
        errors.append(f"workloads taken on different netlists or parasitics: {sorted(setups)}")
    if errors:
        for error in errors:
            print(f"POWER_ERROR {error}", file=out)
        return 2

    first = reports["full_load"]
    print(f"netlists {first['netlists'][0]} {first['netlists'][1]}, parasitics {first['parasitics']}, "
          "typical corner typ_1p20V_25C", file=out)
    print("", file=out)

    # Design groups
    print(f"{'workload':14s}{'internal':>10s}{'switching':>11s}{'leakage':>10s}{'cells':>10s}"
          f"{'SRAM':>10s}{'total':>10s}   (mW, standard cells unless named)", file=out)
    cells = {}
    totals = {}
    for workload, report in reports.items():
        groups = report["groups"]
        rows = [groups[group] for group in ("Sequential", "Combinational", "Clock", "Pad") if group in groups]
        internal, switching, leakage = (sum(row[index] for row in rows) * 1e3 for index in range(3))
        cells[workload] = internal + switching + leakage
        totals[workload] = groups["Total"][3] * 1e3
        macro = groups["Macro"][3] * 1e3
        print(f"{workload:14s}{internal:10.2f}{switching:11.2f}{leakage:10.2f}{cells[workload]:10.2f}"
              f"{macro:10.2f}{totals[workload]:10.2f}", file=out)
    print("", file=out)

    # SRAMs, counted against the STA's independent enables
    print(f"{'workload':14s}{'window (ns)':>24s}{'reads/us':>10s}{'writes/us':>11s}{'counted':>10s}"
          f"{'STA':>10s}   (mW, every macro; the STA takes the enables as independent)", file=out)
    for workload, report in reports.items():
        access = report["access"]
        begin, end = access["window"]
        span_us = (end - begin) / 1e3
        reads = sum(macro["reads"] for macro in access["macros"].values()) / span_us
        writes = sum(macro["writes"] for macro in access["macros"].values()) / span_us
        print(f"{workload:14s}{begin:12.1f}{end:12.1f}{reads:10.1f}{writes:11.1f}"
              f"{report['groups']['Macro'][3] * 1e3:10.2f}{report['macro_sta'] * 1e3:10.2f}", file=out)
    print("", file=out)

    # Levels
    summaries = {workload: summarise(report) for workload, report in reports.items()}
    print(f"{'level':10s}" + "".join(f"{workload + ' cells':>20s}{'SRAM':>8s}" for workload in WORKLOADS), file=out)
    for level in ("top", *PAIRS):
        row = f"{level:10s}"
        for workload in WORKLOADS:
            cell_mw, macro_mw = (value * 1e3 for value in summaries[workload][0].get(level, [0.0, 0.0]))
            row += f"{cell_mw:20.2f}{macro_mw:8.2f}"
        print(row, file=out)
    print("", file=out)

    # Units
    keys = sorted({key for summary in summaries.values() for key in summary[1]},
                  key=lambda key: (key[0], -summaries["full_load"][1].get(key, 0.0)))
    print(f"{'unit':36s}" + "".join(f"{workload:>14s}" for workload in WORKLOADS) + "   (mW)", file=out)
    for key in keys:
        row = f"{key[0] + ', ' + key[1]:36s}"
        for workload in WORKLOADS:
            row += f"{summaries[workload][1].get(key, 0.0) * 1e3:14.2f}"
        print(row, file=out)
    print("", file=out)

    # Kinds of cell
    keys = sorted({key for summary in summaries.values() for key in summary[2]})
    print(f"{'kind':36s}" + "".join(f"{workload:>14s}" for workload in WORKLOADS) + "   (mW)", file=out)
    for key in keys:
        row = f"{key[0] + ', ' + key[1]:36s}"
        for workload in WORKLOADS:
            row += f"{summaries[workload][2].get(key, 0.0) * 1e3:14.2f}"
        print(row, file=out)
    print("", file=out)

    # Ratios
    if cells["full_load"] <= 0 or totals["full_load"] <= 0:
        print("POWER_ERROR full-load power is zero", file=out)
        return 2
    idle_ratio = cells["idle"] / cells["full_load"]
    partial_ratio = totals["partial_load"] / totals["full_load"]
    idle_pass = idle_ratio <= IDLE_LIMIT
    partial_pass = partial_ratio <= PARTIAL_LIMIT
    print(f"RATIO idle_cells_to_full_cells    {100 * idle_ratio:6.1f}%  limit {100 * IDLE_LIMIT:.0f}%  "
          f"{'PASS' if idle_pass else 'FAIL'}", file=out)
    print(f"RATIO partial_total_to_full_total {100 * partial_ratio:6.1f}%  limit {100 * PARTIAL_LIMIT:.0f}%  "
          f"{'PASS' if partial_pass else 'FAIL'}", file=out)
    print(f"POWER_RATIOS {'PASS' if idle_pass and partial_pass else 'FAIL'}", file=out)
    return 0 if idle_pass and partial_pass else 1


def main():
    parser = argparse.ArgumentParser(description="workload power ratios from the power reports")
    parser.add_argument("directory", type=Path, help="folder holding full_load.power, partial_load.power, idle.power")
    arguments = parser.parse_args()
    sys.exit(check(arguments.directory, sys.stdout))


if __name__ == "__main__":
    main()
