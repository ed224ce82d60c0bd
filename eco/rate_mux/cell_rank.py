"""Rank the rate mux cell choices of cell_search.tcl.

A choice must keep the lane tree's clock arrivals near the reference layout's: the full-rate clock's early
arrival at SS (setup of the lane inputs) and its late arrival at FF (their hold), and tclk's late and early
arrivals at FF (shift-mode hold between the lane and cclk trees). Among those, the ranking is by the worst
error of the full-rate clock's phases at the mux output from half a period, over the corners and both
delay sets, with the top's own rise-fall difference added, or with --targets by the smallest margin of each
corner's shortest phase to its target.
"""
import argparse
import csv

HALF_PERIOD = 445.5


def read(paths):
    rows = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                key = (row["mode"], row["choice"])
                rows.setdefault(key, {})[row["corner"]] = {name: float(row[name]) for name in row
                                                          if name not in ("corner", "mode", "choice")}
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True,
                        help="top pin to port pin fall minus rise, CORNER=PS,... or CORNER=LOW:HIGH,... over the ports")
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--search", nargs="+", required=True)
    parser.add_argument("--phases", nargs="+", help="full-rate rows of the same choices on another extraction, "
                        "whose rise and fall give the phases in place of those of --search")
    parser.add_argument("--setup-loss", type=float, default=4.0, help="ps of early full-rate arrival at SS")
    parser.add_argument("--tclk-early", type=float, default=4.0, help="ps of early tclk arrival at FF")
    parser.add_argument("--tclk-late", type=float, default=0.0, help="ps of late tclk arrival at FF")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--targets", help="shortest phase to reach at the mux output, CORNER=PS,...; ranks by "
                        "the smallest margin to these instead of the worst error")
    arguments = parser.parse_args()
    top = {corner: [float(bound) for bound in value.split(":")]
           for corner, value in (item.split("=") for item in arguments.top.split(","))}
    targets = None
    if arguments.targets:
        targets = {corner: float(value) for corner, value in (item.split("=") for item in arguments.targets.split(","))}

    reference = {mode: corners for (mode, _), corners in read(arguments.reference).items()}
    search = read(arguments.search)
    phases = read(arguments.phases) if arguments.phases else search
    for mode in ("full", "tclk"):
        if mode not in reference or not any(key[0] == mode for key in search):
            raise SystemExit(f"no {mode} rows")

    # tclk options by the mux cell they share with the full-rate path
    tclk_by_mux = {}
    for (mode, choice), corners in search.items():
        if mode != "tclk":
            continue
        late = corners["FF"]["root_max"] - reference["tclk"]["FF"]["root_max"]
        early = corners["FF"]["root_min"] - reference["tclk"]["FF"]["root_min"]
        if late <= arguments.tclk_late and early >= -arguments.tclk_early:
            best = tclk_by_mux.get(choice.split()[-1])
            if best is None or abs(late) < abs(best[0]):
                tclk_by_mux[choice.split()[-1]] = (late, early, choice)

    ranked = []
    for (mode, choice), corners in search.items():
        if mode != "full" or choice.split()[-1] not in tclk_by_mux:
            continue
        setup = corners["SS"]["root_min"] - reference["full"]["SS"]["root_min"]
        hold = corners["FF"]["root_max"] - reference["full"]["FF"]["root_max"]
        if setup < -arguments.setup_loss or hold > 0:
            continue
        if (mode, choice) not in phases:
            raise SystemExit(f"no phases for {choice}")
        shortest = {}
        for corner, times in phases[(mode, choice)].items():
            for delays in ("max", "min"):
                for share in top[corner]:
                    error = times[f"fall_{delays}"] - HALF_PERIOD - times[f"rise_{delays}"] + share
                    shortest[corner] = min(shortest.get(corner, HALF_PERIOD), HALF_PERIOD - abs(error))
        if targets:
            key = -min(shortest[corner] - target for corner, target in targets.items())
        else:
            key = max(HALF_PERIOD - phase for phase in shortest.values())
        ranked.append((key, setup, hold, choice, tclk_by_mux[choice.split()[-1]], shortest))

    if targets:
        print("shortfall against the targets (negative: margin), full-rate early arrival at SS and late at FF "
              "against the reference, shortest phase by corner (ps):")
    else:
        print("worst phase error, full-rate early arrival at SS and late at FF against the reference, "
              "shortest phase by corner (ps):")
    print("  buffer, gate, combiner, test mux gate, mux; then tclk late and early at FF: buffer, tclk gate, mux")
    for key, setup, hold, choice, (late, early, tclk_choice), shortest in sorted(ranked)[:arguments.count]:
        phases = " ".join(f"{corner} {shortest[corner]:.2f}" for corner in sorted(shortest))
        print(f"{key:6.2f} {setup:6.1f} {hold:6.1f}  {choice:40s} | {late:5.1f} {early:5.1f}  {tclk_choice}  {phases}")


if __name__ == "__main__":
    main()
