"""Stage wall times of a build, as a reStructuredText table.

usage: stage_times.py MAKE_LOG LEVEL_BUILD ...

Each LEVEL_BUILD folder holds logs/times.txt, which /usr/bin/time writes for
every stage ("NAME SECONDS s KB kB"). The thread count of a stage is read from
its command line in MAKE_LOG (-threads N, NUM_CORES=N for synthesis, -j N for
sign-off), unless its line in times.txt ends with "N threads". A step that
names none runs each tool at its own count. The sign-off folder's times.txt is
read when it is given, with the whole build's time from its build_time.txt,
since its steps run side by side. A stage found in times.txt without a thread
count, or a line of times.txt that does not parse, stops the script.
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
        failed = None
        for line in open(times):
            status = re.fullmatch(r"Command exited with non-zero status (\d+)\s*", line)
            if status:
                failed = status.group(1)
                continue
            match = re.fullmatch(r"(\S+) ([0-9.]+) s (\d+) kB(?: (\d+) threads)?\s*", line)
            if not match:
                raise ValueError(f"{folder}: unparsed line {line!r}")
            stage, seconds, memory = match.group(1), float(match.group(2)), int(match.group(3))
            if match.group(4):
                threads = int(match.group(4))
            elif (level, stage) in counts:
                threads = counts[(level, stage)]
            else:
                raise ValueError(f"{level} {stage}: no command line in {sys.argv[1]}")
            if failed:
                stage = f"{stage} (failed, status {failed})"
                failed = None
            total += seconds
            rows.append((level, stage, seconds, threads, memory))
        whole = os.path.join(folder, "build_time.txt")
        if os.path.exists(whole):
            match = re.search(r"^make_signoff ([0-9.]+) s", open(whole).read(), re.M)
            if not match:
                raise ValueError(f"{whole}: no make_signoff line")
            rows.append((level, "whole make signoff", float(match.group(1)), None, None))
        else:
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
