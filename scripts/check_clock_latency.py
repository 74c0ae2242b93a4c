"""Compare a level's min and max clock tree paths with measured latencies.

usage: check_clock_latency.py TOLERANCE_PS MEASURED_TSV CORNER=LIBERTY ...

MEASURED_TSV has the columns corner, edge, min and max in ps, as the flat
timing run writes them. Every corner named must have both edges measured and
both clock tree paths in its Liberty view, or the check fails.
"""

import re
import sys


def measured_latency(path):
    latency = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["corner", "edge", "min", "max"]:
            raise ValueError(f"{path}: unexpected header {header[:4]}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                raise ValueError(f"{path}: short line {line!r}")
            corner, edge = fields[0], fields[1]
            latency[(corner, edge, "min")] = float(fields[2])
            latency[(corner, edge, "max")] = float(fields[3])
    return latency


def clock_tree_paths(path):
    """(side, edge) -> value of the clock tree path arcs."""
    paths = {}
    kind = sense = edge = None
    for line in open(path):
        line = line.strip()
        if re.match(r"timing\s*\(\s*\)\s*\{", line):
            kind, sense, edge = None, "positive_unate", None
        elif match := re.match(r"timing_type\s*:\s*(\w+)\s*;", line):
            kind = match.group(1)
        elif match := re.match(r"timing_sense\s*:\s*(\w+)\s*;", line):
            sense = match.group(1)
        elif match := re.match(r"cell_(rise|fall)\s*\(", line):
            edge = match.group(1)
        elif kind in ("min_clock_tree_path", "max_clock_tree_path") and line.startswith("values"):
            if sense != "positive_unate":
                raise ValueError(f"{path}: {sense} {kind}")
            key = (kind[:3], edge)
            if key in paths:
                raise ValueError(f"{path}: two {kind} {edge} values")
            paths[key] = float(re.search(r'"([^"]+)"', line).group(1))
    return paths


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    tolerance = float(sys.argv[1])
    measured = measured_latency(sys.argv[2])
    failed = 0
    compared = 0
    for argument in sys.argv[3:]:
        corner, _, liberty = argument.partition("=")
        paths = clock_tree_paths(liberty)
        for side in ("min", "max"):
            for edge in ("rise", "fall"):
                view = paths.get((side, edge))
                flat = measured.get((corner, edge, side))
                if view is None or flat is None:
                    print(f"FAIL clock {corner} {side} {edge}: view {view}, measured {flat}")
                    failed += 1
                    continue
                difference = view - flat
                verdict = "ok  " if abs(difference) <= tolerance else "FAIL"
                failed += verdict == "FAIL"
                compared += 1
                print(f"{verdict} clock {corner} {side}_clock_tree_path {edge}: view {view:.1f} ps, "
                      f"measured {flat:.1f} ps, difference {difference:+.1f} ps")
    if failed:
        print(f"FAIL clock: {failed} clock tree paths missing or more than {tolerance:g} ps from the measured latency")
        return 1
    print(f"PASS clock: {compared} clock tree paths within {tolerance:g} ps of the measured latency")
    return 0


if __name__ == "__main__":
    sys.exit(main())
