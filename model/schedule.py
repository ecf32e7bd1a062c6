# ============================================================================
# schedule.py -- cycle check of the bank and weight RAM schedule
# ============================================================================

import argparse
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "common" / "dbf_pkg.sv"

POINTS      = 64
INSTANTS    = 32
ELEMENTS    = 8
PAIRS       = 4
BEAMS       = 4
ENGINES     = 2
FFT_READS   = 384
PHASE_LIMIT = 470
SLOT_CYCLES = 512
FRAMES      = 12

# Latencies that the RTL sets. Samples are taken to reach the input stage
# late and a frame start to follow the last sample early, the unsafe case for
# the ring quarter that the next FFT reads.
INPUT_LATENCY = 4
START_LATENCY = 1
QUEUE_DEPTH   = 2
DRAIN_DEPTH   = 4
READ_LATENCY  = 3

INPUT_PATTERNS = ["fastest", "round-robin", "bursty", "late"]
READY_PATTERNS = ["always", "throttled", "stalled"]
SUM_LATENCIES  = [1, 2, 3, 4, 5]


def bitrev6(p):
    return int(f"{p:06b}"[::-1], 2)


def package_constant(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if match is None:
        sys.exit(f"schedule: {name} not found in {PACKAGE}")
    return int(match.group(1))


def butterflies():
    for stage in range(6):
        half = 32 >> stage
        for group in range(1 << stage):
            for i in range(half):
                p = 2 * half * group + i
                yield stage, p, p + half


def read_cycles(hold_phase):
    cycles = []
    c = 1
    while len(cycles) < FFT_READS:
        if c % 8 != hold_phase:
            cycles.append(c)
        c += 1
    return cycles


# ----------------------------------------------------------------------------
# Stream source, frame sequencer and drain
# ----------------------------------------------------------------------------

def input_gaps(pattern, rng):
    late = {(3, 31, 7), (5, 10, 7), (8, 0, 0)}
    for frame in range(FRAMES):
        for instant in range(INSTANTS):
            for element in range(ELEMENTS):
                if pattern == "fastest":
                    gap = 1
                elif pattern == "round-robin":
                    gap = 2
                elif pattern == "bursty":
                    draw = rng.random()
                    gap = 1 if draw < 0.8 else rng.randint(2, 4) if draw < 0.95 else rng.randint(5, 20)
                else:
                    gap = 30 if (frame, instant, element) in late else 1
                yield frame, instant, element, gap


def output_ready(pattern, rng, cycle):
    if pattern == "always":
        return True
    if pattern == "throttled":
        return rng.random() < 0.4
    return not 3000 <= cycle < 4600


def run_sequencer(input_pattern, ready_pattern, hold_phases, seed):
    rng = random.Random(seed)
    samples = list(input_gaps(input_pattern, rng))
    starts = [0]
    accepts = []
    drains = []

    next_sample = 0
    offer = 0
    last_first = -8
    frame_done = {}

    drain_frame = [0] * ENGINES
    drain_point = [0] * ENGINES
    fifo = [0] * ENGINES
    drained = {}
    finished_engines = defaultdict(int)
    available = {}
    order = [(frame, n, beam) for frame in range(FRAMES - 3) for n in range(32, 64) for beam in range(BEAMS)]
    emitted = 0
    emitted_beams = defaultdict(int)

    cycle = 0
    while emitted < len(order) and cycle < 100000:
        slot = len(starts) - 1

        # frame start
        # The buffer filled in the coming slot last held frame slot-5, so the
        # start waits until that frame has been drained.
        if cycle % 8 == 0 and cycle > starts[-1] and len(starts) <= FRAMES:
            finished = frame_done.get(slot)
            refilled = slot - 5
            if (cycle >= starts[-1] + SLOT_CYCLES
                    and finished is not None and finished <= cycle - START_LATENCY
                    and (refilled < 0 or drained.get(refilled, cycle) < cycle)):
                starts.append(cycle)
                slot += 1

        # sample accept
        if next_sample < len(samples):
            frame, instant, element, gap = samples[next_sample]
            ready = frame <= slot + 1 and (element != 0 or cycle >= last_first + 8)
            if cycle >= offer and ready:
                accepts.append((cycle, frame, instant, element))
                if element == 0:
                    last_first = cycle
                if instant == INSTANTS - 1 and element == ELEMENTS - 1:
                    frame_done[frame] = cycle
                next_sample += 1
                if next_sample < len(samples):
                    offer = cycle + samples[next_sample][3]

        # drain reads in hold cycles
        for engine in range(ENGINES):
            frame = drain_frame[engine]
            if (cycle % 8 == hold_phases[engine] and frame < FRAMES - 3
                    and frame + 4 < len(starts) and fifo[engine] < DRAIN_DEPTH):
                n = 32 + drain_point[engine]
                drains.append((cycle, engine, frame, n))
                available[(engine, frame, n)] = cycle + READ_LATENCY
                fifo[engine] += 1
                drain_point[engine] += 1
                if drain_point[engine] == 32:
                    finished_engines[frame] += 1
                    if finished_engines[frame] == ENGINES:
                        drained[frame] = cycle
                    drain_point[engine] = 0
                    drain_frame[engine] += 1

        # output stream
        frame, n, beam = order[emitted]
        engine = beam // 2
        if available.get((engine, frame, n), cycle + 1) <= cycle and output_ready(ready_pattern, rng, cycle):
            emitted += 1
            emitted_beams[(engine, frame, n)] += 1
            if emitted_beams[(engine, frame, n)] == 2:
                fifo[engine] -= 1

        cycle += 1

    return starts, accepts, drains, emitted == len(order)


# ----------------------------------------------------------------------------
# Input stage queues
# ----------------------------------------------------------------------------

def input_writes(accepts, write_phase):
    """Returns the ring writes of every pair, both elements of an instant in one cycle."""
    writes = []
    worst = 0
    violations = []

    for pair in range(PAIRS):
        arrivals = defaultdict(list)
        for cycle, frame, instant, element in accepts:
            if element // 2 == pair:
                arrivals[cycle + INPUT_LATENCY].append((element % 2, frame, instant))

        queues = [deque(), deque()]
        end = max(arrivals) + 64
        for cycle in range(end):
            if cycle % 8 == write_phase and queues[0] and queues[1]:
                first, second = queues[0][0], queues[1][0]
                if first[0] == second[0] and first[1] < cycle and second[1] < cycle:
                    queues[0].popleft()
                    queues[1].popleft()
                    frame, instant = first[0]
                    writes.append((cycle, pair, frame, instant))

            for element, frame, instant in arrivals.get(cycle, []):
                queues[element].append(((frame, instant), cycle))

            for element in range(2):
                worst = max(worst, len(queues[element]))
                if len(queues[element]) > QUEUE_DEPTH:
                    violations.append(f"pair {pair} element {element}: queue holds "
                                      f"{len(queues[element])} words at cycle {cycle}")

    return writes, worst, violations


# ----------------------------------------------------------------------------
# Memory accesses
# ----------------------------------------------------------------------------

class Ledger:
    def __init__(self):
        self.events = []

    def read(self, cycle, memory, port, address, expect, kind):
        self.events.append((cycle, 0, memory, port, address, expect, kind))

    def write(self, cycle, memory, port, address, tag, kind):
        self.events.append((cycle, 1, memory, port, address, tag, kind))

    def check(self):
        violations = []
        distances = defaultdict(lambda: 1 << 30)

        ports = defaultdict(list)
        addresses = defaultdict(list)
        for cycle, is_write, memory, port, address, tag, kind in self.events:
            ports[(memory, port, cycle)].append(kind)
            addresses[(memory, address, cycle)].append(is_write)
        for (memory, port, cycle), kinds in ports.items():
            if len(kinds) > 1:
                violations.append(f"{memory} port {port} cycle {cycle}: {' and '.join(kinds)}")
        for (memory, address, cycle), kinds in addresses.items():
            if 0 in kinds and 1 in kinds:
                violations.append(f"{memory} word {address} cycle {cycle}: read and write collide")

        # Reads in a cycle see the words written before that cycle.
        content = {}
        for cycle, is_write, memory, port, address, tag, kind in sorted(self.events, key=lambda e: e[:2]):
            if is_write:
                content[(memory, address)] = (tag, cycle)
            elif tag is not None:
                found, written = content.get((memory, address), (None, None))
                if found != tag:
                    violations.append(f"{memory} word {address} cycle {cycle}: {kind} expects "
                                      f"{tag}, finds {found}")
                else:
                    distances[kind] = min(distances[kind], cycle - written)

        return violations, distances


def transform_accesses(ledger, memory, start, hold_phase, fft_lat, frame, reads_from, writes_to, label):
    """Reads port A in every non-hold cycle and writes port B FFT_LAT later."""
    cycles = read_cycles(hold_phase)
    index = 0
    for stage, p, q in butterflies():
        for word in (p, q):
            cycle = start + cycles[index]
            address, expect = reads_from(stage, word)
            kind = f"{label} stage {stage} read" if stage else f"{label} input read"
            ledger.read(cycle, memory, "A", address, expect, kind)
            ledger.write(cycle + fft_lat, memory, "B", writes_to(word), (label, frame, stage, word),
                         f"{label} write")
            index += 1
    return cycles[-1], cycles[-1] + fft_lat


# ----------------------------------------------------------------------------
# Schedule of one run
# ----------------------------------------------------------------------------

def check_run(fft_lat, pb_lat, sum_latency, input_pattern, ready_pattern, seed, hold_shift=0):
    ends = defaultdict(int)
    fill_phase = [(2 + 4 * engine + pb_lat + sum_latency) % 8 for engine in range(ENGINES)]
    hold_phases = [(phase - fft_lat + shift) % 8 for phase, shift in zip(fill_phase, [0, hold_shift])]

    starts, accepts, drains, complete = run_sequencer(input_pattern, ready_pattern, hold_phases, seed)
    writes, queue_worst, violations = input_writes(accepts, fft_lat % 8)
    if not complete:
        violations.append(f"frames stop after start {len(starts) - 1}, output incomplete")
    ledger = Ledger()

    def slot_cycle(cycle):
        slot = max(s for s, start in enumerate(starts) if start <= cycle)
        return cycle - starts[slot]

    # partition
    for pair in range(PAIRS):
        bank = f"pair{pair}.bank"
        wram = f"pair{pair}.wram"

        for cycle, write_pair, frame, instant in writes:
            if write_pair == pair:
                ledger.write(cycle, bank, "B", (frame % 4) * 32 + instant, ("input", frame, instant),
                             "input write")

        pb_cycles = []
        for slot, start in enumerate(starts):
            if slot >= 1:
                frame = slot - 1
                spectrum = 128 + 64 * (slot % 2)

                def reads_from(stage, word, slot=slot, spectrum=spectrum):
                    if stage:
                        return spectrum + word, ("fft", slot - 1, stage - 1, word)
                    older = word < 32
                    source = slot - 2 if older else slot - 1
                    expect = ("input", source, word % 32) if source >= 0 else None
                    return (source % 4) * 32 + word % 32, expect

                last_read, last_write = transform_accesses(
                    ledger, bank, start, 0, fft_lat, frame, reads_from,
                    lambda word, spectrum=spectrum: spectrum + word, "fft")
                ends["partition FFT reads"] = max(ends["partition FFT reads"], last_read)
                ends["partition FFT writes"] = max(ends["partition FFT writes"], last_write)

            if slot >= 2:
                spectrum = 128 + 64 * ((slot - 1) % 2)
                for k in range(POINTS):
                    word = bitrev6(k)
                    ledger.read(start + 8 * k, bank, "A", spectrum + word, ("fft", slot - 2, 5, word), "MAC read")
                    for beam in range(BEAMS):
                        c = 8 * k + 2 * beam
                        ledger.read(start + c, wram, "A", beam * POINTS + k, None, "MAC weight read")
                        pb_cycles.append(start + c + pb_lat)
                        ends["MAC weight reads"] = max(ends["MAC weight reads"], c)
                        ends["pb_valid"] = max(ends["pb_valid"], c + pb_lat)
                ends["MAC bank reads"] = max(ends["MAC bank reads"], 8 * (POINTS - 1))

        if len(pb_cycles) != len(set(pb_cycles)):
            violations.append(f"pair {pair}: two partial beams in one cycle")

        # reload words arrive at random and are written in the next odd cycle
        rng = random.Random(seed + pair)
        arrival = rng.randrange(4)
        pending = None
        while arrival < starts[-1] + SLOT_CYCLES:
            if pending is not None and pending >= arrival:
                violations.append(f"pair {pair}: reload word lost at cycle {arrival}")
            pending = arrival + 1 + arrival % 2
            ledger.write(pending, wram, "A", 256 + rng.randrange(256), ("reload", pending), "reload write")
            arrival += rng.randint(4, 12)

    # top
    for engine in range(ENGINES):
        bank = f"engine{engine}.bank"
        for slot, start in enumerate(starts):
            if slot >= 2:
                frame = slot - 2
                for k in range(POINTS):
                    c = 8 * k + 4 * engine + 2 + pb_lat + sum_latency
                    ledger.write(start + c, bank, "B", (frame % 4) * 64 + k, ("fill", frame, k), "fill write")
                    ends[f"fill writes {engine}"] = max(ends[f"fill writes {engine}"], c)

            if slot >= 3:
                frame = slot - 3
                base = (frame % 4) * 64

                def reads_from(stage, word, frame=frame, base=base):
                    if stage:
                        return base + word, ("ifft", frame, stage - 1, word)
                    return base + word, ("fill", frame, word)

                last_read, last_write = transform_accesses(
                    ledger, bank, start, hold_phases[engine], fft_lat, frame, reads_from,
                    lambda word, base=base: base + word, "ifft")
                ends[f"IFFT reads {engine}"] = max(ends[f"IFFT reads {engine}"], last_read)
                ends[f"IFFT writes {engine}"] = max(ends[f"IFFT writes {engine}"], last_write)

        for cycle, drain_engine, frame, n in drains:
            if drain_engine == engine:
                word = bitrev6(n)
                ledger.read(cycle, bank, "A", (frame % 4) * 64 + word, ("ifft", frame, 5, word), "drain read")
                if ready_pattern == "always":
                    ends[f"drain reads {engine}"] = max(ends[f"drain reads {engine}"], slot_cycle(cycle))

    # phase limits
    for name in ["partition FFT writes", "IFFT writes 0", "IFFT writes 1"]:
        if ends[name] > PHASE_LIMIT:
            violations.append(f"{name} end at cycle {ends[name]}, after {PHASE_LIMIT}")

    ledger_violations, distances = ledger.check()
    violations += ledger_violations
    slots = [b - a for a, b in zip(starts, starts[1:])]
    return {
        "violations": violations,
        "distances": distances,
        "ends": ends,
        "queue": queue_worst,
        "hold": hold_phases,
        "slots": (min(slots), max(slots)),
        "starts": len(starts),
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cycle check of the bank and weight RAM schedule")
    parser.add_argument("--inject", choices=["hold", "late"],
                        help="hold: engine 1 hold one cycle off; late: FFT_LAT raised past the 470 limit")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    text = PACKAGE.read_text()
    fft_lat = package_constant(text, "FFT_LAT")
    pb_lat = package_constant(text, "PB_LAT")
    hold_shift = 0
    if arguments.inject == "late":
        fft_lat = PHASE_LIMIT - 438 + 1
    elif arguments.inject == "hold":
        hold_shift = 1
    print(f"FFT_LAT {fft_lat}, PB_LAT {pb_lat}")

    failures = 0
    worst_queue = 0
    shortest, longest = 1 << 30, 0
    worst_distance = defaultdict(lambda: 1 << 30)
    runs = [(latency, "fastest", "always") for latency in SUM_LATENCIES[:-1]]
    runs += [(SUM_LATENCIES[-1], source, sink) for source in INPUT_PATTERNS for sink in READY_PATTERNS]
    if arguments.inject:
        runs = [(SUM_LATENCIES[-1], "fastest", "always")]
    for sum_latency, input_pattern, ready_pattern in runs:
        result = check_run(fft_lat, pb_lat, sum_latency, input_pattern, ready_pattern,
                           arguments.seed, hold_shift)
        worst_queue = max(worst_queue, result["queue"])
        shortest = min(shortest, result["slots"][0])
        longest = max(longest, result["slots"][1])
        for kind, distance in result["distances"].items():
            worst_distance[kind] = min(worst_distance[kind], distance)
        if result["violations"]:
            failures += 1
            print(f"FAIL sum latency {sum_latency}, input {input_pattern}, output {ready_pattern}: "
                  f"{len(result['violations'])} violations")
            for line in result["violations"][:4]:
                print(f"    {line}")
        if sum_latency == SUM_LATENCIES[-1] and input_pattern == "fastest" and ready_pattern == "always":
            nominal = result

    ends = nominal["ends"]
    print()
    print(f"Slot cycles at full rate, beam sum latency 5, hold phases {nominal['hold']}")
    print(f"{'phase':<28}{'ends':>6}{'limit':>7}{'margin':>8}")
    for name in sorted(ends, key=lambda n: ends[n]):
        limit = PHASE_LIMIT if "writes" in name and "fill" not in name else None
        margin = f"{limit - ends[name]:>8}" if limit else ""
        print(f"{name:<28}{ends[name]:>6}{limit or '':>7}{margin}")

    print()
    print("Over all runs, shortest write-to-read distance in cycles")
    for kind in sorted(worst_distance):
        print(f"{kind:<28}{worst_distance[kind]:>6}")
    print(f"{'input queue words':<28}{worst_queue:>6}  of {QUEUE_DEPTH}")
    print(f"{'slot length':<28}{shortest:>6}  to {longest}")

    print()
    print(f"{len(runs) - failures} of {len(runs)} runs pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
