#!/usr/bin/env python3
"""Standard-cell power of a final layout by class and by unit, from sign-off's power runs.

Reads the final DEF (cells and their connections), the typical-corner parasitics (wire capacitance of each
net), the cells' Liberty (pin directions and capacitances) and, for each named run, the sign-off power
folder: power/instances.tsv (each instance's internal, switching and leakage power, as sign-off computed
it) and activity/activity.tcl (each pin's toggle density and duty from the bench run on the final netlist).

The clock network is traced from the clock ports through buffers, inverters and clock gates to the
register and macro clock pins. Classes:

  trunk      buffers and inverters of the core clock that no clock gate stops (the always-running tree)
  gated_tree buffers and inverters behind a clock gate
  gate       clock gates and their clones
  reg_gated  registers clocked through at least one clock gate
  reg_free   registers clocked straight from the trunk
  hold       hold buffers (named hold*)
  repair     other buffers that layout inserted (rebuffer*, input*, output*, load_slew*, remap*)
  comb       every other logic cell
  test_clock the test clock's tree, gates and registers
  wire       switching power of the wires: each driver's switching power times the share of its net's
             capacitance that is wire rather than pin (taken out of the class of the driver)

Macros are left out (their power is an estimate of its own). The totals are checked against the sum of the
tables; a line that cannot be parsed stops the script.
"""
import argparse
import collections
import gzip
import re
import sys

