#!/usr/bin/env python3
# ============================================================================
# power_windows.py -- steady-state dump windows from the bench logs
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# Full load: the bench's own window, which the sign-off's power also takes.
# A slot in it that is longer than the others (the block waiting for
# samples) is not the power script's to correct, so it is reported.
FULL_MIN_STARTS = 8

# Partial load: slots 7 to 16. Frames 3 to 17 run beams 0 and 1 on pairs 0
# to 2, so every stage works on them from slot 7 on, and frame 18 turns pair
# 3 on again. The window must hold at least as many slots as the full-load
# window.
PARTIAL_FIRST, PARTIAL_END = 7, 17
PARTIAL_SETTINGS = {3: "PAIR_EN 0111 BEAM_EN 0011", 18: "PAIR_EN 1111"}

# Window edges sit clear of the clock edges: 2 ns after a rising edge, and
# for idle 1 ns after the falling edge at which the bench reports it.
EDGE_OFFSET_NS = 2.0
IDLE_START_OFFSET_NS = 1.0
IDLE_END_OFFSET_NS = -3.0


class WindowError(Exception):
    pass


# A bench error that is known and does not touch the workload can be
# waived by a pattern in POWER_WAIVE_ERRORS. Every waived line is printed.
def read_log(folder, workload, waived):
    path = folder / f"{workload}.log"
    if not path.is_file():
        raise WindowError(f"missing {path}")
    lines = path.read_text().splitlines()
    body = [line for line in lines if not line.startswith("- ")]
    if not body or body[-1] != "BENCH PASS":
        pattern = os.environ.get("POWER_WAIVE_ERRORS", "")
        errors = [line for line in body if " ERROR " in line]
        if not (pattern and body and body[-1].startswith("BENCH FAIL") and errors
                and all(re.search(pattern, line) for line in errors)):
            raise WindowError(f"{workload} does not end with BENCH PASS")
        waived.extend(f"{workload} {line}" for line in errors)
    starts = {}
    for line in lines:
        match = re.fullmatch(r"POWER_FRAME_START (\d+) (\d+(?:\.\d+)?)", line)
        if match:
            starts[int(match.group(1))] = float(match.group(2))
    settings = {}
    for line in lines:
        match = re.fullmatch(r"\[\d+\] frame (\d+): (.*)", line)
        if match:
            settings[int(match.group(1))] = match.group(2)
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return starts, settings, figures


def slot_window(workload, starts, first, end):
    for frame in range(first, end + 1):
        if frame not in starts:
            raise WindowError(f"{workload} has no frame start {frame}")
    lengths = {round(starts[frame + 1] - starts[frame], 3) for frame in range(first, end)}
    if len(lengths) != 1:
        raise WindowError(f"{workload} slots {first} to {end - 1} differ in length: {sorted(lengths)}")
    return starts[first] + EDGE_OFFSET_NS, starts[end] + EDGE_OFFSET_NS


def bench_window(workload, starts, figures, notes):
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise WindowError(f"{workload} reports no window")
    begin = figures["window_start_ns"] + EDGE_OFFSET_NS
    end = figures["window_end_ns"] + EDGE_OFFSET_NS
    inside = sorted(time for time in starts.values() if begin < time < end)
    if len(inside) < FULL_MIN_STARTS:
        raise WindowError(f"{workload} window holds {len(inside)} frame starts, fewer than {FULL_MIN_STARTS}")
    lengths = [round(later - earlier, 3) for earlier, later in zip(inside, inside[1:])]
    usual = max(set(lengths), key=lengths.count)
    for start, length in zip(inside, lengths):
        if length != usual:
            notes.append(f"{workload} window holds a slot of {length} ns from {start} ns, "
                         f"the others {usual} ns")
    return begin, end, usual


# A window cut into slot lengths from its start. The edges keep the start's
# phase to the clock, because a slot is a whole number of cycles, and the
# last slot ends with the window.
def cut(begin, end, slot_ns, count):
    edges = [begin + index * slot_ns for index in range(count)] + [end]
    return list(zip(edges, edges[1:]))


def windows(folder, waived, notes):
    result = {}
    slots = {}

    # Full load sets the slot length and the count of slots
    starts, _, figures = read_log(folder, "full_load", waived)
    begin, end, slot_ns = bench_window("full_load", starts, figures, notes)
    full_ns = end - begin
    count = round(full_ns / slot_ns)
    result["full_load"] = (begin, end)
    slots["full_load"] = cut(begin, end, slot_ns, count)

    # Partial load, held from frame 3 until after its window
    starts, settings, _ = read_log(folder, "partial_load", waived)
    for frame, text in PARTIAL_SETTINGS.items():
        if text not in settings.get(frame, ""):
            raise WindowError(f"partial_load frame {frame} settings are not {text}")
    moved = sorted(frame for frame in settings if min(PARTIAL_SETTINGS) < frame < max(PARTIAL_SETTINGS))
    if moved:
        raise WindowError(f"partial_load changes settings in frames {moved}")
    if PARTIAL_END - PARTIAL_FIRST < count:
        raise WindowError(f"partial_load window holds {PARTIAL_END - PARTIAL_FIRST} slots, "
                          f"the full-load window {count}")
    result["partial_load"] = slot_window("partial_load", starts, PARTIAL_FIRST, PARTIAL_END)
    slots["partial_load"] = [(starts[frame] + EDGE_OFFSET_NS, starts[frame + 1] + EDGE_OFFSET_NS)
                             for frame in range(PARTIAL_FIRST, PARTIAL_END)]

    # Idle, as long as the full-load window from the bench's start
    starts, _, figures = read_log(folder, "idle", waived)
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise WindowError("idle reports no window")
    begin = figures["window_start_ns"] + IDLE_START_OFFSET_NS
    end = begin + full_ns
    if not starts or max(starts.values()) >= begin:
        raise WindowError("idle window holds a frame start, or no frame started")
    if end > figures["window_end_ns"] + IDLE_END_OFFSET_NS:
        raise WindowError(f"idle register traffic ends at {figures['window_end_ns']} ns, "
                          f"before the {full_ns:.1f} ns of the full-load window have passed")
    result["idle"] = (begin, end)
    slots["idle"] = cut(begin, end, slot_ns, count)
    return result, slots


def main():
    parser = argparse.ArgumentParser(description="dump windows of the three workloads")
    parser.add_argument("folder", type=Path, help="folder holding the bench logs")
    parser.add_argument("--slots", type=Path, help="file for the slots of every window")
    arguments = parser.parse_args()
    waived = []
    notes = []
    try:
        spans, slots = windows(arguments.folder, waived, notes)
        for workload, (begin, end) in spans.items():
            print(f"{workload} {begin:.3f} {end:.3f}")
        if arguments.slots:
            arguments.slots.write_text("".join(f"{workload} {index} {begin:.3f} {end:.3f}\n"
                                               for workload, edges in slots.items()
                                               for index, (begin, end) in enumerate(edges)))
        for line in waived:
            print(f"POWER_WAIVED {line}", file=sys.stderr)
        for line in notes:
            print(f"POWER_NOTE {line}", file=sys.stderr)
    except WindowError as error:
        print(f"POWER_ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
