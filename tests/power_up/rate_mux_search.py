#!/usr/bin/env python3
"""Start states of a port's rate mux and its select that delay the first lane clock edges after power-up.

We model the mux's ten registers and the port registers' side of the select (mux_half, the views of
the mux, reset_cycles and the core reset synchronizer) cycle by cycle on the clocks of the bench's
resets run, and try every start state against every phase of the two word clocks. Registers that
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
SHORTEST_PHASE = FULL_HALF_PERIOD

# The resets run releases rst_core_n and rst_lane_n together at 16 ns. We run on to 22 ns, past the
# core reset's end at 18.5 ns, so that the phases of the last switch that the reset starts are seen.
RELEASE = 16 * UNIT_PER_NS
END = 22 * UNIT_PER_NS

RESET_HOLD_CYCLES = 15
CYCLE_BITS = RESET_HOLD_CYCLES - 1
CYCLE_MASK = (1 << CYCLE_BITS) - 1

FULL_RISE, FULL_FALL, HALF_RISE, HALF_FALL, CCLK_RISE = 1, 2, 4, 8, 16

MUX_BITS = ["full_select_1", "full_select_2", "half_on_1", "half_on_2", "on_full",
            "half_select_1", "half_select_2", "full_on_1", "full_on_2", "on_half"]

# Views of the mux in the port registers, stage 1 and stage 2 of each synchronizer
VIEW_BITS = ["on_full_1", "on_full_2", "on_half_1", "on_half_2",
             "full_saw_half_1", "full_saw_half_2", "half_saw_full_1", "half_saw_full_2"]

# Views (on_full, on_half, full_saw_half, half_saw_full) that settle the select at 0 and at 1
SETTLED_VIEW = {0: (1, 0, 0, 1), 1: (0, 1, 1, 0)}

# Writes to CONTROL out of the bus registers' start state can reach the select only in the first
# three cclk cycles, before the core reset is on, and not in the cycle after a cycle in reset
WRITE_CYCLES = 3


def events(offsets_ps):
    """Edge times and labels of one phase pair."""
    full_offset, half_offset = offsets_ps
    found = {}
    for offset, half_period, rise, fall in ((full_offset * 10, FULL_HALF_PERIOD, FULL_RISE, FULL_FALL),
                                            (half_offset * 10, HALF_HALF_PERIOD, HALF_RISE, HALF_FALL)):
        for count in range(1, (END - offset) // half_period + 1):
            time = offset + count * half_period
            found[time] = found.get(time, 0) | (rise if count % 2 else fall)
    for time in range(CCLK_FIRST_RISE, END + 1, CCLK_PERIOD):
        found[time] = found.get(time, 0) | CCLK_RISE
    times = np.array(sorted(found), np.int64)
    return times, tuple(found[time] for time in times)


def order(times, labels):
    """What the run sees of one phase pair: the labels, for each edge the last one at least
    SHORTEST_PHASE before it, the last edge with the resets on, and the last one at least
    SHORTEST_PHASE before END. Phase pairs with the same order run alike, only their edge times
    differ, so each order is run once."""
    earlier = np.searchsorted(times, times - SHORTEST_PHASE, side="right") - 1
    released = int(np.searchsorted(times, RELEASE, side="right")) - 1
    last_clean = int(np.searchsorted(times, END - SHORTEST_PHASE, side="right")) - 1
    return labels, tuple(int(value) for value in earlier), released, last_clean


def select_starts():
    """Start states of the select side, one for each class of equivalent starts.

    A stage of the views counts only as SETTLED_VIEW[0], SETTLED_VIEW[1] or neither. In reset
    mux_half can only fall, and a cycle out of reset clears reset_cycles, so only its first
    reset_held counts: 0 and the 14 one-hot values stand for all 16,384. The core reset is on from
    the fourth cclk edge whatever its synchronizer started at, so starts that give the same select
    in the first three cycles, for either settled in the third, and the same first reset_held after
    them, act alike on every mux. We keep the first of each, preferring starts without writes.
    """
    none = (0, 0, 0, 0)
    patterns = (none, SETTLED_VIEW[0], SETTLED_VIEW[1])
    kept = {}
    for writes, cycles, core, stage1_view, stage2_view, select, rate in itertools.product(
            itertools.product((None, 0, 1), repeat=WRITE_CYCLES), [0] + [1 << bit for bit in range(CYCLE_BITS)],
            range(8), patterns, patterns, (0, 1), (0, 1)):
        start = dict(select=select, rate=rate, cycles=cycles, writes=writes, core_reset=core & 1,
                     core_stage2=(core >> 1) & 1, core_stage1=(core >> 2) & 1)
        for name, stage1, stage2 in zip(("on_full", "on_half", "full_saw_half", "half_saw_full"),
                                        stage1_view, stage2_view):
            start[name + "_1"] = stage1
            start[name + "_2"] = stage2
        key = (select_trace(start, False), select_trace(start, True))
        kept.setdefault(key, start)
    return list(kept.values())


def select_trace(start, settled_third):
    """mux_half in the first three cycles and the first cycle of reset_held after them"""
    select, rate, cycles = start["select"], start["rate"], start["cycles"]
    stage1, stage2, core_reset = start["core_stage1"], start["core_stage2"], start["core_reset"]
    views = [tuple(start[name + "_2"] for name in ("on_full", "on_half", "full_saw_half", "half_saw_full")),
             tuple(start[name + "_1"] for name in ("on_full", "on_half", "full_saw_half", "half_saw_full"))]
    was_reset = 0
    trace = [select]
    for cycle in range(1, 4):
        settled = settled_third if cycle == 3 else views[cycle - 1] == SETTLED_VIEW[select]
        held = core_reset and cycles >> (CYCLE_BITS - 1)
        write = start["writes"][cycle - 1]
        rate_next = 0 if core_reset else write if write is not None and not was_reset else rate
        select = 0 if held else rate_next if settled else select
        rate = rate_next
        cycles = ((cycles << 1) | 1) & CYCLE_MASK if core_reset else 0
        was_reset = core_reset
        stage1, stage2, core_reset = 0, stage1, 1 - stage2
        trace.append(select)
    cycle = 4
    while not cycles >> (CYCLE_BITS - 1):
        cycles = ((cycles << 1) | 1) & CYCLE_MASK
        cycle += 1
    return tuple(trace), cycle if select else 0


def start_states(selects, muxes=None):
    """Every mux start against every select-side start, or the given pairs, as arrays over the starts"""
    if muxes is None:
        count = (1 << len(MUX_BITS)) * len(selects)
        index = np.arange(count)
        mux = index & ((1 << len(MUX_BITS)) - 1)
        side = index >> len(MUX_BITS)
    else:
        count = len(muxes)
        mux = np.array(muxes)
        side = np.arange(count)
    state = {name: ((mux >> position) & 1).astype(bool) for position, name in enumerate(MUX_BITS)}
    for name in ["select", "rate", "core_reset", "core_stage1", "core_stage2"] + VIEW_BITS:
        state[name] = np.array([start[name] for start in selects], bool)[side]
    state["cycles"] = np.array([start["cycles"] for start in selects], np.int32)[side]
    state["write"] = [np.array([start["writes"][cycle] is not None for start in selects], bool)[side]
                      for cycle in range(WRITE_CYCLES)]
    state["written"] = [np.array([start["writes"][cycle] == 1 for start in selects], bool)[side]
                        for cycle in range(WRITE_CYCLES)]
    state["was_reset"] = np.zeros(count, bool)
    return state


def run(run_order, start):
    """One order over all starts: event indices of the first edges, the edge counts, and every
    phase (as a pair of event indices) that starts before the release, with a start that has it."""
    labels, earlier, released, last_clean = run_order
    s = {name: value.copy() if isinstance(value, np.ndarray) else value for name, value in start.items()}
    count = len(s["on_full"])
    none = len(labels)
    first_any = np.full(count, none, np.int64)
    first_full = np.full(count, none, np.int64)
    edges_low = np.zeros(count, np.int64)
    clean_edges_low = np.zeros(count, np.int64)
    last_rise = np.full(count, -1, np.int64)
    last_fall = np.full(count, -1, np.int64)
    clean_rise = np.zeros(count, bool)
    last_short = np.full(count, -1, np.int64)
    phases = {}
    full_clock = half_clock = False
    cclk_rises = 0

    for event, label in enumerate(labels):
        before = (full_clock & s["on_full"]) | (half_clock & s["on_half"])
        full_clock = bool(label & FULL_RISE or (full_clock and not label & FULL_FALL))
        half_clock = bool(label & HALF_RISE or (half_clock and not label & HALF_FALL))
        after = (full_clock & s["on_full"]) | (half_clock & s["on_half"])
        rise = after & ~before
        fall = before & ~after
        first_any = np.where(rise & (first_any == none), event, first_any)
        if label & FULL_RISE:
            first_full = np.where(rise & s["on_full"] & (first_full == none), event, first_full)
        if event <= released:
            edges_low += rise

        # A clean edge has a low phase before it and a high phase after it of at least half a
        # full-rate period; a shorter phase is a runt of the two gated clocks overlapping
        for edge, last in ((fall, last_rise), (rise, last_fall)):
            found = edge & (last >= 0) & (last <= released)
            if found.any():
                codes = last[found] * none + event
                unique, where = np.unique(codes, return_index=True)
                starts = np.flatnonzero(found)[where]
                for code, kept in zip(unique.tolist(), starts.tolist()):
                    phases.setdefault(divmod(code, none), kept)
        high_clean = last_rise <= earlier[event]
        low_clean = last_fall <= earlier[event]
        last_short = np.where((fall & ~high_clean) | (rise & (last_fall >= 0) & ~low_clean), event, last_short)
        clean_edges_low += fall & clean_rise & high_clean & (last_rise <= released)
        clean_rise = np.where(rise, low_clean, clean_rise & ~fall)
        last_rise = np.where(rise, event, last_rise)
        last_fall = np.where(fall, event, last_fall)

        # Registers sample before any of them changes
        new = {}
        if label & FULL_RISE:
            new.update(full_select_1=s["select"], full_select_2=s["full_select_1"],
                       half_on_1=s["on_half"], half_on_2=s["half_on_1"])
        if label & FULL_FALL:
            new["on_full"] = ~s["full_select_2"] & ~s["half_on_2"]
        if label & HALF_RISE:
            new.update(half_select_1=s["select"], half_select_2=s["half_select_1"],
                       full_on_1=s["on_full"], full_on_2=s["full_on_1"])
        if label & HALF_FALL:
            new["on_half"] = s["half_select_2"] & ~s["full_on_2"]
        if label & CCLK_RISE:
            cclk_rises += 1
            reset = s["core_reset"]
            select = s["select"]
            settled_full = ~select & s["on_full_2"] & ~s["on_half_2"] & s["half_saw_full_2"] & ~s["full_saw_half_2"]
            settled_half = select & s["on_half_2"] & ~s["on_full_2"] & s["full_saw_half_2"] & ~s["half_saw_full_2"]
            held = reset & (((s["cycles"] >> (CYCLE_BITS - 1)) & 1) == 1)
            rate_next = ~reset & s["rate"]
            if cclk_rises <= WRITE_CYCLES:
                write = s["write"][cclk_rises - 1] & ~s["was_reset"]
                rate_next = ~reset & np.where(write, s["written"][cclk_rises - 1], s["rate"])
            new.update(select=np.where(held, False, np.where(settled_full | settled_half, rate_next, select)),
                       rate=rate_next, was_reset=reset,
                       cycles=np.where(reset, ((s["cycles"] << 1) | 1) & CYCLE_MASK, 0),
                       on_full_1=s["on_full"], on_full_2=s["on_full_1"],
                       on_half_1=s["on_half"], on_half_2=s["on_half_1"],
                       full_saw_half_1=s["half_on_2"], full_saw_half_2=s["full_saw_half_1"],
                       half_saw_full_1=s["full_on_2"], half_saw_full_2=s["half_saw_full_1"],
                       core_stage1=np.full(count, event > released), core_stage2=s["core_stage1"],
                       core_reset=~s["core_stage2"])
        s.update(new)

    clean_edges_low += clean_rise & (last_rise <= last_clean) & (last_rise <= released)
    return first_any, first_full, edges_low, clean_edges_low, last_short, phases


def one_run(run_order, start):
    """The run of one start, as event indices"""
    one = {name: [part[[start]] for part in value] if isinstance(value, list) else value[[start]]
           for name, value in STATES.items()}
    first_any, first_full, edges_low, clean, last_short, phases = run(run_order, one)
    return (int(first_any[0]), int(first_full[0]), int(edges_low[0]), int(clean[0]), int(last_short[0]),
            list(phases))


def figures(one, times):
    """First edge, first full-rate edge, edges and clean edges with the resets on, the shortest
    phase that starts before the release and the end of the last phase under SHORTEST_PHASE, of
    one start's run at one phase pair"""
    first_any, first_full, edges_low, clean, last_short, phases = one
    at = np.append(times, END + 1)
    shortest = min((times[j] - times[i] for i, j in phases), default=END)
    short_end = int(times[last_short]) if last_short >= 0 else 0
    return int(at[first_any]), int(at[first_full]), edges_low, clean, int(shortest), short_end


