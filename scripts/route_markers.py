"""Sort the violations of a detailed routing report.

usage: route_markers.py DRC_REPORT

Counts the violations of a report that detailed_route -output_drc writes by
type and layer, by the kind of net or pin that they involve, by the unit
whose nets they touch, and by place in a 4 x 4 grid of their extent. A report
with no violation entry, or an entry that does not parse, fails.
"""

import collections
import re
import sys

ENTRY = re.compile(r"violation type: (.+?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - "
                   r"\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)")


def unit_of(net):
    net = net.replace("\\", "")
    if net in ("VDD", "VSS"):
        return "supply"
    if net.startswith("clknet"):
        match = re.match(r"clknet_[0-9_]+(?:leaf_)?([a-z][a-z_]*?)/", net)
        return f"clock tree of {match.group(1)}" if match else "clock tree ahead of the gates"
    if "/" in net:
        return net.split("/")[0]
    if re.fullmatch(r"net\d+", net):
        return "buffer nets of the repairs"
    return "nets between units and ports"


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    text = open(sys.argv[1]).read()
    entries = ENTRY.findall(text)
    if not entries or len(entries) != text.count("violation type:"):
        print(f"FAIL {sys.argv[1]}: {len(entries)} entries parsed of {text.count('violation type:')}")
        return 1

    types = collections.Counter()
    kinds = collections.Counter()
    units = collections.Counter()
    boxes = []
    for kind, sources, x0, y0, x1, y1, layer in entries:
        types[f"{kind} on {layer}"] += 1
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        pins = [source for source in sources.split() if source.startswith("inst:")]
        involved = set()
        if any(net in ("VDD", "VSS") for net in nets):
            involved.add("supply")
        if any(net.startswith("clknet") for net in nets):
            involved.add("clock")
        if pins:
            involved.add("cell pin")
        kinds[" and ".join(sorted(involved)) or "signal wires only"] += 1
        for unit in {unit_of(net) for net in nets}:
            units[unit] += 1
        boxes.append((float(x0), float(y0)))

    left = min(x for x, _ in boxes)
    bottom = min(y for _, y in boxes)
    width = max(x for x, _ in boxes) - left or 1
    height = max(y for _, y in boxes) - bottom or 1
    places = collections.Counter()
    for x, y in boxes:
        places[f"row {min(3, int(4 * (y - bottom) / height))} column {min(3, int(4 * (x - left) / width))}"] += 1

    print(f"violations: {len(entries)}")
    for title, counts in (("type and layer", types), ("involving", kinds), ("units whose nets are touched", units),
                          ("place, row 0 at the bottom and column 0 at the left", places)):
        print(f"\n{title}")
        for name, count in counts.most_common():
            print(f"  {count:6d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
