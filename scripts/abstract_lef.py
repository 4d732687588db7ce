#!/usr/bin/env python3
"""Clear the top level's reserved M7 tracks out of the obstructions of the block's abstract LEF, and keep the
supply pins on M9 alone."""
import argparse
import math
import re
import sys

# Every third M7 track, from 16 nm off the die's edge, belongs to the top level.
M7_FIRST_TRACK = 0.016
M7_PERIOD = 0.192
M7_WIDTH = 0.032
M7_SPACING = 0.032
SUPPLY_LAYER = "M9"
RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def free_intervals(x_low, x_high, half_clearance):
    """The parts of [x_low, x_high] that keep the clearance from every reserved track's centre."""
    first = math.floor((x_low - half_clearance - M7_FIRST_TRACK) / M7_PERIOD)
    last = math.ceil((x_high + half_clearance - M7_FIRST_TRACK) / M7_PERIOD)
    pieces = []
    start = x_low
    for index in range(first, last + 1):
        centre = M7_FIRST_TRACK + index * M7_PERIOD
        gap_low, gap_high = centre - half_clearance, centre + half_clearance
        if gap_high <= start or gap_low >= x_high:
            continue
        if gap_low > start:
            pieces.append((start, gap_low))
        start = max(start, gap_high)
    if start < x_high:
        pieces.append((start, x_high))
    return [(low, high) for low, high in pieces if high - low > 1e-6]


def clear_tracks(lines, half_clearance):
    out = []
    in_obs = False
    layer = None
    removed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            layer = None
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if in_obs and layer == "M7" and match:
            indent = match.group(1)
            x_low, y_low, x_high, y_high = (float(value) for value in match.groups()[1:])
            pieces = free_intervals(min(x_low, x_high), max(x_low, x_high), half_clearance)
            if pieces != [(min(x_low, x_high), max(x_low, x_high))]:
                removed += 1
            for low, high in pieces:
                out.append(f"{indent}RECT {low:.4f} {y_low:.4f} {high:.4f} {y_high:.4f} ;\n")
            continue
        if in_obs and layer == "M7" and words[:1] == ["POLYGON"]:
            raise ValueError("M7 obstruction given as a polygon; only rectangles are cut")
        out.append(line)
    return out, removed


def supply_pin_lines(lines):
    """Each line with its words, the supply pin that it lies in (None outside one) and the layer of the shapes."""
    pin = None
    supply = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, supply, layer = words[1], False, None
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif pin and words[:2] == ["END", pin]:
            pin, supply, layer = None, False, None
        elif supply and words[:1] == ["LAYER"]:
            layer = words[1]
        yield line, words, pin if supply else None, layer


def supply_on_top_layer(lines):
    """Drop the shapes of VDD and VSS off the supply layer: the M7 straps end on the die's edge, and the writer
    makes pins of those ends, where the top level must not connect."""
    out = []
    dropped = 0
    for line, words, pin, layer in supply_pin_lines(lines):
        if pin and layer != SUPPLY_LAYER:
            if words[:1] == ["LAYER"]:
                continue
            if words[:1] in (["RECT"], ["POLYGON"]):
                dropped += 1
                continue
        out.append(line)
    return out, dropped


def supply_layers(lines):
    """The layers of every supply pin's shapes, by pin."""
    layers = {}
    for line, words, pin, layer in supply_pin_lines(lines):
        if pin:
            shapes = layers.setdefault(pin, set())
            if words[:1] in (["RECT"], ["POLYGON"]):
                shapes.add(layer)
    return layers


def check(lines, half_clearance):
    """Count the M7 obstructions that still cover a reserved track."""
    faults = 0
    in_obs = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if in_obs and layer == "M7" and match:
            x_low, x_high = sorted(float(value) for value in (match.group(2), match.group(4)))
            if free_intervals(x_low, x_high, half_clearance - 1e-4) != [(x_low, x_high)]:
                faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw_lef")
    parser.add_argument("lef")
    args = parser.parse_args()
    # A top-level wire on a reserved track keeps the layer's spacing to what remains.
    half_clearance = M7_WIDTH / 2 + M7_SPACING
    lines = open(args.raw_lef).readlines()
    out, removed = clear_tracks(lines, half_clearance)
    faults = check(out, half_clearance)
    if faults:
        print(f"abstract_lef: {faults} M7 obstructions still cover a reserved track", file=sys.stderr)
        return 1
    out, dropped = supply_on_top_layer(out)
    layers = supply_layers(out)
    if sorted(layers) != ["VDD", "VSS"] or any(found != {SUPPLY_LAYER} for found in layers.values()):
        print(f"abstract_lef: supply pins must be VDD and VSS on {SUPPLY_LAYER} alone, found {layers}", file=sys.stderr)
        return 1
    if not any(line.split()[:1] == ["MACRO"] for line in out):
        print("abstract_lef: no MACRO in the abstract", file=sys.stderr)
        return 1
    open(args.lef, "w").writelines(out)
    print(f"abstract_lef: {removed} M7 obstructions cut around the reserved tracks, "
          f"{dropped} supply shapes off {SUPPLY_LAYER} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