def describe(start):
    """A start as the bench's literals: bits from the last name of each list on the left"""
    def bits(names):
        return "".join("1" if STATES[name][start] else "0" for name in reversed(names))

    writes = "".join(("1" if written[start] else "0") if write[start] else "."
                     for write, written in zip(STATES["write"], STATES["written"]))
    return (f"{bits(MUX_BITS)} {bits(['select'])} {bits(VIEW_BITS)} "
            f"{bits(['core_reset', 'core_stage2', 'core_stage1'])} {int(STATES['cycles'][start]):04x} "
            f"{bits(['rate'])} {writes}")


def parse(text):
    """A start in describe's form, as the arguments of start_states"""
    mux, select, views, core, cycles, rate, writes = text.split()
    start = dict(select=int(select), rate=int(rate), cycles=int(cycles, 16),
                 writes=tuple(None if bit == "." else int(bit) for bit in writes))
    for names, value in ((VIEW_BITS, views), (["core_reset", "core_stage2", "core_stage1"], core)):
        for name, bit in zip(reversed(names), value):
            start[name] = int(bit)
    return start, int(mux, 2)


def check_classes(selects, count):
    """Random select-side starts against the classes, at a few phase pairs"""
    generator = np.random.default_rng(1)
    randoms = []
    for _ in range(count):
        start = dict(select=int(generator.integers(2)), rate=int(generator.integers(2)),
                     cycles=int(generator.integers(1 << CYCLE_BITS)),
                     writes=tuple((None, 0, 1)[value] for value in generator.integers(3, size=WRITE_CYCLES)))
        for name in VIEW_BITS + ["core_reset", "core_stage2", "core_stage1"]:
            start[name] = int(generator.integers(2))
        randoms.append(start)
    missing = 0
    for offsets in ((0, 0), (243, 684), (432, 1773), (882, 432), (693, 1134), (450, 900), (100, 1700)):
        run_order = order(*events(offsets))
        found = []
        for starts in (selects, randoms):
            results = run(run_order, start_states(starts))[:5]
            found.append(set(zip(*(result.tolist() for result in results))))
        missing += len(found[1] - found[0])
        print(f"{offsets[0]:4d} {offsets[1]:5d}: {len(found[0])} results of the classes, {len(found[1])} of random "
              f"starts, {len(found[1] - found[0])} of these missing")
    print(f"class check {'FAIL' if missing else 'PASS'}")
    return 1 if missing else 0


