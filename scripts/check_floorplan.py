#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import math
import os
import pathlib
import re
import sys
import tempfile

UTILIZATION_TOLERANCE = 0.04
ASPECT_TOLERANCE = 0.02
M7_FIRST_TRACK = 0.016
M7_PERIOD = 0.192
SCAN_CHAINS = 16
POWER_NETS = {"VDD", "VSS"}
NO_FUNCTION = ("DECAP", "FILLER")
M7_HALF_WIDTH = 0.032
ORIENT_PINS_EAST = "FN"  # DEF name of MY: the LEF's left pin edge turned to the east
ORIENT_PINS_WEST = "N"


def lef_sizes(platform):
    sizes = {}
    for lef in sorted((platform / "lef").glob("*.lef")):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def flow_settings(flow_dir):
    text = "\n".join(path.read_text() for path in sorted(flow_dir.glob("*.tcl")))
    def value(pattern):
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise ValueError(f"flow settings: no match for {pattern}")
        return match.group(1)
    return {
        "utilization": float(value(r"^set utilization (\S+)")),
        "aspect": float(value(r"^set aspect (\S+)")),
        "halo": float(value(r"^set halo (\S+)")),
        "macro_gap": float(value(r"^set macro_gap (\S+)")),
        "signal_layers": value(r"set_routing_layers -signal (\S+)"),
    }


class Def:
    def __init__(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units)
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.MULTILINE)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                self.section(text, "COMPONENTS"), re.MULTILINE):
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        for statement in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if name and layer and placed:
                self.pins[name.group(1)] = (layer.group(1), int(placed.group(1)) / self.units,
                                            int(placed.group(2)) / self.units)
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES").split(";"):
            layer = re.search(r"- LAYER (\S+)", statement)
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                box = tuple(int(v) / self.units for v in rect.groups())
                self.blockages.append((layer.group(1) if layer else "PLACEMENT", box))
        self.special_layers = {}
        self.special_m7 = []
        for statement in self.section(text, "SPECIALNETS").split(";"):
            name = re.search(r"^\s*- (\S+)", statement)
            if not name:
                continue
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
            self.special_layers.setdefault(name.group(1), set()).update(layers)
            for width, x1, x2 in re.findall(r"(?:ROUTED|NEW) M7 (\d+) [^(]*\( (-?\d+) -?\d+ \) \( (-?\d+|\*) ", statement):
                self.special_m7.append((int(width) / self.units, int(x1) / self.units))
        self.nets = {}
        self.net_layers = {}
        for statement in self.section(text, "NETS").split(";"):
            name = re.search(r"^\s*- (\S+)", statement)
            if not name:
                continue
            self.nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.net_layers[name.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        # Signal wires on M7 as (x1, y1, x2, y2), with a starred end taking the other end's value.
        self.signal_m7 = []
        for x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) M7 \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*)",
                                         self.section(text, "NETS")):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.signal_m7.append(tuple(int(v) / self.units for v in (x1, y1, x2, y2)))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return match.group(1) if match else ""


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def touches_reserved(low, high, half_width):
    """Whether M7 metal whose centre line runs from x low to x high reaches a reserved track."""
    reach = M7_HALF_WIDTH + half_width - 1e-6
    first = M7_FIRST_TRACK + M7_PERIOD * (math.floor((low - reach - M7_FIRST_TRACK) / M7_PERIOD) + 1)
    return first < high + reach


