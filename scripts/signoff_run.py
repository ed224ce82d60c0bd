"""What a sign-off run judged, from its own files."""
import hashlib
import json
import sys
import time
from itertools import zip_longest
from pathlib import Path

USAGE = "usage: signoff_run.py judged RUN DEF [GDS] | verdict RUN"


def report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        sys.exit(f"{run}: no report.json; sign-off has not run there")
    return json.loads(path.read_text()), path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def same_text(one, other):
    """Equal but for comment lines, which only name the writer."""
    with open(one) as first, open(other) as second:
        lines = (line for line in first if not line.startswith("#"))
        others = (line for line in second if not line.startswith("#"))
        return all(a == b for a, b in zip_longest(lines, others))


def judged(run, def_file, gds=None):
    data, _ = report(run)
    inputs = data.get("inputs") or {}
    if not inputs:
        sys.exit(f"{run}: the report lists no inputs")
    # The report's hashes are taken when the run ends, not when it reads a file, so the layout is
    # compared with the run's own export of it instead.
    exported = Path(run) / "layout" / "final.def"
    if not exported.is_file():
        sys.exit(f"{run}: no layout/final.def")
    if not Path(def_file).is_file():
        sys.exit(f"{def_file} is missing")
    if not same_text(exported, def_file):
        sys.exit(f"{run} judged another layout than {def_file} holds now")
    if gds:
        read = [path for path in inputs if Path(path).name == Path(gds).name]
        if not read:
            sys.exit(f"{run} did not read {Path(gds).name}")
        if not Path(gds).is_file() or all(inputs[path] != digest(gds) for path in read):
            sys.exit(f"{run} judged another {Path(gds).name} than {gds} holds now")
    for path, sha in inputs.items():
        if path.startswith("build/"):
            continue
        if not Path(path).is_file() or digest(path) != sha:
            sys.exit(f"{run} read {path} as it was before it changed")
    print(f"{run} ({data.get('verdict')}) judged {def_file}{' and ' + gds if gds else ''}")


def verdict(run):
    data, path = report(run)
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
    print(f"{data.get('verdict')}, report of {stamp}")


if __name__ == "__main__":
    if len(sys.argv) in (4, 5) and sys.argv[1] == "judged":
        judged(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "verdict":
        verdict(sys.argv[2])
    else:
        sys.exit(USAGE)
