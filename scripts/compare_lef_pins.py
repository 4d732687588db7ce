#!/usr/bin/env python3
"""Compare the pins of two abstract LEF views: order, direction, use and every port shape."""
import argparse
import decimal
import re
import sys

# Statements that a pin of the block's abstract may hold
DIRECTION = re.compile(r"^DIRECTION\s+(\w+(?:\s+TRISTATE)?)\s*;$")
USE = re.compile(r"^USE\s+(\w+)\s*;$")
LAYER = re.compile(r"^LAYER\s+(\S+)\s*;$")
RECT = re.compile(r"^RECT\s+(?:MASK\s+(\d+)\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$")


class LefError(Exception):
    pass


def read_pins(lines, source):
    """Macros by name, each with its size and its pins in file order."""
    macros = {}
    macro = None
    pin = None
    port = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        where = f"{source}:{number}"

        # Pin body
        if pin is not None:
            if port is not None:
                rect = RECT.match(line)
                if words == ["END"]:
                    port = None
                elif LAYER.match(line):
                    port.append([LAYER.match(line).group(1), []])
                elif rect:
                    if not port:
                        raise LefError(f"{where}: RECT before any LAYER in pin {pin['name']}")
                    try:
                        corners = tuple(decimal.Decimal(value) for value in rect.group(2, 3, 4, 5))
                    except decimal.InvalidOperation:
                        raise LefError(f"{where}: unparsed line in pin {pin['name']}: {line}")
                    port[-1][1].append((rect.group(1), corners))
                else:
                    raise LefError(f"{where}: unparsed line in a port of pin {pin['name']}: {line}")
            elif words == ["END", pin["name"]]:
                macro["pins"].append(pin)
                pin = None
            elif DIRECTION.match(line) and pin["direction"] is None:
                pin["direction"] = DIRECTION.match(line).group(1)
            elif USE.match(line) and pin["use"] is None:
                pin["use"] = USE.match(line).group(1)
            elif words == ["PORT"]:
                port = []
                pin["ports"].append(port)
            else:
                raise LefError(f"{where}: unparsed line in pin {pin['name']}: {line}")
            continue

        # Macro level
        if words[0] == "MACRO" and len(words) == 2:
            if macro is not None:
                raise LefError(f"{where}: MACRO {words[1]} inside MACRO {macro['name']}")
            macro = {"name": words[1], "size": None, "pins": []}
        elif macro is not None and words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": None, "ports": []}
        elif macro is not None and words[0] == "SIZE":
            macro["size"] = " ".join(words[1:])
        elif macro is not None and words == ["END", macro["name"]]:
            if macro["name"] in macros:
                raise LefError(f"{where}: MACRO {macro['name']} given twice")
            macros[macro["name"]] = macro
            macro = None

    if pin is not None or macro is not None:
        raise LefError(f"{source}: ends inside {'pin ' + pin['name'] if pin else 'MACRO ' + macro['name']}")
    if not macros:
        raise LefError(f"{source}: no MACRO")
    for name, found in macros.items():
        if not found["pins"]:
            raise LefError(f"{source}: MACRO {name} has no PIN")
    return macros


def shape_text(layer, shape):
    mask, corners = shape
    prefix = f"MASK {mask} " if mask else ""
    return f"{layer} {prefix}{' '.join(str(value) for value in corners)}"


def compare_pin(reference, candidate):
    """Differences of one pin, and the number of shapes compared."""
    name = reference["name"]
    differences = []
    for key in ("direction", "use"):
        if reference[key] != candidate[key]:
            differences.append(f"pin {name}: {key.upper()} {reference[key]} against {candidate[key]}")
    if len(reference["ports"]) != len(candidate["ports"]):
        differences.append(f"pin {name}: {len(reference['ports'])} ports against {len(candidate['ports'])}")
    shapes = 0
    for index, (port_a, port_b) in enumerate(zip(reference["ports"], candidate["ports"])):
        flat_a = [(layer, shape) for layer, shapes_a in port_a for shape in shapes_a]
        flat_b = [(layer, shape) for layer, shapes_b in port_b for shape in shapes_b]
        if len(flat_a) != len(flat_b):
            differences.append(f"pin {name} port {index}: {len(flat_a)} shapes against {len(flat_b)}")
        for order, (shape_a, shape_b) in enumerate(zip(flat_a, flat_b)):
            shapes += 1
            if shape_a != shape_b:
                differences.append(f"pin {name} port {index} shape {order}: "
                                   f"{shape_text(*shape_a)} against {shape_text(*shape_b)}")
    return differences, shapes


