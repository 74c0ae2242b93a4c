#!/usr/bin/env python3
"""Reads every hand-off view in the tool that consumes it and fails on any error.

    check_views.py WORK HANDOFF [HANDOFF ...]

GDS and LEF are read in KLayout (this interpreter needs the klayout module),
LEF in OpenROAD, and Liberty, SPEF and each mode's SDC with the netlist in
OpenSTA. Every error or warning that a tool prints counts as a failure.
"""
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

KIT = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
MESSAGE = re.compile(r"^(Error|Warning)\b|\[(ERROR|WARNING) [A-Z]+-\d+\]|^\*\*ERROR|^ERROR")

failures = []


def fail(level, text):
    failures.append(f"{level}: {text}")
    print(f"FAIL {level}: {text}", flush=True)


def level_of(handoff):
    lefs = sorted(handoff.glob("*.lef"))
    if len(lefs) != 1:
        raise SystemExit(f"check_views: {handoff} holds {len(lefs)} LEF files, expected one")
    return lefs[0].stem


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def tool(level, command, log, environment):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    lines = Path(log).read_text(errors="replace").splitlines()
    messages = [line for line in lines if MESSAGE.search(line)]
    for line in messages[:10]:
        fail(level, f"{Path(log).name}: {line.strip()}")
    if status != 0:
        fail(level, f"{Path(log).name}: exit status {status}")
    return [line for line in lines if re.match(r"^(lef|sta):", line)]


# The kit's technology LEF has its OVERLAP layer commented out. A copy with
# the layer defined is read, so that the outline of a rectilinear block is
# read rather than dropped.
def overlap_tech_lef(work):
    text = TECH_LEF.read_text()
    layer = "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n"
    if layer not in text:
        raise SystemExit(f"check_views: {TECH_LEF} no longer holds the commented OVERLAP layer")
    copy = work / "asap7_tech_overlap.lef"
    copy.write_text(text.replace(layer, layer.replace("#", "")))
    return copy


def klayout_views(level, handoff, tech_lef):
    gds = kdb.Layout()
    try:
        gds.read(str(handoff / f"{level}.gds"))
    except Exception as error:
        fail(level, f"{level}.gds: KLayout: {error}")
        return
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [level]:
        fail(level, f"{level}.gds: top cells {tops}, expected {level} alone")
        return
    box = gds.top_cell().dbbox()
    print(f"gds: {level} {box.width():.3f} by {box.height():.3f} um, {gds.cells()} cells, {gds.layers()} layers")

    lef = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [str(tech_lef)]
    options.lefdef_config.produce_obstructions = True
    try:
        lef.read(str(handoff / f"{level}.lef"), options)
    except Exception as error:
        fail(level, f"{level}.lef: KLayout: {error}")
        return
    cell = lef.cell(level)
    if cell is None or cell.bbox().empty():
        fail(level, f"{level}.lef: KLayout finds no macro {level}")
        return
    lef_box = cell.dbbox()
    print(f"lef: KLayout {level} {lef_box.width():.3f} by {lef_box.height():.3f} um")
    if not (lef_box.contains(box.p1) and lef_box.contains(box.p2)):
        fail(level, f"{level}.gds reaches out of the LEF's bounding box ({box} against {lef_box})")


def check(work, handoff):
    level = level_of(handoff)
    out = work / level
    out.mkdir(parents=True, exist_ok=True)
    missing = [name for name in expected_files(level) if not (handoff / name).is_file()]
    for name in missing:
        fail(level, f"{name} is missing")
    if missing:
        return

    tech_lef = overlap_tech_lef(out)
    klayout_views(level, handoff, tech_lef)
    print(f"note: {level}.gds is read in KLayout only, since OpenROAD has no GDS reader")

    environment = {"VIEWS_LEVEL": level, "VIEWS_DIR": str(handoff), "VIEWS_TECH_LEF": str(tech_lef)}
    for line in tool(level, ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                             "scripts/check_views.tcl"], out / "openroad.log",
                     {**environment, "VIEWS_TOOL": "openroad"}):
        print(line)

    # A block's own views come from its hand-off folder beside this one.
    blocks = []
    for name in re.findall(r"^\s*(\w+)\s+\w+\s*\(", (handoff / f"{level}.v").read_text(), re.M):
        other = handoff.parent.parent / name / "handoff" / f"{name}_CORNER.lib"
        if name != level and other.with_name(f"{name}_ss.lib").is_file() and str(other) not in blocks:
            blocks.append(str(other))
    for mode in MODES:
        for line in tool(level, ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                 "scripts/check_views.tcl"], out / f"sta_{mode}.log",
                         {**environment, "VIEWS_TOOL": "sta", "VIEWS_MODE": mode,
                          "VIEWS_BLOCK_LIBS": " ".join(blocks)}):
            print(line)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    work = Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)
    for handoff in sys.argv[2:]:
        check(work, Path(handoff))
    if failures:
        print(f"FAIL views: {len(failures)} problems")
        return 1
    print("PASS views: every view read without an error or warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
