"""Rank the rate mux cell choices of cell_search.tcl.

A choice must keep the lane tree's clock arrivals near the reference layout's: the full-rate clock's early
arrival at SS (setup of the lane inputs) and its late arrival at FF (their hold), and tclk's late and early
arrivals at FF (shift-mode hold between the lane and cclk trees). Among those, the ranking is by the worst
error of the full-rate clock's phases at the mux output from half a period, over the corners and both
delay sets, with the top's own rise-fall difference added.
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
    parser.add_argument("--top", required=True, help="top pin to port pin fall minus rise, CORNER=PS,...")
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--search", nargs="+", required=True)
    parser.add_argument("--setup-loss", type=float, default=4.0, help="ps of early full-rate arrival at SS")
    parser.add_argument("--tclk-early", type=float, default=4.0, help="ps of early tclk arrival at FF")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()
    top = {corner: float(value) for corner, value in (item.split("=") for item in arguments.top.split(","))}

    reference = {mode: corners for (mode, _), corners in read(arguments.reference).items()}
    search = read(arguments.search)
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
        if late <= 0 and early >= -arguments.tclk_early:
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
        errors = []
        for corner, times in corners.items():
            for delays in ("max", "min"):
                errors.append(times[f"fall_{delays}"] - HALF_PERIOD - times[f"rise_{delays}"] + top[corner])
        ranked.append((max(abs(error) for error in errors), setup, hold, choice, tclk_by_mux[choice.split()[-1]]))

    print("worst phase error, full-rate early arrival at SS and late at FF against the reference (ps):")
    print("  buffer, gate, combiner, test mux gate, mux; then tclk late and early at FF: buffer, tclk gate, mux")
    for worst, setup, hold, choice, (late, early, tclk_choice) in sorted(ranked)[:arguments.count]:
        print(f"{worst:6.2f} {setup:6.1f} {hold:6.1f}  {choice:40s} | {late:5.1f} {early:5.1f}  {tclk_choice}")


if __name__ == "__main__":
    main()