def compare(reference, candidate):
    """Differences between two parsed views, with the counts of pins and shapes compared."""
    differences = []
    pins = 0
    shapes = 0
    if list(reference) != list(candidate):
        differences.append(f"macros {' '.join(reference)} against {' '.join(candidate)}")
    for name in reference:
        if name not in candidate:
            continue
        macro_a, macro_b = reference[name], candidate[name]
        if macro_a["size"] != macro_b["size"]:
            differences.append(f"macro {name}: SIZE {macro_a['size']} against {macro_b['size']}")
        names_a = [pin["name"] for pin in macro_a["pins"]]
        names_b = [pin["name"] for pin in macro_b["pins"]]
        if names_a != names_b:
            only_a = sorted(set(names_a) - set(names_b))
            only_b = sorted(set(names_b) - set(names_a))
            if only_a:
                differences.append(f"macro {name}: pins only in the first view: {' '.join(only_a)}")
            if only_b:
                differences.append(f"macro {name}: pins only in the second view: {' '.join(only_b)}")
            common = [pin for pin in names_a if pin not in only_a]
            order_b = [pin for pin in names_b if pin not in only_b]
            for position, (pin_a, pin_b) in enumerate(zip(common, order_b)):
                if pin_a != pin_b:
                    differences.append(f"macro {name}: pin order differs first at position {position} "
                                       f"({pin_a} against {pin_b})")
                    break
        by_name = {pin["name"]: pin for pin in macro_b["pins"]}
        for pin in macro_a["pins"]:
            if pin["name"] in by_name:
                found, counted = compare_pin(pin, by_name[pin["name"]])
                differences += found
                pins += 1
                shapes += counted
    return differences, pins, shapes


def run(lines_a, source_a, lines_b, source_b, quiet=False):
    """Print the comparison and return True when the pins are equal."""
    try:
        differences, pins, shapes = compare(read_pins(lines_a, source_a), read_pins(lines_b, source_b))
    except LefError as error:
        print(f"compare_lef_pins: {error}")
        return False
    shown = differences if not quiet else differences[:3]
    for difference in shown:
        print(f"compare_lef_pins: {difference}")
    verdict = "FAIL" if differences else "PASS"
    noun = "difference" if len(differences) == 1 else "differences"
    print(f"compare_lef_pins: {pins} pins and {shapes} shapes compared, {len(differences)} {noun}: {verdict}")
    return not differences


# SELF-TEST

def pin_spans(lines):
    """Line spans of the PIN blocks, end exclusive."""
    spans = []
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            start, name = index, words[1]
        elif start is not None and words == ["END", name]:
            spans.append((start, index + 1))
            start = None
    return spans


def moved_rectangle(lines):
    changed = list(lines)
    start, end = pin_spans(lines)[0]
    for index in range(start, end):
        match = RECT.match(lines[index].strip())
        if match:
            x_low, y_low, x_high, y_high = (decimal.Decimal(value) for value in match.group(2, 3, 4, 5))
            step = decimal.Decimal("0.048")
            changed[index] = f"        RECT {x_low + step} {y_low} {x_high + step} {y_high} ;\n"
            return changed
    raise LefError("self-test: the first pin has no RECT")


def swapped_pins(lines):
    (start_a, end_a), (start_b, end_b) = pin_spans(lines)[:2]
    return lines[:start_a] + lines[start_b:end_b] + lines[end_a:start_b] + lines[start_a:end_a] + lines[end_b:]


def changed_layer(lines):
    changed = list(lines)
    start, end = pin_spans(lines)[0]
    for index in range(start, end):
        match = LAYER.match(lines[index].strip())
        if match:
            other = "M2" if match.group(1) != "M2" else "M3"
            changed[index] = f"      LAYER {other} ;\n"
            return changed
    raise LefError("self-test: the first pin has no LAYER")


def unparsed_line(lines):
    start, _ = pin_spans(lines)[0]
    return lines[:start + 1] + ["    SHAPE RING ;\n"] + lines[start + 1:]


def no_macro(lines):
    return [line for line in lines if line.split()[:1] != ["MACRO"]]


def self_test(lines, source):
    print("compare_lef_pins: self-test on copies of the first view")
    if not run(lines, source, lines, source):
        print("compare_lef_pins: self-test: the view differs from itself")
        return False
    cases = {
        "one rectangle moved": moved_rectangle,
        "two pins swapped in order": swapped_pins,
        "one layer changed": changed_layer,
        "an unparsed line in a pin": unparsed_line,
        "no MACRO": no_macro,
    }
    passed = True
    for label, change in cases.items():
        try:
            bad = change(lines)
        except (LefError, ValueError) as error:
            print(f"compare_lef_pins: self-test: {label}: cannot make the case: {error}")
            passed = False
            continue
        print(f"compare_lef_pins: self-test case: {label}")
        if run(lines, source, bad, f"{source} ({label})", quiet=True):
            print(f"compare_lef_pins: self-test: {label} passes")
            passed = False
    print(f"compare_lef_pins: self-test {'passed' if passed else 'FAILED'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract LEF of the reference layout")
    parser.add_argument("candidate", help="abstract LEF to compare with it")
    parser.add_argument("--self-test", action="store_true",
                        help="also show that a moved rectangle, swapped pins and a changed layer fail")
    args = parser.parse_args()
    try:
        lines_a = open(args.reference).readlines()
        lines_b = open(args.candidate).readlines()
    except OSError as error:
        print(f"compare_lef_pins: {error}")
        return 1

    equal = run(lines_a, args.reference, lines_b, args.candidate)
    if args.self_test and not self_test(lines_a, args.reference):
        return 1
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
