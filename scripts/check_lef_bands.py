#!/usr/bin/env python3
# ============================================================================
# check_lef_bands.py - M7 reservation bands open in the LEF abstract
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import flow_settings  # noqa: E402

LAYER = "M7"
RESERVED_SHARE = 1.0 / 3.0


def read_technology(path):
    """Width and the widest spacing of the layer, in um."""
    text = open(path).read()
    block = re.search(rf"^LAYER {LAYER}\b(.*?)^END {LAYER}\b", text, re.M | re.S)
    if not block:
        raise ValueError(f"no layer {LAYER} in {path}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    table = re.search(r"SPACINGTABLE(.*?);", block.group(1), re.S)
    if not width or not table:
        raise ValueError(f"no width or spacing table for {LAYER} in {path}")
    spacings = [float(value) for value in re.findall(r"WIDTH\s+[\d.]+\s+([\d.]+)", table.group(1))]
    if not spacings:
        raise ValueError(f"unparsed spacing table for {LAYER} in {path}")
    return float(width.group(1)), max(spacings)


def read_def(path):
    """Die, the layer's vertical tracks and the x of its routed wires, in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER}\s*;", text, re.M)
    if not units or not die or not tracks:
        raise ValueError(f"no units, die area or {LAYER} tracks in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    start, count, step = (int(value) for value in tracks.groups())

    # x of every routed segment on the layer, from the signal nets
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    wires = set()
    for match in re.finditer(rf"(?:NEW|ROUTED|FIXED)\s+{LAYER}\s+{point}", nets.group(1) if nets else ""):
        wires.add(int(match.group(1)) / scale)
    return die, [(start + index * step) / scale for index in range(count)], sorted(wires)


def read_lef(path):
    """Macro size, the layer's obstruction and pin rectangles, in um."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not size or not obs:
        raise ValueError(f"no SIZE or OBS in {path}")

    def rectangles(section):
        found = []
        for layer, body in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", section, re.S):
            if layer == LAYER:
                found += [tuple(float(v) for v in rect)
                          for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;", body)]
        return found

    pins = []
    for body in re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", text, re.M | re.S):
        pins += rectangles(body)
    return (float(size.group(1)), float(size.group(2))), rectangles(obs.group(1)), pins


def bands_of(tracks, width, band_tracks, period_tracks):
    """Reserved bands as (x1, x2), from the first track's left wire edge to
    the last track's right wire edge, centred in each period."""
    bands = []
    start = (period_tracks - band_tracks) // 2
    while start + band_tracks <= len(tracks):
        bands.append((tracks[start] - width / 2, tracks[start + band_tracks - 1] + width / 2))
        start += period_tracks
    return bands


def main():
    parser = argparse.ArgumentParser(description="M7 obstruction of a LEF abstract against the reserved bands")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("def_file", help="routed DEF of the block, for its die and tracks")
    parser.add_argument("tech_lef", help="technology LEF, for the layer's width and spacing")
    parser.add_argument("--config", help="flow configuration, for the band settings")
    parser.add_argument("--band-tracks", type=int, help="tracks a band, instead of asking make")
    parser.add_argument("--period-tracks", type=int, help="tracks from band to band, instead of asking make")
    args = parser.parse_args()

    given = {}
    if args.band_tracks is not None:
        given["M7_BAND_TRACKS"] = args.band_tracks
    if args.period_tracks is not None:
        given["M7_BAND_PERIOD_TRACKS"] = args.period_tracks
    settings = flow_settings(args.config, given) if args.config else given
    try:
        band_tracks = int(settings["M7_BAND_TRACKS"])
        period_tracks = int(settings["M7_BAND_PERIOD_TRACKS"])
    except (KeyError, ValueError):
        print("FAIL bands: band settings not known; give --config or both track counts")
        return 1

    try:
        width, spacing = read_technology(args.tech_lef)
        die, tracks, wires = read_def(args.def_file)
        size, obstructions, pins = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL bands: {error}")
        return 1

    failures = 0

    def item(passed, name, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    tolerance = 0.0005
    bands = bands_of(tracks, width, band_tracks, period_tracks)
    share = len(bands) * band_tracks / len(tracks)
    item(bands and abs(share - RESERVED_SHARE) <= 0.01, "band share",
         f"{len(bands)} bands of {band_tracks} tracks hold {100 * share:.1f}% of {len(tracks)} (plan 33.3%)")
    item(abs(size[0] - (die[2] - die[0])) < tolerance and abs(size[1] - (die[3] - die[1])) < tolerance,
         "size", f"{size[0]:.3f} x {size[1]:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # nothing of the abstract within the wide-metal spacing of a band
    closed = [(x1, x2) for x1, x2 in bands
              if any(r[2] > x1 - spacing + tolerance and r[0] < x2 + spacing - tolerance for r in obstructions)]
    item(not closed, "bands open",
         f"{len(closed)} of {len(bands)} bands within {spacing:g} um of an {LAYER} obstruction"
         + (f", first at x {closed[0][0]:.3f} um" if closed else ""))
    pinned = [(x1, x2) for x1, x2 in bands if any(r[2] > x1 and r[0] < x2 for r in pins)]
    item(not pinned, "band pins", f"{len(pinned)} bands with an {LAYER} pin shape")

    # the rest of the layer stays closed, strip by strip over the full height
    edges = [die[0]] + [edge for x1, x2 in bands for edge in (x1 - spacing, x2 + spacing)] + [die[2]]
    gaps = [(a, b) for a, b in zip(edges[::2], edges[1::2]) if b - a > tolerance]
    open_gaps = []
    for a, b in gaps:
        covering = sorted((r[0], r[2]) for r in obstructions
                          if r[1] <= die[1] + tolerance and r[3] >= die[3] - tolerance)
        reach = a
        for x1, x2 in covering:
            if x1 <= reach + tolerance:
                reach = max(reach, x2)
        if reach < b - tolerance:
            open_gaps.append((a, b))
    item(not open_gaps, "rest closed",
         f"{len(gaps) - len(open_gaps)} of {len(gaps)} strips between bands covered over the die height"
         + (f", first open at x {open_gaps[0][0]:.3f} um" if open_gaps else ""))

    # the block's own wires on the layer lie under the obstruction
    bare = [x for x in wires if not any(r[0] <= x - width / 2 + tolerance and x + width / 2 <= r[2] + tolerance
                                        and r[1] <= die[1] + tolerance and r[3] >= die[3] - tolerance
                                        for r in obstructions)]
    item(wires and not bare, "wires covered", f"{len(wires) - len(bare)} of {len(wires)} {LAYER} wire columns of the "
         f"routed block under the obstruction" + (f", first bare at x {bare[0]:.3f} um" if bare else ""))

    print(f"{'FAIL' if failures else 'PASS'} bands: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
