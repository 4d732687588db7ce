#!/usr/bin/env python3
"""Write run-time Liberty views of the SRAM macros with the specified power estimates and the kit's timing."""
import argparse
import pathlib
import re
import sys

IDLE_W = 0.05e-3

# Full-access power less the idle share is charged as energy on each rising edge of a port's clock pin, with
# no 'when'. Every macro clock pin is driven by a clock gate on the port's enable, so each edge there is an
# access. A 'when' on the enable would weigh the edge rate by the enable's duty a second time, because the
# power analysis takes the two as independent, and power would follow the square of the access rate.
# The energy is taken at the signed-off period, so a macro accessed in every cycle draws exactly its estimate.
# The idle share is the leakage.
# At the 1500 MHz period (default):
# 128x64: (2.0 - 0.05) mW x 0.666 ns / 2 ports = 0.6494 pJ per clock edge.
# 64x64:  (1.6 - 0.05) mW x 0.666 ns / 2 ports = 0.5162 pJ per clock edge.
# 256x64: (2.4 - 0.05) mW x 0.666 ns / 1 port  = 1.5651 pJ per clock edge.
# At the 1650 MHz grade's period an access keeps its energy, so the full-access estimates are the
# specification's 2.2, 1.76 and 2.64 mW:
# 128x64: (2.2 - 0.05) mW x 0.606 ns / 2 ports = 0.6515 pJ per clock edge.
# 64x64:  (1.76 - 0.05) mW x 0.606 ns / 2 ports = 0.5181 pJ per clock edge.
# 256x64: (2.64 - 0.05) mW x 0.606 ns / 1 port  = 1.5695 pJ per clock edge.
CLOCKS = {
    "fakeregfile_128x64": ("rclk", "wclk"),
    "fakeregfile_64x64": ("rclk", "wclk"),
    "fakeram_256x64": ("clk",),
}
# Full-access power in W at each period that the specification gives figures for, the period in ns.
FULL_W = {
    "0.666": {"fakeregfile_128x64": 2.0e-3, "fakeregfile_64x64": 1.6e-3, "fakeram_256x64": 2.4e-3},
    "0.606": {"fakeregfile_128x64": 2.2e-3, "fakeregfile_64x64": 1.76e-3, "fakeram_256x64": 2.64e-3},
}


def energy_pj(macro, period_ns="0.666"):
    full_w = FULL_W[period_ns][macro]
    return (full_w - IDLE_W) * float(period_ns) * 1e-9 / len(CLOCKS[macro]) * 1e12


def pin_groups(text):
    """Yield (start, end, name) of every pin() and bus() group, by brace matching."""
    for match in re.finditer(r"\b(?:pin|bus)\((\w+)\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), index + 1, match.group(1)
                    break


def set_power_values(group, rise, fall):
    group = re.sub(r'(rise_power\([^)]*\)\s*\{[^}]*?values\s*\()[^)]*(\))',
                   lambda m: f'{m.group(1)}"{rise}, {rise}"{m.group(2)}', group)
    group = re.sub(r'(fall_power\([^)]*\)\s*\{[^}]*?values\s*\()[^)]*(\))',
                   lambda m: f'{m.group(1)}"{fall}, {fall}"{m.group(2)}', group)
    return group


def convert(macro, text, period_ns="0.666"):
    units = re.search(r'leakage_power_unit\s*:\s*"1uW"', text)
    energy_unit = re.search(r"capacitive_load_unit\s*\(1,pf\)", text) and re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not units or not energy_unit:
        raise ValueError(f"{macro}: expected leakage in uW and energy in pJ (V x pF)")
    clocks = CLOCKS[macro]
    energy = f"{energy_pj(macro, period_ns):.4f}"
    charged = []
    pieces = []
    last = 0
    for start, end, name in pin_groups(text):
        group = text[start:end]
        if "internal_power" in group:
            if name in clocks:
                if "when" in group:
                    raise ValueError(f"{macro}: the kit's view has a condition on the internal power of {name}")
                group = set_power_values(group, energy, "0.0")
                charged.append(name)
            else:
                group = set_power_values(group, "0.0", "0.0")
        pieces.append(text[last:start])
        pieces.append(group)
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    missing = [name for name in clocks if name not in charged]
    if missing:
        raise ValueError(f"{macro}: no internal power found on {missing}")
    text, count = re.subn(r"(?<!default_)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", f"cell_leakage_power : {IDLE_W * 1e6:.3f};", text)
    if count != 1:
        raise ValueError(f"{macro}: expected one cell_leakage_power, found {count}")
    note = "Power set to the specification's estimates (abstract SRAM model); timing as in the kit's view."
    return text.replace('comment : "SRAM";', f'comment : "SRAM. {note}";', 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit_lib_dir", type=pathlib.Path)
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--period-ns", choices=sorted(FULL_W), default="0.666",
                        help="core period whose full-access figures the views take (default: 1500 MHz)")
    args = parser.parse_args()
    args.out_dir.mkdir(parents=True, exist_ok=True)
    for macro in CLOCKS:
        text = (args.kit_lib_dir / f"{macro}.lib").read_text()
        (args.out_dir / f"{macro}.lib").write_text(convert(macro, text, args.period_ns))
        print(f"{macro}: {energy_pj(macro, args.period_ns):.4f} pJ per rising clock edge, "
              f"{IDLE_W * 1e3:.2f} mW leakage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
