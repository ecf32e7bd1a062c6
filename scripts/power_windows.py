#!/usr/bin/env python3
# ============================================================================
# power_windows.py -- steady-state dump windows from the bench logs
# ============================================================================

import os
import re
import sys
from pathlib import Path

# Full load: the bench's own window, which the sign-off's power also takes.
# A slot in it that is longer than the others (the block waiting for
# samples) is not the power script's to correct, so it is reported.
FULL_MIN_STARTS = 8

# Partial load: slot 7 alone. Frames 3 to 7 run beams 0 and 1 on pairs 0 to
# 2, so slot 7 holds them in every stage, and frame 8 turns pair 3 on again.
# The bench's own window is not taken, because while frames 4 to 7 leave it
# the partitions already work on frames 8 to 11.
PARTIAL_FIRST, PARTIAL_END = 7, 8
PARTIAL_SETTINGS = {3: "PAIR_EN 0111 BEAM_EN 0011", 8: "PAIR_EN 1111"}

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
    return begin, end


def windows(folder, waived, notes):
    result = {}

    starts, _, figures = read_log(folder, "full_load", waived)
    result["full_load"] = bench_window("full_load", starts, figures, notes)

    starts, settings, _ = read_log(folder, "partial_load", waived)
    for frame, text in PARTIAL_SETTINGS.items():
        if text not in settings.get(frame, ""):
            raise WindowError(f"partial_load frame {frame} settings are not {text}")
    moved = sorted(frame for frame in settings if min(PARTIAL_SETTINGS) < frame < PARTIAL_END)
    if moved:
        raise WindowError(f"partial_load changes settings in frames {moved}")
    result["partial_load"] = slot_window("partial_load", starts, PARTIAL_FIRST, PARTIAL_END)

    starts, _, figures = read_log(folder, "idle", waived)
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise WindowError("idle reports no window")
    begin = figures["window_start_ns"] + IDLE_START_OFFSET_NS
    end = figures["window_end_ns"] + IDLE_END_OFFSET_NS
    if not starts or max(starts.values()) >= begin:
        raise WindowError("idle window holds a frame start, or no frame started")
    if end <= begin:
        raise WindowError("idle window is empty")
    result["idle"] = (begin, end)
    return result


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_windows.py FOLDER")
    waived = []
    notes = []
    try:
        for workload, (begin, end) in windows(Path(sys.argv[1]), waived, notes).items():
            print(f"{workload} {begin:.3f} {end:.3f}")
        for line in waived:
            print(f"POWER_WAIVED {line}", file=sys.stderr)
        for line in notes:
            print(f"POWER_NOTE {line}", file=sys.stderr)
    except WindowError as error:
        print(f"POWER_ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
