#!/usr/bin/env python3
# ============================================================================
# power_saif.py -- window correction of a simulator activity dump
# ============================================================================

# Verilator counts DURATION from time zero even when the dump starts later,
# and counts one rise at the start for every net that is high then. T1 and
# the other toggles hold the window only. The reader takes activity and duty
# over DURATION, so DURATION is set to the window, and the start rises are
# taken off with a second dump of the same run that opens at the same time
# and closes 1 ns later, where no clock edge falls.
#
# The reader looks instances up by their names as written, and it names an
# instance of a flattened netlist with its slashes escaped (u_fft\/_123_).
# Verilator writes those names with escapes of its own or none, and a slash
# cannot stand in a plain name, so every instance name is written quoted in
# the reader's form. Nets with a slash are wires of a flattened level, never
# pins, and are dropped. Only the bench's scope is kept, because the reader
# takes one top instance and cannot parse the name of Verilator's port scope.

import argparse
import os
import re
import sys

ESCAPE = re.compile(r"\\(.)")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")
NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
HEADER = ("//", "(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER", ")")


def fail(message):
    print(f"POWER_ERROR {message}", file=sys.stderr)
    sys.exit(1)


def timescale_ns(line):
    match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)\s*", line.strip())
    if not match:
        fail(f"timescale not understood: {line.strip()}")
    return int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("start_dump", help="the same run dumped from the window start for 1 ns")
    parser.add_argument("output")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    arguments = parser.parse_args()
    if arguments.to_ns <= arguments.from_ns:
        fail(f"empty window {arguments.from_ns} to {arguments.to_ns} ns")

    nets = 0
    rises = 0
    instances = 0
    window = None
    skip_depth = 0
    dropped = 0
    net_block = None
    with open(arguments.dump) as dump, open(arguments.start_dump) as start, open(arguments.output + ".part", "w") as out:
        for number, (line, start_line) in enumerate(zip(dump, start), 1):
            stripped = line.strip()
            if skip_depth or (line.startswith(" (INSTANCE ") and stripped != "(INSTANCE dbf_tb"):
                skip_depth += line.count("(") - line.count(")")
                continue
            match = NET.match(line)
            if match:
                start_match = NET.match(start_line)
                if not start_match or start_match.group(2) != match.group(2):
                    fail(f"line {number}: the two dumps differ ({stripped} against {start_line.strip()})")
                indent, name = match.group(1), match.group(2)
                if "/" in name:
                    dropped += 1
                    continue
                if net_block:
                    out.write(net_block)
                    net_block = ""
                if not PLAIN_NAME.fullmatch(name):
                    fail(f"line {number}: net name {name} cannot be read back")
                high, floating, unknown, toggles = (int(match.group(index)) for index in (4, 5, 6, 8))
                start_toggles = int(start_match.group(8))
                if start_toggles > 1 or start_toggles > toggles:
                    fail(f"line {number}: {start_toggles} toggles in the first 1 ns of {name}")
                toggles -= start_toggles
                rises += start_toggles
                low = window - high - floating - unknown
                if low < 0:
                    fail(f"line {number}: {name} is high longer than the window")
                out.write(f"{indent}({name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) "
                          f"(TB {match.group(7)}) (TC {toggles}))\n")
                nets += 1
            elif stripped == "(NET":
                net_block = line
            elif stripped == ")" and net_block is not None:
                # A block left without nets is dropped, since the reader needs one
                if not net_block:
                    out.write(line)
                net_block = None
            elif stripped.startswith("(TIMESCALE"):
                scale = timescale_ns(stripped)
                window = round((arguments.to_ns - arguments.from_ns) / scale)
                out.write(line)
            elif stripped.startswith("(DURATION"):
                if window is None:
                    fail("DURATION ahead of TIMESCALE")
                out.write(f"(DURATION {window})\n")
            elif stripped.startswith("(INSTANCE "):
                name = ESCAPE.sub(r"\1", stripped[len("(INSTANCE "):]).replace("/", "\\/")
                quoted = name.replace("\\", "\\\\").replace('"', '\\"')
                out.write(f'{line[: len(line) - len(line.lstrip())]}(INSTANCE "{quoted}" scope\n')
                instances += 1
            elif stripped.startswith(HEADER) or not stripped:
                out.write(line)
            else:
                fail(f"line {number} not understood: {stripped}")
        if next(dump, None) is not None or next(start, None) is not None:
            fail("the two dumps have different lengths")
    if nets == 0 or instances == 0:
        fail(f"{arguments.dump} holds no nets")
    os.replace(arguments.output + ".part", arguments.output)
    print(f"POWER_SAIF {arguments.output} nets {nets} instances {instances} start_rises {rises} "
          f"wires_dropped {dropped}")


if __name__ == "__main__":
    main()
