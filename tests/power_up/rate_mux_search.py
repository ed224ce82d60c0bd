#!/usr/bin/env python3
"""Start states of a port's rate mux that delay its first output edges after power-up.

We model the mux's ten registers and the port's path from rst_core_n to the rate
bit cycle by cycle, with the word clocks and cclk of the bench's resets run, and
try every start state against every phase of the two word clocks. Registers that
share a clock edge take their inputs from before the edge, as in the simulator.
"""
import argparse
import itertools
import sys

import numpy as np

# Times in units of 0.1 ps, so that every edge of the bench lands on an integer
UNIT_PER_NS = 10000
FULL_HALF_PERIOD = 4455
HALF_HALF_PERIOD = 8910
CCLK_FIRST_RISE = 2500 + 4455
CCLK_PERIOD = 8910
RELEASE = 12 * UNIT_PER_NS
SHORTEST_PHASE = FULL_HALF_PERIOD
END = 16 * UNIT_PER_NS

MUX_BITS = ["full_select_1", "full_select_2", "half_on_1", "half_on_2", "on_full",
            "half_select_1", "half_select_2", "full_on_1", "full_on_2", "on_half"]

# Cycles of cclk until the rate bit is 0: the bit itself, core_reset, and the
# two stages of the core reset synchronizer
RESET_CLASSES = 5


def edges(offsets_ps):
    """Sorted (time, full rise, full fall, half rise, half fall, cclk rise) of one phase pair."""
    full_offset, half_offset = offsets_ps
    events = {}

    def add(time, index):
        events.setdefault(time, [0] * 5)[index] = 1

    time, level = full_offset * 10, 0
    while time + FULL_HALF_PERIOD <= END:
        time += FULL_HALF_PERIOD
        level ^= 1
        add(time, 0 if level else 1)
    time, level = half_offset * 10, 0
    while time + HALF_HALF_PERIOD <= END:
        time += HALF_HALF_PERIOD
        level ^= 1
        add(time, 2 if level else 3)
    time = CCLK_FIRST_RISE
    while time <= END:
        add(time, 4)
        time += CCLK_PERIOD
    return sorted(events.items())


def start_states():
    index = np.arange((1 << len(MUX_BITS)) * RESET_CLASSES)
    bits = {name: ((index >> position) & 1).astype(bool) for position, name in enumerate(MUX_BITS)}
    return index, bits, index >> len(MUX_BITS)