def check(design, settings, sizes):
    failures = []
    die_llx, die_lly, die_urx, die_ury = design.die
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[0] + r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    center_x = (core[0] + core[2]) / 2

    # OUTLINE
    macros = {n: c for n, c in design.components.items() if c[0].startswith(("fakeregfile", "fakeram"))}
    cells = {n: c for n, c in design.components.items() if n not in macros}
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design.components.values() if not c[0].startswith(NO_FUNCTION))
    utilization = area / (core_width * core_height)
    # The outline is sized for the target at placement. The tree, hold repair
    # and the last repairs add cells later, so a routed layout is not held to it.
    if not design.signal_m7 and abs(utilization - settings["utilization"]) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.3f}, target {settings['utilization']:.2f}")
    aspect = core_height / core_width
    if abs(aspect - settings["aspect"]) > ASPECT_TOLERANCE * settings["aspect"] or abs(settings["aspect"] - 0.5) > 1e-9:
        failures.append(f"aspect {aspect:.3f} (height over width), target 0.5")
    print(f"outline: core {core_width:.3f} x {core_height:.3f} um, utilization {utilization:.3f}, "
          f"{len(macros)} macros, {len(cells)} cells")

    # MACROS
    if len(macros) != 26:
        failures.append(f"{len(macros)} macros, expected 26")
    boxes = {n: box_of(c, sizes) for n, c in macros.items()}
    halo = settings["halo"]
    for name, box in boxes.items():
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"macro {name} leaves the core")
        expected = ORIENT_PINS_EAST if (box[0] + box[2]) / 2 < center_x else ORIENT_PINS_WEST
        if macros[name][3] != expected:
            failures.append(f"macro {name} is {macros[name][3]}, its pins must face the logic ({expected})")
        gap = settings["macro_gap"]
        keepout = (box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap)
        for other, other_box in boxes.items():
            if other != name and overlaps(keepout, other_box):
                failures.append(f"macro {name} within {gap} um of {other}")
    lanes = {}
    for name, box in boxes.items():
        match = re.match(r"gen_lane\\?\[(\d+)\\?\]\.u_lane\.(?:.*\.)?u_(\w+)\.u_macro$", name)
        if match:
            lanes.setdefault(int(match.group(1)), {})[match.group(2)] = box
    for lane, stack in sorted(lanes.items()):
        if set(stack) != {"buffer_0", "buffer_1", "hash_table"}:
            failures.append(f"lane {lane} has macros {sorted(stack)}")
        elif max(stack.values(), key=lambda b: b[3]) is not stack["hash_table"]:
            failures.append(f"lane {lane}: the hash table is not the northmost macro")
        elif len({round(b[0], 3) for b in stack.values()}) != 1:
            failures.append(f"lane {lane}: macros are not stacked in one column")
        elif (lane < 4) != ((stack["hash_table"][0] + stack["hash_table"][2]) / 2 < center_x):
            failures.append(f"lane {lane} stands on the wrong side of the spine")
    for cell_name, component in cells.items():
        if component[0] not in sizes:
            failures.append(f"cell {cell_name} has no LEF size")
            continue
        box = box_of(component, sizes)
        for name, macro_box in boxes.items():
            keepout = (macro_box[0] - halo + 0.3, macro_box[1] - halo + 0.3, macro_box[2] + halo - 0.3,
                       macro_box[3] + halo - 0.3)
            if overlaps(box, keepout):
                failures.append(f"cell {cell_name} inside the keep-out of {name}")
                break

    # PINS
    def edge(x, y):
        gaps = {"west": x - die_llx, "east": die_urx - x, "south": y - die_lly, "north": die_ury - y}
        return min(gaps, key=gaps.get)
    for name, (layer, x, y) in design.pins.items():
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        if base in POWER_NETS:
            continue
        if base.startswith("ingress_"):
            wanted = "south"
        elif base.startswith(("desc_", "free_")):
            wanted = "north"
            if base.startswith("desc_") and x > center_x or base.startswith("free_") and x < center_x:
                failures.append(f"pin {name} on the wrong side of the centre")
        else:
            wanted = "west"
        if edge(x, y) != wanted:
            failures.append(f"pin {name} on the {edge(x, y)} edge, expected {wanted}")
    order = [f"ingress_data[{64 * word + bit}]" for bit in range(64) for word in range(8)]
    positions = []
    for name in order:
        pin = design.pins.get(name) or design.pins.get(name.replace("[", "\\[").replace("]", "\\]"))
        positions.append(pin[1] if pin else None)
    if None in positions or positions != sorted(positions):
        failures.append("ingress_data pins are not in bit-major order along the south edge")

    # ROUTING LAYERS
    low, high = settings["signal_layers"].split("-")
    if high != "M7":
        failures.append(f"signal routing reaches {high}, limit M7")
    for name, layers in design.net_layers.items():
        if layers & {"M8", "M9"}:
            failures.append(f"signal net {name} routed on {sorted(layers & {'M8', 'M9'})}")
    for name, layers in design.special_layers.items():
        if name not in POWER_NETS and layers & {"M8", "M9"}:
            failures.append(f"special net {name} on M8 or M9")
    if not design.special_layers.get("VDD", set()) >= {"M8", "M9"}:
        failures.append("no VDD mesh on M8 and M9")

    # RESERVED M7 TRACKS
    m7 = sorted(box for layer, box in design.blockages if layer == "M7")
    covered = {round((box[0] + box[2]) / 2, 3) for box in m7 if box[1] <= die_lly + 1e-6 and box[3] >= die_ury - 1e-6}
    track = M7_FIRST_TRACK
    missing = 0
    while track < die_urx:
        if round(track, 3) not in covered:
            missing += 1
        track += M7_PERIOD
    if missing:
        failures.append(f"{missing} reserved M7 tracks without a full-height obstruction")
    for width, x in design.special_m7:
        if touches_reserved(x, x, width / 2):
            failures.append(f"M7 power at x {x:.3f} um touches a reserved track")
            break

    touching = sum(1 for x1, y1, x2, y2 in design.signal_m7 if touches_reserved(min(x1, x2), max(x1, x2), M7_HALF_WIDTH))
    if touching:
        failures.append(f"{touching} signal wires on M7 touch a reserved track")

    # SCAN CHAINS
    # A chain runs from scan_in to scan_out, QN to SI, through any buffers or inverter pairs that repair put on
    # the way.
    pins_of = {}
    sinks = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pins_of.setdefault((component, pin), net)
            sinks.setdefault(net, []).append((component, pin))
    flops = {n for n, c in cells.items() if c[0].startswith("SDFH")}
    buffers = {n for n, c in cells.items() if c[0].startswith(("BUF", "HB"))}
    inverters = {n for n, c in cells.items() if c[0].startswith("INV")}

    def follow(net, inverted=False, depth=0):
        """The SI or scan_out pins that a net reaches through buffers and an even number of inverters."""
        found = []
        if net is None or depth > 16:
            return found
        for component, pin in sinks.get(net, []):
            if pin == "SI" or component == "PIN" and pin.startswith("scan_out"):
                if not inverted:
                    found.append((component, pin))
            elif component in buffers and pin == "A":
                found += follow(pins_of.get((component, "Y")), inverted, depth + 1)
            elif component in inverters and pin == "A":
                found += follow(pins_of.get((component, "Y")), not inverted, depth + 1)
        return found

    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = pins_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        end = None
        while net is not None and length <= len(flops):
            reached = follow(net)
            if len(reached) != 1:
                break
            component, pin = reached[0]
            if component == "PIN":
                end = pin
                break
            chained.add(component)
            length += 1
            net = pins_of.get((component, "QN"))
        lengths.append(length)
        if end != f"scan_out[{chain}]":
            failures.append(f"scan chain {chain} does not reach scan_out[{chain}] ({length} flops)")
    if flops - chained:
        failures.append(f"{len(flops - chained)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > max(2, 0.05 * max(lengths)):
        failures.append(f"scan chains from {min(lengths)} to {max(lengths)} flops")
    print(f"scan: {len(flops)} flops, chains of {min(lengths)} to {max(lengths)}")
    return failures


def run(def_path, flow_dir, platform):
    design = Def(pathlib.Path(def_path).read_text())
    failures = check(design, flow_settings(flow_dir), lef_sizes(platform))
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL ... {len(failures) - 50} more")
    return failures


def run_text(text, flow_dir, platform):
    """run() on a DEF given as text, through a temporary file."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "bad.def")
        pathlib.Path(path).write_text(text)
        return run(path, flow_dir, platform)


def self_test(def_path, flow_dir, platform):
    text = pathlib.Path(def_path).read_text()
    if run(def_path, flow_dir, platform):
        print("self-test: the good layout fails")
        return 1
    # desc_valid moved from the north edge to the south edge
    match = re.search(r"(- desc_valid .*?\+ (?:PLACED|FIXED) \( (-?\d+) )(-?\d+)( \) )", text, re.DOTALL)
    failures = run_text(text[:match.start(3)] + "0" + text[match.end(3):], flow_dir, platform)
    if not any("desc_valid" in failure for failure in failures):
        print("self-test: a pin moved to the south edge passes")
        return 1
    # a signal wire on M7 moved onto a reserved track
    match = re.search(r"((?:ROUTED|NEW) M7 \( )(-?\d+)( -?\d+ \) \( )\*", text)
    if match:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        reserved = str(round((M7_FIRST_TRACK + M7_PERIOD * 100) * units))
        failures = run_text(text[:match.start(2)] + reserved + text[match.end(2):], flow_dir, platform)
        if not any("reserved track" in failure for failure in failures):
            print("self-test: a signal wire on a reserved M7 track passes")
            return 1
    print("self-test: passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--flow", default="flow", type=pathlib.Path)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true", help="also show that a moved pin fails")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.def_file, args.flow, args.platform)
    failures = run(args.def_file, args.flow, args.platform)
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
