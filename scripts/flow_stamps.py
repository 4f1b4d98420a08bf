#!/usr/bin/env python3
# ============================================================================
# flow_stamps.py
# Content stamps that decide which flow stages rerun
# ============================================================================
"""Keeps one stamp per flow stage in the results folder.

The flow decides by file dates, which a fresh checkout beside a kept build
folder gets wrong both ways. Each stage's stamp hashes the previous stage's
stamp, the content of the stage's own inputs and the settings given on the
command line. A stage whose stamp changed loses its results and those of
every later stage; the results of unchanged stages are touched in stage
order, so that the flow treats them as newer than the checkout.
"""

import glob
import hashlib
import os
import sys

STAGES = [
    ("synth", ["mem.json", "clock_period.txt", "1_"], [
        "design.json", "rtl/*.sv", "constraints/*.sdc", "scripts/sram_views.py"]),
    ("floorplan", ["2_"], [
        "flow/floorplan.tcl", "flow/macros.tcl", "flow/tapcell.tcl",
        "flow/pdn.tcl", "flow/scan_swap.tcl", "flow/fastroute.tcl"]),
    ("place", ["3_"], [
        "flow/keep_clock_cells.tcl", "flow/post_global_place.tcl",
        "flow/scan_stitch.tcl", "flow/padding.tcl"]),
    ("cts", ["4_"], [
        "flow/clock_trunk.tcl", "flow/clock_regions.tcl",
        "flow/clock_balance.tcl", "flow/clock_utils.tcl"]),
    ("grt", ["5_1_"], [
        "flow/global_route.tcl", "flow/post_global_route.tcl", "flow/antennas.tcl"]),
    ("route", ["5_2_", "5_3_", "5_route"], ["flow/post_detail_route.tcl"]),
    ("finish", ["6_"], []),
]

# Sections of flow/config.mk by their ruled titles. The text ahead of the
# first title and any section not named here count for synthesis.
CONFIG = "flow/config.mk"
CONFIG_SECTIONS = {
    "Floorplan": "floorplan",
    "Macros, taps and power grid": "floorplan",
    "Placement": "place",
    "Clock tree": "cts",
    "Routing": "grt",
    "Detailed routing": "route",
    "Finishing": "finish",
}

# Settings that the Makefile or a caller may give on the command line
SETTINGS = {
    "floorplan": ["HARQ_IR_PLAN"],
    "place": ["GPL_TIMING_DRIVEN"],
    "cts": ["HARQ_CLOCK_TREE", "HARQ_TRUNK_SPACING", "HARQ_GATE_PLACE", "HARQ_LEAF_SIZE", "HARQ_LEAF_LOAD", "HARQ_LEVEL_LOAD", "HARQ_TREE_FANOUT", "HARQ_LEAF_BUFFER"],
}


def config_sections():
    sections = {}
    stage = "synth"
    lines = open(CONFIG).read().splitlines()
    for number, line in enumerate(lines):
        ruled = line.startswith("# ---")
        if ruled and number + 2 < len(lines) and lines[number + 2].startswith("# ---"):
            stage = CONFIG_SECTIONS.get(lines[number + 1][2:].strip(), "synth")
        sections[stage] = sections.get(stage, "") + line + "\n"
    return sections


def stage_hash(previous, patterns, settings, config_text):
    digest = hashlib.sha256(previous.encode())
    digest.update(config_text.encode())
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            sys.exit(f"flow_stamps: no file matches {pattern}")
        for path in paths:
            digest.update(path.encode())
            with open(path, "rb") as handle:
                digest.update(handle.read())
    for name in settings:
        digest.update(f"{name}={os.environ.get(name, '')}".encode())
    return digest.hexdigest()


def results_of(folder, prefixes):
    found = []
    for prefix in prefixes:
        found += sorted(glob.glob(os.path.join(folder, prefix + "*")))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flow_stamps.py RESULTS_DIR")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    previous = ""
    stale = False
    sections = config_sections()
    for stage, prefixes, patterns in STAGES:
        current = stage_hash(previous, patterns, SETTINGS.get(stage, []), sections.get(stage, ""))
        stamp_path = os.path.join(folder, f".stamp_{stage}")
        kept = open(stamp_path).read().strip() if os.path.exists(stamp_path) else None
        outputs = results_of(folder, prefixes)
        if kept is not None and kept != current:
            stale = True
        if stale:
            for path in outputs:
                os.remove(path)
            if outputs:
                print(f"flow_stamps: {stage} inputs changed, {len(outputs)} results removed")
        else:
            # A stage without a stamp keeps its results, as a build folder
            # from before the stamps did
            for path in outputs:
                os.utime(path)
        with open(stamp_path, "w") as handle:
            handle.write(current + "\n")
        previous = current


if __name__ == "__main__":
    main()