CLOCK_PORTS = {"clk": "core", "tck": "test"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
MACRO_PREFIXES = ("fakeram", "fakeregfile")
REPAIR_PREFIXES = ("rebuffer", "input", "output", "load_slew", "remap", "split", "wire")


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """cell -> {pin: (direction, capacitance pF)}; cells with a clock_gating_integrated_cell or ff group."""
    cells = {}
    sequential = set()
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        with opener(path) as f:
            for line in f:
                s = line.strip()
                m = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', s)
                if m:
                    cell = m.group(1)
                    cells.setdefault(cell, {})
                    cell_depth = depth
                m = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', s)
                if m and cell:
                    pin = m.group(1)
                    cells[cell].setdefault(pin, ["input", 0.0])
                    pin_depth = depth
                if cell and re.match(r'(ff|latch|ff_bank|statetable)\s*\(', s):
                    sequential.add(cell)
                if cell and "clock_gating_integrated_cell" in s:
                    sequential.add(cell)
                if pin and pin_depth is not None and depth == pin_depth + 1:
                    m = re.match(r'direction\s*:\s*"?(\w+)"?', s)
                    if m:
                        cells[cell][pin][0] = m.group(1)
                    m = re.match(r'capacitance\s*:\s*"?([\d.eE+-]+)"?', s)
                    if m:
                        cells[cell][pin][1] = float(m.group(1))
                depth += s.count("{") - s.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = pin_depth = None
                if cell_depth is not None and depth <= cell_depth:
                    cell = cell_depth = None
    return cells, sequential


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """instance -> master; net -> list of (instance or 'PIN', pin)."""
    masters = {}
    nets = {}
    section = None
    current = None
    connections = False
    with open(path) as f:
        for line in f:
            s = line.strip()
            if s.startswith("COMPONENTS "):
                section = "components"
                continue
            if s.startswith("NETS "):
                section = "nets"
                continue
            if s.startswith("END COMPONENTS") or s.startswith("END NETS"):
                section = None
                continue
            if section == "components" and s.startswith("- "):
                parts = s.split()
                masters[unescape(parts[1])] = parts[2]
            elif section == "nets":
                if s.startswith("- "):
                    current = unescape(s.split()[1])
                    nets[current] = []
                    connections = True
                if current is None:
                    continue
                if connections:
                    head = s.split("+", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[current].append((unescape(inst), unescape(pin)))
                    connections = "+" not in s
                if s.endswith(";"):
                    current = None
    if not masters or not nets:
        sys.exit(f"power_breakdown: no components or nets read from {path}")
    return masters, nets


def read_spef_caps(path):
    """net -> total wire capacitance (pF) from the D_NET lines."""
    caps = {}
    names = {}
    scale = None
    in_names = False
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = unescape(name.strip())
            elif line.startswith("*D_NET"):
                in_names = False
                _, key, cap = line.split()[:3]
                caps[names.get(key, unescape(key))] = float(cap)
    if scale is None or not caps:
        sys.exit(f"power_breakdown: no C_UNIT or D_NET read from {path}")
    return {k: v * scale for k, v in caps.items()}


def read_activity(path):
    """'inst.pin' or port -> (density per second, duty)."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as f:
        for line in f:
            if not line.startswith('set "::so::activity('):
                continue
            m = pattern.match(line.strip())
            if not m:
                sys.exit(f"power_breakdown: unparsed activity line: {line.strip()}")
            activity[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
    if not activity:
        sys.exit(f"power_breakdown: no activity read from {path}")
    return activity


def read_instances(path):
    power = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line in {path}: {line.strip()}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def unit_of(inst):
    parts = inst.split(".")
    top = re.sub(r"\[\d+\]", "[*]", parts[0])
    if top == "gen_lane[*]" and len(parts) > 2:
        return "lane." + re.sub(r"\[\d+\]", "[*]", parts[2]) if parts[2].startswith("u_") else "lane.(logic)"
    if re.match(r"^(hold|rebuffer|input|output|load_slew|remap|clkbuf|split|wire)", top):
        return "(layout)"
    return top if re.match(r"^(u_|gen_)", top) else "(top)"


def register_group(inst):
    name = re.sub(r"\$.*$", "", inst)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"gen_lane\[\d+\]", "gen_lane[*]", name)


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("def_file")
    ap.add_argument("--spef", help="without it, the wire's share is not split off (a placement's estimate)")
    ap.add_argument("--lib", action="append", required=True)
    ap.add_argument("--run", action="append", required=True, help="NAME=FOLDER, a sign-off power run's folder")
    ap.add_argument("--period-ns", type=float, required=True)
    ap.add_argument("--groups", type=int, default=25, help="register groups listed")
    args = ap.parse_args()

    cells, sequential = read_liberty(args.lib)
    masters, nets = read_def(args.def_file)
    wire_caps = read_spef_caps(args.spef) if args.spef else None
    runs = []
    for item in args.run:
        name, folder = item.split("=", 1)
        runs.append((name, read_instances(f"{folder}/power/instances.tsv"),
                     read_activity(f"{folder}/activity/activity.tcl")))

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def outputs(inst):
        lib = cells.get(masters[inst], {})
        return [p for p, (d, _) in lib.items() if d == "output"]

    # Trace the clock networks.
    cls = {}
    gates_above = {}
    gate_of = {}
    seen = set()
    for port, domain in CLOCK_PORTS.items():
        start = [n for n, pins in nets.items() if ("PIN", port) in pins]
        if len(start) != 1:
            sys.exit(f"power_breakdown: clock port {port} is on {len(start)} nets")
        queue = [(start[0], 0, None)]
        while queue:
            net, depth, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN" or inst not in masters:
                    continue
                master = masters[inst]
                lib = cells.get(master)
                if master.startswith(MACRO_PREFIXES):
                    continue  # a macro's clock pin: macros are left out
                if lib is None or lib.get(pin, ("", 0))[0] != "input":
                    continue  # an output on the net
                if domain == "test":
                    cls.setdefault(inst, "test_clock")
                    if master.startswith(("BUF", "INV", "ICG")):
                        for out in outputs(inst):
                            if (inst, out) in pin_net:
                                queue.append((pin_net[(inst, out)], depth, gate))
                    continue
                if master.startswith("ICG") and pin == "CLK":
                    cls[inst] = "gate"
                    gates_above[inst] = depth
                    gate_of[inst] = gate
                    for out in outputs(inst):
                        if (inst, out) in pin_net:
                            queue.append((pin_net[(inst, out)], depth + 1, inst))
                elif master.startswith(("BUF", "INV")):
                    cls[inst] = "trunk" if depth == 0 else "gated_tree"
                    gate_of[inst] = gate
                    for out in outputs(inst):
                        if (inst, out) in pin_net:
                            queue.append((pin_net[(inst, out)], depth, gate))
                elif master in sequential and pin in ("CLK", "CLKN", "CK"):
                    cls[inst] = "reg_gated" if depth else "reg_free"
                    gates_above[inst] = depth
                    gate_of[inst] = gate
                else:
                    sys.exit(f"power_breakdown: clock net {net} reaches {inst} ({master}) pin {pin}")

    macros = {i for i, m in masters.items() if m.startswith(MACRO_PREFIXES)}
    unknown = sorted({m for i, m in masters.items() if m not in cells and i not in macros and not m.startswith(PHYSICAL_PREFIXES)})
    if unknown:
        sys.exit(f"power_breakdown: no Liberty for {unknown[:5]}")
    for inst, master in masters.items():
        if inst in cls or inst in macros:
            continue
        if master.startswith(PHYSICAL_PREFIXES):
            cls[inst] = "physical"
        elif inst.startswith("hold"):
            cls[inst] = "hold"
        elif inst.startswith(REPAIR_PREFIXES):
            cls[inst] = "repair"
        elif master in sequential:
            cls[inst] = "reg_free"  # a register off every clock net: none is expected
            print(f"power_breakdown: register {inst} is on no clock net", file=sys.stderr)
        else:
            cls[inst] = "comb"

    # The wire's share of each driver's switching power.
    def wire_share(inst):
        total_wire = total_pin = 0.0
        for out in outputs(inst):
            net = pin_net.get((inst, out))
            if net is None:
                continue
            total_wire += wire_caps.get(net, 0.0)
            for other, pin in nets[net]:
                if other == "PIN" or other not in masters:
                    continue
                lib = cells.get(masters[other], {})
                if pin in lib and lib[pin][0] == "input":
                    total_pin += lib[pin][1]
        total = total_wire + total_pin
        return total_wire / total if total else 0.0

    shares = {i: wire_share(i) if wire_caps is not None else 0.0 for i in masters if cls.get(i) not in (None, "physical")}

    classes = ["trunk", "gated_tree", "gate", "reg_gated", "reg_free", "comb", "hold", "repair", "test_clock", "wire"]
    units = collections.OrderedDict()
    table = {name: collections.defaultdict(float) for name, _, _ in runs}
    by_unit = {name: collections.defaultdict(float) for name, _, _ in runs}
    counts = collections.Counter(cls[i] for i in shares)
    totals = {}
    for name, power, _ in runs:
        total = 0.0
        for inst, (cell, internal, switching, leakage) in power.items():
            if inst in macros or cls.get(inst) == "physical":
                continue
            if inst not in cls:
                sys.exit(f"power_breakdown: {inst} of run {name} is not in the DEF")
            wire = switching * shares.get(inst, 0.0)
            table[name][cls[inst]] += internal + switching + leakage - wire
            table[name]["wire"] += wire
            unit = unit_of(inst) if cls[inst] not in ("trunk",) else "(trunk)"
            if cls[inst] in ("gated_tree",) and gate_of.get(inst):
                unit = unit_of(gate_of[inst])
            by_unit[name][unit] += internal + switching + leakage
            units.setdefault(unit, None)
            total += internal + switching + leakage
        totals[name] = total
        if abs(sum(table[name].values()) - total) > 1e-9:
            sys.exit("power_breakdown: classes do not add up")

    names = [n for n, _, _ in runs]
    print(f"power_breakdown: standard-cell power by class (mW), {args.def_file}")
    print(f"{'class':12s} {'cells':>7s} " + " ".join(f"{n:>9s}" for n in names))
    for c in classes:
        print(f"{c:12s} {counts.get(c, 0) if c != 'wire' else 0:7d} " + " ".join(f"{table[n][c] * 1e3:9.3f}" for n in names))
    print(f"{'total':12s} {sum(counts.values()):7d} " + " ".join(f"{totals[n] * 1e3:9.3f}" for n in names))
    print()
    print("power_breakdown: standard-cell power by unit (mW); gated tree buffers go to their gate's unit")
    for u in sorted(units, key=lambda u: -by_unit[names[0]][u]):
        print(f"{u:34s} " + " ".join(f"{by_unit[n][u] * 1e3:9.3f}" for n in names))

    # Clock gates: enable duty and the clock edges they pass, in the first run.
    name, power, activity = runs[0]
    clock_density = activity["clk"][0]
    print()
    print(f"power_breakdown: clock gates in run {name}: enable duty, passed edges, registers below")
    regs_below = collections.Counter()
    for inst, c in cls.items():
        if c in ("reg_gated",):
            regs_below[gate_of[inst]] += 1
    gate_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for inst, c in cls.items():
        if c != "gate":
            continue
        duty = activity.get(f"{inst}.ENA", (None, None))[1]
        passed = activity.get(f"{inst}.GCLK", (0.0, 0.0))[0] / clock_density
        key = re.sub(r"_clone\d+$", "", register_group(inst))
        g = gate_groups[key]
        g[0] += 1
        g[1] += (duty or 0.0)
        g[2] += passed
        g[3] += regs_below[inst]
    print(f"{'gate (clones and lanes together)':60s} {'gates':>5s} {'enable':>7s} {'passed':>7s} {'regs':>6s}")
    for key, (n, duty, passed, regs) in sorted(gate_groups.items(), key=lambda x: -x[1][3] * x[1][2] / x[1][0]):
        print(f"{key:60s} {n:5d} {duty / n:7.3f} {passed / n:7.3f} {regs:6d}")

    # Register groups: how often clocked, how often changed.
    print()
    print(f"power_breakdown: register groups in run {name}, by power of the cycles in which they hold")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, set()])
    for inst, c in cls.items():
        if c not in ("reg_gated", "reg_free"):
            continue
        clocked = activity.get(f"{inst}.CLK", (0.0, 0.0))[0] / clock_density
        q = max(activity.get(f"{inst}.{p}", (0.0, 0.0))[0] for p in ("QN", "Q"))
        changes = q / (clock_density / 2)
        g = groups[register_group(inst)]
        g[0] += 1
        g[1] += clocked
        g[2] += changes
        g[3] += sum(power[inst][1:4]) if inst in power else 0.0
        g[4].add("gated" if c == "reg_gated" else "free")
    print(f"{'register group':60s} {'regs':>5s} {'clocked':>8s} {'changes':>8s} {'mW':>7s} {'held mW':>8s} clock")
    rows = []
    for key, (n, clocked, changes, mw, kinds) in groups.items():
        held = mw * max(0.0, 1.0 - changes / clocked) if clocked else 0.0
        rows.append((held, key, n, clocked / n, changes / n, mw, "/".join(sorted(kinds))))
    rows.sort(reverse=True)
    for held, key, n, clocked, changes, mw, kinds in rows[: args.groups]:
        print(f"{key:60s} {n:5d} {clocked:8.3f} {changes:8.4f} {mw * 1e3:7.3f} {held * 1e3:8.3f} {kinds}")
    print(f"power_breakdown: {len(groups)} register groups, {sum(g[0] for g in groups.values())} registers")


if __name__ == "__main__":
    main()
