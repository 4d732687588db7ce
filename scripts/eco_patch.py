#!/usr/bin/env python3
"""Functional ECO patch: the new fan-in cones of the changed registers, for the routed database.

Reads the routed DEF of the released layout and the netlist synthesized from the patched RTL. For each
changed register, the fan-in cone of its D pin in the new netlist is copied (new cell and net names) back
to registers, ports, macro pins and gates that the released netlist also has, and tied to the layout's
nets of these, through a tap buffer where the new loads lie far off. The old cone's cells that then drive
nothing are removed. The result is a layout script of database edits, a report, and the list of removed
cells for the frozen check.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fake")
NEW_PREFIX = "eco"
TAP_MASTER = "BUFx2_ASAP7_75t_R"
TAP_REACH_UM = 10


# LIBRARY PINS
def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


# NAMES
# The netlist writes escaped identifiers, the layout keeps DEF's escapes of brackets.
def plain_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# NEW NETLIST
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = plain_name(net)
        instances[plain_name(name)] = (master, pins)
    bit_ports = {}
    for name, (direction, width) in ports.items():
        if width:
            high, low = [int(value) for value in width[1:-1].split(":")]
            for bit in range(min(high, low), max(high, low) + 1):
                bit_ports[f"{name}[{bit}]"] = direction
        else:
            bit_ports[name] = direction
    return bit_ports, instances


# LAYOUT
def read_def(path):
    components = {}
    nets = {}
    units = 1000
    section = None
    entry = []

    def finish_net(lines):
        text = " ".join(lines)
        head = text.split(" + ")[0]
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                if section == "nets" and entry:
                    finish_net(entry)
                section = None
                entry = []
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+)(.*)", line)
                if match:
                    name, master, rest = match.groups()
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                    location = (int(place.group(2)), int(place.group(3))) if place else None
                    components[name] = (master, location)
            elif section == "nets":
                if line.startswith("    - "):
                    if entry:
                        finish_net(entry)
                    entry = [line.strip()]
                elif entry and (len(entry) == 1 or " + " not in " ".join(entry)):
                    entry.append(line.strip())
    return units, components, nets


class Layout:
    def __init__(self, components, nets, directions, port_directions):
        self.port_directions = port_directions
        self.components = components
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if self.port_directions.get(pin) == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))
                    continue
                direction = self.pin_direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance][0]

    def pin_direction(self, instance, pin):
        master = self.master(instance)
        if master not in self.directions or pin not in self.directions[master]:
            raise SystemExit(f"eco_patch: no direction for {master}/{pin}")
        return self.directions[master][pin]

    def outputs(self, instance):
        master = self.master(instance)
        return [pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"]

    def inputs(self, instance):
        master = self.master(instance)
        return [pin for pin, direction in self.directions[master].items() if direction == "INPUT"]


def read_port_directions(path):
    directions = {}
    section = False
    with open(path) as source:
        for line in source:
            if line.startswith("PINS"):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                match = re.match(r"\s*- (\S+) \+ NET \S+ \+ DIRECTION (\S+)", line)
                if match:
                    directions[match.group(1)] = match.group(2)
    return directions


# CONES
def new_cone(register, instances, drivers, bit_ports, matched):
    """Cells of the D pin's fan-in cone back to registers, macros, ports and matched nets, and the cone's
    inputs."""
    cells = []
    seen = set()
    boundary = {}
    stack = [instances[register][1]["D"]]
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        if net in bit_ports:
            if bit_ports[net] != "input":
                raise SystemExit(f"eco_patch: cone of {register} reads output port {net}")
            boundary[net] = ("port", net, None)
            continue
        if net in matched:
            boundary[net] = ("cell",) + matched[net]
            continue
        if net not in drivers:
            raise SystemExit(f"eco_patch: net {net} in the cone of {register} has no driver")
        instance, pin = drivers[net]
        master = instances[instance][0]
        if SEQUENTIAL.match(master) or MACRO.match(master):
            boundary[net] = ("cell", instance, pin)
            continue
        if instance not in seen:
            seen.add(instance)
            cells.append(instance)
        for input_pin, input_net in instances[instance][1].items():
            if input_pin not in OUTPUT_PINS[master]:
                stack.append(input_net)
    return cells, boundary


# MATCHED LOGIC
# A gate of the new netlist that has the same cell and the same inputs as a gate of the released netlist
# gives the same signal. Such signals are taken from the layout, so that only the logic that the patch
# changes is copied. The match starts at the registers, macros and ports, which keep their names.
def match_released_logic(instances, released, bit_ports):
    def output_nets(cells):
        nets = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS[master]:
                    nets[(name, pin)] = net
        return nets

    new_outputs = output_nets(instances)
    released_outputs = output_nets(released)
    net_map = {}
    for port in bit_ports:
        net_map[port] = port
    for name, (master, pins) in instances.items():
        if (SEQUENTIAL.match(master) or MACRO.match(master)) and name in released:
            for pin in OUTPUT_PINS[master]:
                if (name, pin) in new_outputs and (name, pin) in released_outputs:
                    net_map[new_outputs[(name, pin)]] = released_outputs[(name, pin)]
    signatures = {}
    for name, (master, pins) in released.items():
        if SEQUENTIAL.match(master) or MACRO.match(master):
            continue
        inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin not in OUTPUT_PINS[master]))
        signatures.setdefault((master, inputs), name)
    combinational = [name for name, (master, _) in instances.items()
                     if not (SEQUENTIAL.match(master) or MACRO.match(master))]
    changed = True
    matched_cells = {}
    while changed:
        changed = False
        for name in combinational:
            if name in matched_cells:
                continue
            master, pins = instances[name]
            inputs = []
            for pin, net in pins.items():
                if pin in OUTPUT_PINS[master]:
                    continue
                if net not in net_map:
                    break
                inputs.append((pin, net_map[net]))
            else:
                twin = signatures.get((master, tuple(sorted(inputs))))
                if twin is None:
                    continue
                matched_cells[name] = twin
                for pin in OUTPUT_PINS[master]:
                    if pin in pins:
                        net_map[pins[pin]] = released[twin][1][pin]
                changed = True
    # Nets reached through a matched gate, by the released gate and pin that drive them
    matched = {}
    for name, twin in matched_cells.items():
        master, pins = instances[name]
        for pin in OUTPUT_PINS[master]:
            if pin in pins:
                matched[pins[pin]] = (twin, pin)
    return matched


OUTPUT_PINS = {}


def old_cone_removal(layout, registers, live_nets):
    """Cells of the old D cones that drive nothing once the D pins are taken off, sinks first. The nets
    that the new cones read stay driven."""
    cut = {(register, "D") for register in registers}
    candidates = set()
    stack = [layout.net_of[(register, "D")] for register in registers]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets or net not in layout.driver:
            continue
        seen_nets.add(net)
        instance, pin = layout.driver[net]
        if instance == "PIN":
            continue
        master = layout.master(instance)
        if SEQUENTIAL.match(master) or MACRO.match(master):
            continue
        candidates.add(instance)
        for input_pin in layout.inputs(instance):
            if (instance, input_pin) in layout.net_of:
                stack.append(layout.net_of[(instance, input_pin)])
    removed = []
    removed_set = set()
    changed = True
    while changed:
        changed = False
        for instance in sorted(candidates - removed_set):
            dead = True
            for pin in layout.outputs(instance):
                net = layout.net_of.get((instance, pin))
                if net is None:
                    continue
                if net in live_nets:
                    dead = False
                    break
                for sink in layout.sinks[net]:
                    if sink in cut or sink[0] in removed_set:
                        continue
                    dead = False
                    break
                if not dead:
                    break
            if dead:
                removed.append(instance)
                removed_set.add(instance)
                changed = True
    return removed, candidates


# PLACEMENT OF THE NEW CELLS
# A new cell of a register's cone takes the place of an old cone cell of that register at the same depth
# from the D pin, so the patch spreads as the placed logic did. Cells that serve many registers go to the
# mean of their placed neighbours.
def depths_from(start_net, driver_of, inputs_of, keep):
    depth = {}
    frontier = [start_net]
    level = 0
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            driver = driver_of(net)
            if driver is None or not keep(driver):
                continue
            if driver not in depth:
                depth[driver] = level
                following.extend(inputs_of(driver))
        frontier = following
        level += 1
    return depth


def nearest_depth(depth, by_depth):
    return min(by_depth, key=lambda level: (abs(level - depth), level))


def initial_locations(cells, connections, fixed, passes=20):
    """Cells without a place go to the mean of the places they connect to, by repeated averaging."""
    location = dict(fixed)
    free = [cell for cell in cells if cell not in fixed]
    for _ in range(passes):
        for cell in free:
            points = [location[other] for other in connections[cell] if other in location]
            if points:
                location[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return location


def tcl_quote(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout_def")
    parser.add_argument("netlist")
    parser.add_argument("--released", required=True, help="the netlist synthesized from the released RTL")
    parser.add_argument("--register", action="append", required=True,
                        help="changed registers, a glob on the netlist's instance names")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--removed", required=True)
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    for master, pins in directions.items():
        OUTPUT_PINS[master] = {pin for pin, direction in pins.items() if direction == "OUTPUT"}

    bit_ports, instances = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in OUTPUT_PINS:
            raise SystemExit(f"eco_patch: no LEF for {master}")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS[master]:
                drivers[net] = (name, pin)

    units, components, nets = read_def(args.layout_def)
    layout = Layout(components, nets, directions, read_port_directions(args.layout_def))

    # Matched gates that the layout has kept, with a net on the pin
    _, released = read_netlist(args.released)
    matched = {net: (twin, pin) for net, (twin, pin) in match_released_logic(instances, released, bit_ports).items()
               if (layout_name(twin), pin) in layout.net_of}

    registers = sorted(name for name in instances
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.register))
    if not registers:
        raise SystemExit("eco_patch: no register matches " + " ".join(args.register))
    for register in registers:
        if layout_name(register) not in components:
            raise SystemExit(f"eco_patch: register {register} is not in the layout")

    # New cones, shared cells copied once
    cone_cells = []
    cone_seen = set()
    boundary = {}
    for register in registers:
        cells, inputs = new_cone(register, instances, drivers, bit_ports, matched)
        for cell in cells:
            if cell not in cone_seen:
                cone_seen.add(cell)
                cone_cells.append(cell)
        boundary.update(inputs)

    # Cone inputs on the layout's nets
    input_nets = {}
    for net, (kind, name, pin) in sorted(boundary.items()):
        if kind == "port":
            layout_net = layout.net_of.get(("PIN", name))
            if layout_net is None:
                raise SystemExit(f"eco_patch: port {name} has no net in the layout")
            # An input port drives its port buffer alone, so the cone reads the buffer's output.
            port_sinks = layout.sinks[layout_net]
            if len(port_sinks) == 1 and re.match(r"^BUF", layout.master(port_sinks[0][0])):
                buffer_instance = port_sinks[0][0]
                layout_net = layout.net_of[(buffer_instance, layout.outputs(buffer_instance)[0])]
        else:
            key = (layout_name(name), pin)
            if layout_name(name) not in components:
                raise SystemExit(f"eco_patch: cone input {name}/{pin} is not in the layout")
            layout_net = layout.net_of.get(key)
            if layout_net is None:
                raise SystemExit(f"eco_patch: {name}/{pin} drives no net in the layout")
        input_nets[net] = layout_net

    # Names of the new cells and nets
    new_names = {}
    for index, cell in enumerate(cone_cells):
        unit = cell.split(".")[0] if "." in cell else "top"
        new_names[cell] = f"{unit}.{NEW_PREFIX}_cell_{index}"
    internal_nets = {}
    register_d_nets = {}
    for register in registers:
        register_d_nets[register] = instances[register][1]["D"]
    for cell in cone_cells:
        master, pins = instances[cell]
        for pin, net in pins.items():
            if net in input_nets or net in internal_nets:
                continue
            unit = cell.split(".")[0] if "." in cell else "top"
            internal_nets[net] = f"{unit}.{NEW_PREFIX}_net_{len(internal_nets)}"

    removed, candidates = old_cone_removal(layout, [layout_name(register) for register in registers],
                                           set(input_nets.values()))

    removed_set = set(removed)
    cut = {(layout_name(register), "D") for register in registers}

    # Locations
    new_cone_set = set(cone_cells)
    users = defaultdict(int)
    new_depths = {}
    for register in registers:
        new_depths[register] = depths_from(
            register_d_nets[register],
            lambda net: drivers[net][0] if net in drivers else None,
            lambda cell: [net for pin, net in instances[cell][1].items() if pin not in OUTPUT_PINS[instances[cell][0]]],
            lambda cell: cell in new_cone_set)
        for cell in new_depths[register]:
            users[cell] += 1
    fixed = {}
    for register in registers:
        layout_register = layout_name(register)
        old_depths = depths_from(
            layout.net_of[(layout_register, "D")],
            lambda net: layout.driver[net][0] if net in layout.driver else None,
            lambda cell: [layout.net_of[(cell, pin)] for pin in layout.inputs(cell) if (cell, pin) in layout.net_of],
            lambda cell: cell in removed_set)
        by_depth = defaultdict(list)
        for cell, depth in sorted(old_depths.items(), key=lambda item: (item[1], item[0])):
            by_depth[depth].append(cell)
        taken = defaultdict(int)
        for cell, depth in sorted(new_depths[register].items(), key=lambda item: (item[1], item[0])):
            if cell in fixed or users[cell] > 1 or not by_depth:
                continue
            level = nearest_depth(depth, by_depth)
            old_cell = by_depth[level][taken[level] % len(by_depth[level])]
            taken[level] += 1
            fixed[cell] = components[old_cell][1]
    connections = defaultdict(set)
    net_cells = defaultdict(list)
    for cell in cone_cells:
        for pin, net in instances[cell][1].items():
            net_cells[net].append(cell)
    for net, cells in net_cells.items():
        for cell in cells:
            connections[cell].update(other for other in cells if other != cell)
    # Inputs and the changed registers anchor the cells that no old cell places.
    for net, layout_net in input_nets.items():
        driver = layout.driver.get(layout_net)
        if driver and driver[0] != "PIN":
            anchor = ("anchor", driver[0])
            fixed[anchor] = components[driver[0]][1]
            for cell in net_cells[net]:
                connections[cell].add(anchor)
    for register in registers:
        anchor = ("anchor", layout_name(register))
        fixed[anchor] = components[layout_name(register)][1]
        for cell in net_cells[register_d_nets[register]]:
            connections[cell].add(anchor)
    locations = initial_locations(cone_cells, connections, fixed)
    placed_by_old = sum(1 for cell in cone_cells if cell in fixed)

    # TAPS
    # A cone input whose net keeps live loads in the layout, and whose new loads lie more than TAP_REACH_UM
    # outside the box of the net's other pins, is read through a buffer beside its driver. The new cone's
    # wire then does not load the released paths (a register-read path lost 40 ps without them).
    reach = TAP_REACH_UM * units
    patch_unit = registers[0].split(".")[0]
    taps = {}
    for net, layout_net in sorted(input_nets.items()):
        live = [sink for sink in layout.sinks[layout_net] if sink[0] not in removed_set and sink not in cut]
        if not live:
            continue
        driver = layout.driver.get(layout_net)
        pins = [components[instance][1] for instance, _ in live + [driver] if instance != "PIN"]
        left = min(x for x, _ in pins) - reach
        right = max(x for x, _ in pins) + reach
        bottom = min(y for _, y in pins) - reach
        top = max(y for _, y in pins) + reach
        if all(left <= locations[cell][0] <= right and bottom <= locations[cell][1] <= top
               for cell in net_cells[net]):
            continue
        if driver and driver[0] != "PIN":
            location = components[driver[0]][1]
        else:
            points = [components[sink[0]][1] for sink in live if sink[0] != "PIN"]
            location = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        index = len(taps)
        taps[net] = (f"{patch_unit}.{NEW_PREFIX}_cell_tap_{index}", f"{patch_unit}.{NEW_PREFIX}_net_tap_{index}",
                     location)

    # LAYOUT SCRIPT
    lines = [
        "# Generated by scripts/eco_patch.py from the released layout and the patched netlist.",
        "set eco_block [ord::get_db_block]",
        "set eco_touched_nets {}",
        "proc eco_net {name} {",
        "    set net [$::eco_block findNet $name]",
        "    if {$net eq \"NULL\"} { error \"eco patch: no net $name\" }",
        "    return $net",
        "}",
        "proc eco_inst {name} {",
        "    set inst [$::eco_block findInst $name]",
        "    if {$inst eq \"NULL\"} { error \"eco patch: no instance $name\" }",
        "    return $inst",
        "}",
        "proc eco_master {name} {",
        "    set master [[ord::get_db] findMaster $name]",
        "    if {$master eq \"NULL\"} { error \"eco patch: no master $name\" }",
        "    return $master",
        "}",
        "proc eco_connect {inst pin net} {",
        "    set iterm [$inst findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"eco patch: no pin $pin on [$inst getName]\" }",
        "    $iterm connect $net",
        "    lappend ::eco_touched_nets [$net getName]",
        "}",
        "",
        "# NEW NETS",
    ]
    net_variable = {}
    for index, (net, name) in enumerate(internal_nets.items()):
        variable = f"n{index}"
        net_variable[net] = variable
        lines.append(f"set {variable} [odb::dbNet_create $eco_block {tcl_quote(name)}]")
    lines.append("")
    lines.append("# CONE INPUTS")
    for index, (net, layout_net) in enumerate(sorted(input_nets.items())):
        variable = f"i{index}"
        net_variable[net] = variable
        if net not in taps:
            lines.append(f"set {variable} [eco_net {tcl_quote(layout_net)}]")
            continue
        tap, tap_net, (x, y) = taps[net]
        lines.append(f"set inst [odb::dbInst_create $eco_block [eco_master {TAP_MASTER}] {tcl_quote(tap)}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append(f"eco_connect $inst A [eco_net {tcl_quote(layout_net)}]")
        lines.append(f"set {variable} [odb::dbNet_create $eco_block {tcl_quote(tap_net)}]")
        lines.append(f"eco_connect $inst Y ${variable}")
    lines.append("")
    lines.append("# NEW CELLS")
    for cell in cone_cells:
        master, pins = instances[cell]
        x, y = locations.get(cell, (0, 0))
        lines.append(f"set inst [odb::dbInst_create $eco_block [eco_master {master}] {tcl_quote(new_names[cell])}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect $inst {pin} ${net_variable[net]}")
    lines.append("")
    lines.append("# CHANGED REGISTERS")
    for register in registers:
        d_net = register_d_nets[register]
        lines.append(f"set inst [eco_inst {tcl_quote(layout_name(register))}]")
        lines.append("set iterm [$inst findITerm D]")
        lines.append("lappend eco_touched_nets [[$iterm getNet] getName]")
        lines.append("$iterm disconnect")
        lines.append(f"eco_connect $inst D ${net_variable[d_net]}")
    lines.append("")
    lines.append("# OLD CONES")
    lines.append("# Each cell is checked to drive nothing before it is removed.")
    lines.append("set eco_removed {")
    for instance in removed:
        lines.append(f"    {tcl_quote(instance)}")
    lines.append("}")
    with open(args.tcl, "w") as script:
        script.write("\n".join(lines) + "\n")

    with open(args.removed, "w") as listing:
        listing.write("# Generated by scripts/eco_patch.py from the release 1.0 layout and the patched netlist: the\n")
        listing.write("# cells of the old cones that the functional ECO removes, which the frozen check excepts.\n")
        listing.write("[frozen]\nexcept = [\n")
        for instance in removed:
            if "'" in instance:
                raise SystemExit(f"eco_patch: {instance} cannot be written as a literal string")
            listing.write(f"    '{instance}',\n")
        listing.write("]\n")

    kept = sorted(candidates - set(removed))
    masters = defaultdict(int)
    for cell in cone_cells:
        masters[instances[cell][0]] += 1
    with open(args.report, "w") as report:
        report.write(f"changed registers   {len(registers)}\n")
        report.write(f"cells added         {len(cone_cells) + len(taps)}\n")
        report.write(f"  of which taps     {len(taps)}\n")
        report.write(f"nets added          {len(internal_nets) + len(taps)}\n")
        report.write(f"cone inputs         {len(input_nets)}\n")
        report.write(f"old cone cells      {len(candidates)}\n")
        report.write(f"cells removed       {len(removed)}\n")
        report.write(f"old cone cells kept {len(kept)} (they drive other logic)\n")
        report.write(f"cells placed where an old cone cell stood {placed_by_old}\n")
        for master in sorted(masters):
            report.write(f"  added {master:28s} {masters[master]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
