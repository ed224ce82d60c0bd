"""Rank the threshold voltage combinations of vt_search.tcl by the worst phase error at the mux output."""
import csv
import sys

# Half a full-rate period, and the top's share of each corner's rise-fall difference (pin to port pin)
HALF_PERIOD = 445.5


def main():
    top_offset = dict(item.split("=") for item in sys.argv[1].split(","))
    current = sys.argv[2]
    rows = {}
    for path in sys.argv[3:]:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                corner = row.pop("corner")
                times = {key: float(row.pop(key)) for key in ("rise_max", "fall_max", "rise_min", "fall_min")}
                choice = ",".join(row.values())
                offset = float(top_offset[corner])
                error_max = times["fall_max"] - HALF_PERIOD - times["rise_max"] + offset
                error_min = times["fall_min"] - HALF_PERIOD - times["rise_min"] + offset
                rows.setdefault(choice, {})[corner] = (times["rise_max"], error_max, error_min)
    if current not in rows:
        sys.exit(f"no row for the current choice {current}")
    ranked = []
    for choice, corners in rows.items():
        worst = max(max(abs(error_max), abs(error_min)) for _, error_max, error_min in corners.values())
        shift = max(abs(corners[corner][0] - rows[current][corner][0]) for corner in corners)
        ranked.append((worst, shift, choice))
    print("worst error (ps), largest delay change (ps), threshold voltages (buffer, gate, combiner, test gate, mux)")
    for worst, shift, choice in sorted(ranked)[:int(len(ranked) / 10) or 1]:
        if shift <= 8.0:
            print(f"{worst:6.2f} {shift:6.1f}  {choice}")
    worst, shift, choice = next(item for item in ranked if item[2] == current)
    print(f"current: {worst:6.2f} {shift:6.1f}  {choice}")


if __name__ == "__main__":
    main()