def run(offsets_ps, states):
    index, start, reset_class = states
    count = len(index)
    s = {name: value.copy() for name, value in start.items()}
    rate = reset_class > 0
    full_clock = half_clock = False
    cclk_rises = 0
    first_any = np.full(count, -1, np.int64)
    first_full = np.full(count, -1, np.int64)
    edges_low = np.zeros(count, np.int64)
    clean_edges_low = np.zeros(count, np.int64)
    shortest = np.full(count, END, np.int64)
    last_rise = np.full(count, -END, np.int64)
    last_fall = np.full(count, -END, np.int64)
    clean_rise = np.zeros(count, bool)

    for time, (full_rise, full_fall, half_rise, half_fall, cclk_rise) in edges(offsets_ps):
        before = (full_clock & s["on_full"]) | (half_clock & s["on_half"])
        full_clock = bool(full_rise or (full_clock and not full_fall))
        half_clock = bool(half_rise or (half_clock and not half_fall))
        after = (full_clock & s["on_full"]) | (half_clock & s["on_half"])
        rise = after & ~before
        first_any = np.where(rise & (first_any < 0), time, first_any)
        if full_rise:
            by_full = rise & s["on_full"]
            first_full = np.where(by_full & (first_full < 0), time, first_full)
        fall = before & ~after
        if time <= RELEASE:
            edges_low += rise

        # A clean edge has a low phase before it and a high phase after it of at least half a full-rate
        # period; a shorter phase is a runt of the two gated clocks overlapping
        high = time - last_rise
        low = time - last_fall
        shortest = np.where(fall & (last_rise >= 0) & (last_rise <= RELEASE), np.minimum(shortest, high), shortest)
        shortest = np.where(rise & (last_fall >= 0) & (time <= RELEASE), np.minimum(shortest, low), shortest)
        clean_edges_low += fall & clean_rise & (high >= SHORTEST_PHASE) & (last_rise <= RELEASE)
        clean_rise = np.where(rise, low >= SHORTEST_PHASE, clean_rise & ~fall)
        last_rise = np.where(rise, time, last_rise)
        last_fall = np.where(fall, time, last_fall)

        # Registers sample before any of them changes
        new = {}
        if full_rise:
            new.update(full_select_1=rate, full_select_2=s["full_select_1"],
                       half_on_1=s["on_half"], half_on_2=s["half_on_1"])
        if full_fall:
            new["on_full"] = ~s["full_select_2"] & ~s["half_on_2"]
        if half_rise:
            new.update(half_select_1=rate, half_select_2=s["half_select_1"],
                       full_on_1=s["on_full"], full_on_2=s["full_on_1"])
        if half_fall:
            new["on_half"] = s["half_select_2"] & ~s["full_on_2"]
        s.update(new)
        if cclk_rise:
            cclk_rises += 1
            rate = rate & (reset_class != cclk_rises)

    clean_edges_low += clean_rise & (END - last_rise >= SHORTEST_PHASE) & (last_rise <= RELEASE)
    first_any = np.where(first_any < 0, END + 1, first_any)
    first_full = np.where(first_full < 0, END + 1, first_full)
    return first_any, first_full, edges_low, clean_edges_low, shortest


def describe(state):
    bits = "".join(str((state >> position) & 1) for position in range(len(MUX_BITS)))
    return f"{bits}/{state >> len(MUX_BITS)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--step", type=int, default=9, help="offset grid in ps")
    parser.add_argument("--full", type=int, nargs=2, default=[0, 890], help="full offset range in ps")
    parser.add_argument("--half", type=int, nargs=2, default=[0, 1781], help="half offset range in ps")
    parser.add_argument("--top", type=int, default=5)
    arguments = parser.parse_args()

    states = start_states()
    worst = {name: [] for name in ("first full-rate edge", "first edge", "fewest edges", "fewest clean edges",
                                   "shortest phase")}
    for full_offset, half_offset in itertools.product(range(arguments.full[0], arguments.full[1] + 1, arguments.step),
                                                      range(arguments.half[0], arguments.half[1] + 1, arguments.step)):
        first_any, first_full, edges_low, clean_edges_low, shortest = run((full_offset, half_offset), states)
        for name, score in (("first full-rate edge", first_full), ("first edge", first_any),
                            ("fewest edges", -edges_low * END + first_any),
                            ("fewest clean edges", -clean_edges_low * END + first_any),
                            ("shortest phase", -shortest)):
            state = int(np.argmax(score))
            worst[name].append((int(score[state]), full_offset, half_offset, state, int(first_any[state]),
                                int(first_full[state]), int(edges_low[state]), int(clean_edges_low[state]),
                                int(shortest[state])))

    print("columns: full offset ps, half offset ps, state (bits " + " ".join(MUX_BITS)
          + " / cclk edges until the rate bit clears), first edge ns, first full-rate edge ns, edges by 12 ns, clean edges by 12 ns, shortest phase by 12 ns")
    for name, rows in worst.items():
        rows.sort(reverse=True)
        print(f"{name}:")
        for _, full_offset, half_offset, state, first_any, first_full, edges_low, clean, shortest in rows[:arguments.top]:
            print(f"  {full_offset:4d} {half_offset:5d} {describe(state)} {first_any / UNIT_PER_NS:7.4f} "
                  f"{first_full / UNIT_PER_NS:7.4f} {edges_low:3d} {clean:3d} {shortest / UNIT_PER_NS:7.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
