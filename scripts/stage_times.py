"""Stage wall times of a build, as a reStructuredText table.

usage: stage_times.py MAKE_LOG LEVEL_BUILD ...

Each LEVEL_BUILD folder holds logs/times.txt, which /usr/bin/time writes for
every stage ("NAME SECONDS s KB kB"). The thread count of a stage is read from
its command line in MAKE_LOG (-threads N, NUM_CORES=N for synthesis, -j N for
sign-off). A step that names none, such as the own checks, runs each tool at
its own count. The sign-off folder's times.txt is read when it is given. A
stage found in times.txt without a command line in the log, or a line of
times.txt that does not parse, stops the script.
"""

import os
import re
import sys


def thread_counts(make_log):
    counts = {}
    pattern = re.compile(r'time -f "(\S+) %e s %M kB" -a -o (\S+?)(?:/logs)?/times.txt (.*)')
    for line in open(make_log, errors="replace"):
        match = pattern.search(line)
        if not match:
            continue
        stage, level, command = match.groups()
        threads = re.search(r"(?:-threads |NUM_CORES=|-j )(\d+)", command)
        counts[(os.path.basename(level), stage)] = int(threads.group(1)) if threads else "each tool its own"
    return counts


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    counts = thread_counts(sys.argv[1])
    rows = []
    for folder in sys.argv[2:]:
        level = os.path.basename(os.path.normpath(folder))
        total = 0.0
        times = os.path.join(folder, "logs", "times.txt")
        if not os.path.exists(times):
            times = os.path.join(folder, "times.txt")
        for line in open(times):
            match = re.fullmatch(r"(\S+) ([0-9.]+) s (\d+) kB\s*", line)
            if not match:
                raise ValueError(f"{folder}: unparsed line {line!r}")
            stage, seconds, memory = match.group(1), float(match.group(2)), int(match.group(3))
            if (level, stage) not in counts:
                raise ValueError(f"{level} {stage}: no command line in {sys.argv[1]}")
            total += seconds
            rows.append((level, stage, seconds, counts[(level, stage)], memory))
        rows.append((level, "all stages", total, None, None))

    print(".. list-table::\n   :header-rows: 1\n   :widths: 20 30 20 15 15\n")
    print("   * - Level\n     - Stage\n     - Wall time\n     - Threads\n     - Peak memory")
    for level, stage, seconds, threads, memory in rows:
        minutes = f"{seconds / 60:.1f} min" if seconds >= 60 else f"{seconds:.0f} s"
        print(f"   * - {level}\n     - {stage}\n     - {minutes}\n     - {threads if threads else ''}\n"
              f"     - {f'{memory / 1048576:.1f} GB' if memory else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
