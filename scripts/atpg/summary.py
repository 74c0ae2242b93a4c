#!/usr/bin/env python3
"""usage: summary.py LEVEL NETLIST ATPG_DIR"""

import json
import os
import sys
from collections import Counter, defaultdict

SHIFT_MHZ = 100
CAPTURE_CYCLES = 1
CODES = ("DT", "DI", "UU", "TI", "BL", "RE", "SP", "AU", "UD")
SPARE_PREFIX = "spare_"


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    level, netlist, folder = sys.argv[1:4]
    engine = {}
    with open(os.path.join(folder, "engine.txt")) as handle:
        for line in handle:
            key, value = line.split()
            engine[key] = value
    with open(os.path.join(folder, "chains.json")) as handle:
        design = json.load(handle)
    longest = max(len(chain["flops"]) for chain in design["chains"])

    # model graph, for the causes of the faults left
    fanins = []
    sites = []
    box_inputs = {}
    unknown_sources = {}
    with open(os.path.join(folder, "model.txt")) as handle:
        for line in handle:
            fields = line.split(" ")
            if fields[0] == "n":
                fanins.append([int(f) for f in fields[2:]])
            elif fields[0] == "f":
                sites.append((int(fields[1]), fields[4].strip()))
            elif fields[0] == "b":
                box_inputs[int(fields[1])] = fields[2].strip()
            elif fields[0] == "x":
                unknown_sources[int(fields[1])] = fields[2].strip()
    fanouts = defaultdict(list)
    for node, inputs in enumerate(fanins):
        for source in inputs:
            fanouts[source].append(node)

    # black-box masters that each node reaches forward, and that feed it
    reaches = [None] * len(fanins)
    for node in reversed(range(len(fanins))):
        found = {box_inputs[node]} if node in box_inputs else set()
        for target in fanouts[node]:
            if reaches[target]:
                found |= reaches[target]
        reaches[node] = frozenset(found) if found else None
    fed = [None] * len(fanins)
    for node in range(len(fanins)):
        found = {unknown_sources[node]} if node in unknown_sources else set()
        for source in fanins[node]:
            if fed[source]:
                found |= fed[source]
        fed[node] = frozenset(found) if found else None

    classes = Counter()
    spare_cells = set()
    causes = Counter()
    modules = defaultdict(Counter)
    with open(os.path.join(folder, "faults.txt")) as handle:
        for index, line in enumerate(handle):
            code, stuck, label = line.split(" ", 2)
            label = label.strip()
            if code not in CODES:
                fail(f"fault {index}: unknown class {code}")
            classes[code] += 1
            if index // 2 >= len(sites):
                fail(f"fault {index}: more faults than the model's sites")
            node, site_label = sites[index // 2]
            if site_label != label:
                fail(f"fault {index}: {label} does not match the model's {site_label}")
            if code in ("DT", "DI"):
                continue
            depth = label.count("/")
            module = label.split("/")[0] if depth >= 2 else ("ports" if depth == 0 else "no_hierarchy")
            if code == "SP":
                module = "spares"
                spare_cells.add(label.rsplit("/", 1)[0])
            modules[code][module] += 1
            if code == "BL":
                cause = f"feeds only {' and '.join(sorted(reaches[node]))} inputs" if node >= 0 and reaches[node] \
                    else "no path to a scan cell or output"
            elif code == "AU":
                cause = f"needs {' or '.join(sorted(fed_sources(node, fanins, fanouts, fed)))} outputs" \
                    if node >= 0 else "unknown"
            elif code == "TI":
                cause = "tied to a constant"
            elif code == "UU":
                cause = "output not connected"
            elif code == "RE":
                cause = "redundant logic"
            elif code == "SP" and label.startswith(SPARE_PREFIX):
                cause = "spare cell, inputs tied and outputs unobserved"
            elif code == "SP":
                cause = "buffer that drives only spare cells"
            else:
                cause = "not detected within the limits"
            causes[(code, cause)] += 1

    # every fault of the model in exactly one class, as the engine counted them
    total = int(engine["faults"])
    if sum(classes.values()) != total or total != 2 * len(sites):
        fail(f"{sum(classes.values())} faults classed, the engine has {total}, the model {2 * len(sites)}")
    for code in CODES:
        if classes[code] != int(engine.get(code, -1)):
            fail(f"class {code}: {classes[code]} faults listed, the engine counted {engine.get(code)}")
    detected = classes["DT"] + classes["DI"]
    untestable = classes["UU"] + classes["TI"] + classes["BL"] + classes["RE"]
    spare = classes["SP"]
    patterns = int(engine["patterns"])
    test_cycles = patterns * (longest + CAPTURE_CYCLES)
    print(f"level {level}")
    print(f"netlist {netlist}")
    print(f"faults_total {total}")
    print(f"detected {classes['DT']}")
    print(f"detected_implied {classes['DI']}")
    print(f"untestable_unused {classes['UU']}")
    print(f"untestable_tied {classes['TI']}")
    print(f"untestable_blocked {classes['BL']}")
    print(f"untestable_redundant {classes['RE']}")
    print(f"untestable_spare {spare}")
    print(f"spare_cells {sum(1 for name in spare_cells if name.startswith(SPARE_PREFIX))}")
    print(f"spare_clock_buffers {sum(1 for name in spare_cells if not name.startswith(SPARE_PREFIX))}")
    print(f"atpg_untestable {classes['AU']}")
    print(f"undetected {classes['UD']}")
    # Spare faults are untestable by construction and stay out of the test
    # coverage. The figures without them compare with netlists that had none.
    print(f"fault_coverage_percent {100.0 * detected / total:.2f}")
    print(f"fault_coverage_without_spares_percent {100.0 * detected / (total - spare):.2f}")
    print(f"test_coverage_percent {100.0 * detected / (total - untestable - spare):.2f}")
    print(f"test_coverage_spares_counted_percent {100.0 * detected / (total - untestable):.2f}")
    print(f"capture_test_coverage_percent "
          f"{100.0 * classes['DT'] / (total - untestable - spare - classes['DI']):.2f}")
    print(f"patterns {patterns}")
    print(f"deterministic_complete {engine['deterministic_complete']}")
    print(f"longest_chain {longest}")
    print(f"capture_cycles {CAPTURE_CYCLES}")
    print(f"shift_mhz {SHIFT_MHZ}")
    print(f"test_cycles {test_cycles}")
    print(f"test_time_us {test_cycles / SHIFT_MHZ:.1f}")
    print(f"engine_seconds {engine['seconds']}")
    for (code, cause), count in sorted(causes.items(), key=lambda item: -item[1]):
        print(f"cause {code} {count} {cause}")
    for code in sorted(modules):
        for module, count in modules[code].most_common():
            print(f"module {code} {module} {count}")


def fed_sources(node, fanins, fanouts, fed):
    # black boxes whose outputs meet the fault's cone
    found = set()
    stack = [node]
    seen = set()
    while stack and len(seen) < 20000:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for source in fanins[current]:
            if fed[source]:
                found |= fed[source]
        stack.extend(fanouts.get(current, []))
    return found or {"unknown"}


if __name__ == "__main__":
    main()
