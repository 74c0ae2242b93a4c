#!/usr/bin/env python3
"""usage: peak_report.py SLICE_REPORT TOP_REPORT OUTPUT RUN"""
import json
import re
import sys

SPEC_REGISTER_FILE_MW = 3.0
SUPPLY_V = 0.7
DROP_LIMIT_PCT = 3.0
PEAK_SCALE = 1.25
SLICES = 4
REGISTER_FILES = 5


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    for check in ("bench", "power", "ir"):
        if report["checks"].get(check, {}).get("status") != "pass":
            sys.exit(f"peak_report: {path}: check {check} did not pass")
    return report


def figure(report, name):
    for source in [report.get("figures", {})] + [c.get("figures", {}) for c in report["checks"].values()]:
        if name in source:
            value = source[name]
            return value["value"] if isinstance(value, dict) else value
    sys.exit(f"peak_report: {report['name']}: no figure {name}")


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    sys.exit(f"peak_report: {report['name']}: no item {check}/{name}")


def drop(report, net):
    text = item(report, "ir", f"drop/{net}")
    match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", text)
    if not match:
        sys.exit(f"peak_report: {report['name']}: unparsed drop line: {text}")
    return float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4)


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    slice_report = load(sys.argv[1])
    top_report = load(sys.argv[2])
    run = sys.argv[4]

    # workload window
    start = figure(top_report, "bench_peak_start_ns")
    end = figure(top_report, "bench_peak_end_ns")
    throughput = figure(top_report, "bench_chunks_per_kcycle")
    annotated = item(top_report, "power", "annotated")
    slice_annotated = item(slice_report, "power", "annotated")
    workload = table(
        ["Figure", "Value"],
        [
            ["peak window of the ``workload`` test", f"{start:.0f} to {end:.0f} ns ({end - start:.0f} cycles)"],
            ["throughput in the steady window before it", f"{throughput:.0f} chunks per 1,000 cycles"],
            ["activity annotated, top", annotated],
            ["activity annotated, slice", slice_annotated],
        ],
        [45, 55],
    )

    # power by level and group
    groups = [
        ("register files", "macro_power_mw"),
        ("clock network", "clock_power_mw"),
        ("registers", "sequential_power_mw"),
        ("logic", "combinational_power_mw"),
    ]
    slice_total = figure(slice_report, "power_mw")
    top_total = figure(top_report, "power_mw")
    slice_macros = figure(slice_report, "macro_power_mw")
    top_macros = figure(top_report, "macro_power_mw")
    top_register_files = top_macros - SLICES * slice_total
    if top_register_files < 0:
        sys.exit("peak_report: the top's macro power is below its slices' power")
    rows = []
    for label, name in groups:
        slice_value = figure(slice_report, name)
        top_value = top_register_files if name == "macro_power_mw" else figure(top_report, name)
        rows.append([label, f"{slice_value:.2f}", f"{top_value:.2f}", f"{SLICES * slice_value + top_value:.2f}"])
    top_own = top_total - SLICES * slice_total
    rows.append(["total", f"{slice_total:.2f}", f"{top_own:.2f}", f"{top_total:.2f}"])
    power = table(["Group (mW)", "one slice", "top level's own", "qps_top with four slices"], rows,
                  [31, 23, 23, 23])
    slice_at_spec = slice_total - slice_macros + REGISTER_FILES * SPEC_REGISTER_FILE_MW
    top_own_at_spec = top_own - top_register_files + REGISTER_FILES * SPEC_REGISTER_FILE_MW
    register_files = table(
        ["Register files counted at", "one slice", "qps_top with four slices"],
        [
            [f"their Liberty view ({slice_macros / REGISTER_FILES:.2f} mW each)",
             f"{slice_total:.2f} mW", f"{top_total:.2f} mW"],
            [f"the specification's {SPEC_REGISTER_FILE_MW:.0f} mW each",
             f"{slice_at_spec:.2f} mW", f"{SLICES * slice_at_spec + top_own_at_spec:.2f} mW"],
        ],
        [40, 30, 30],
    )

    # static drop per rail
    rows = []
    for net in ("VDD", "VSS"):
        slice_pct, slice_limit, slice_mv, slice_where = drop(slice_report, net)
        top_pct, top_limit, top_mv, top_where = drop(top_report, net)
        total = slice_pct + top_pct
        rows.append([f"``{net}``", f"{slice_pct:.2f}% ({slice_mv:.2f} mV)", f"{top_pct:.2f}% ({top_mv:.2f} mV)",
                     f"{total:.2f}%", f"{PEAK_SCALE * total:.2f}%",
                     "met" if PEAK_SCALE * total <= DROP_LIMIT_PCT else "missed"])
    drops = table(["Rail", "slice at peak", "top at peak", "sum at peak",
                   f"sum at {PEAK_SCALE} x peak", f"limit {DROP_LIMIT_PCT:.0f}%"], rows,
                  [10, 20, 20, 15, 18, 17])

    with open(sys.argv[3], "w") as out:
        out.write(f".. written by scripts/peak_report.py from the sign-off reports of {run}\n\n")
        out.write(workload + "\n" + power + "\n" + register_files + "\n" + drops)


if __name__ == "__main__":
    main()