STATES = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--step", type=int, default=1, help="offset grid in ps")
    parser.add_argument("--full", type=int, nargs=2, default=[0, 890], help="full offset range in ps")
    parser.add_argument("--half", type=int, nargs=2, default=[0, 1781], help="half offset range in ps")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--no-writes", action="store_true", help="only starts that write no rate")
    parser.add_argument("--check-classes", type=int, metavar="COUNT",
                        help="run COUNT random select-side starts against every mux start at a few phase pairs, "
                        "and fail on a result that no class gives")
    parser.add_argument("--show", nargs=9, metavar=("FULL_PS", "HALF_PS", "MUX", "SELECT", "VIEWS", "CORE", "CYCLES",
                                                    "RATE", "WRITES"), help="figures of one start")
    arguments = parser.parse_args()

    if arguments.show:
        start, mux = parse(" ".join(arguments.show[2:]))
        STATES.update(start_states([start], [mux]))
        times, labels = events((int(arguments.show[0]), int(arguments.show[1])))
        first_any, first_full, edges_low, clean, shortest, short_end = figures(one_run(order(times, labels), 0), times)
        print(f"{describe(0)}: first edge {first_any / UNIT_PER_NS:.4f} ns, first full-rate edge "
              f"{first_full / UNIT_PER_NS:.4f} ns, {edges_low} edges and {clean} clean edges by 16 ns, shortest "
              f"phase {shortest / UNIT_PER_NS:.4f} ns, last phase under 445.5 ps "
              + (f"ending at {short_end / UNIT_PER_NS:.4f} ns" if short_end else "none"))
        return 0

    selects = select_starts()
    if arguments.check_classes:
        return check_classes(selects, arguments.check_classes)
    if arguments.no_writes:
        selects = [start for start in selects if start["writes"] == (None,) * WRITE_CYCLES]
    STATES.update(start_states(selects))

    # Phase pairs by order
    orders = {}
    for full_offset, half_offset in itertools.product(range(arguments.full[0], arguments.full[1] + 1, arguments.step),
                                                      range(arguments.half[0], arguments.half[1] + 1, arguments.step)):
        times, labels = events((full_offset, half_offset))
        orders.setdefault(order(times, labels), []).append((full_offset, half_offset, times))
    print(f"{len(selects)} select-side classes, {len(STATES['on_full'])} starts, "
          f"{sum(len(points) for points in orders.values())} phase pairs in {len(orders)} orders")

    names = ("first full-rate edge", "first edge", "fewest edges", "fewest clean edges", "shortest phase",
             "last short phase")
    worst = {name: [] for name in names}
    for run_order, points in orders.items():
        first_any, first_full, edges_low, clean, last_short, phases = run(run_order, STATES)
        none = len(run_order[0])
        chosen = {"first full-rate edge": int(np.argmax(first_full)),
                  "first edge": int(np.argmax(first_any)),
                  "fewest edges": int(np.argmax(-edges_low * (none + 1) + first_any)),
                  "fewest clean edges": int(np.argmax(-clean * (none + 1) + first_any)),
                  "last short phase": int(np.argmax(last_short))}
        pairs = np.array(list(phases), np.int64).reshape(-1, 2)
        runs = {}
        for full_offset, half_offset, times in points:
            rows = dict(chosen)
            if len(pairs):
                lengths = times[pairs[:, 1]] - times[pairs[:, 0]]
                rows["shortest phase"] = phases[tuple(pairs[int(np.argmin(lengths))].tolist())]
            else:
                rows["shortest phase"] = chosen["first edge"]
            for name, start in rows.items():
                if start not in runs:
                    runs[start] = one_run(run_order, start)
                    assert runs[start][:5] == (first_any[start], first_full[start], edges_low[start], clean[start],
                                               last_short[start])
                result = figures(runs[start], times)
                score = {"first full-rate edge": result[1], "first edge": result[0],
                         "fewest edges": -result[2] * END + result[0],
                         "fewest clean edges": -result[3] * END + result[0],
                         "shortest phase": -result[4], "last short phase": result[5]}[name]
                worst[name].append((score, full_offset, half_offset, start) + result)

    print("columns: full offset ps, half offset ps, start (mux bits " + " ".join(reversed(MUX_BITS))
          + ", mux_half, view bits " + " ".join(reversed(VIEW_BITS)) + ", the core reset synchronizer's stages 1 "
          "and 2 and core_reset, reset_cycles, rate_half, rate written in cclk cycles 1 to 3), first edge ns, "
          "first full-rate edge ns, edges and clean edges by 16 ns, shortest phase starting by 16 ns, end of the "
          "last phase under 445.5 ps ns (0: none)")
    for name, rows in worst.items():
        rows.sort(key=lambda row: (row[0], row[1], row[2]), reverse=True)
        print(f"{name}:")
        for row in rows[:arguments.top]:
            full_offset, half_offset, start, first_any, first_full, edges_low, clean, shortest, short_end = row[1:]
            print(f"  {full_offset:4d} {half_offset:5d} {describe(start)} {first_any / UNIT_PER_NS:7.4f} "
                  f"{first_full / UNIT_PER_NS:7.4f} {edges_low:3d} {clean:3d} {shortest / UNIT_PER_NS:7.4f} "
                  f"{short_end / UNIT_PER_NS:7.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
