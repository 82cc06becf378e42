#!/usr/bin/env python3
"""Compare the signal pins of two abstract LEFs edge by edge: the same names on each edge of the
outline, in the same order by position, whatever the outline's size and the pins' spacing.

usage: pin_order_check.py REFERENCE_LEF LEF
"""
import sys
from decimal import Decimal

EDGES = ("south", "west", "north", "east")


class LefError(Exception):
    pass


def statements(path):
    """the LEF line by line, each line as its words without the closing semicolon and comments"""
    with open(path) as text:
        for line in text:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words:
                yield words


def read_pins(path):
    """outline size and, for each signal pin, its layers and rectangles"""
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for statement in statements(path):
        keyword = statement[0]
        if keyword == "MACRO":
            if in_macro:
                raise LefError(f"{path}: more than one MACRO")
            in_macro = True
        elif keyword == "SIZE" and in_macro and pin is None:
            size = (Decimal(statement[1]), Decimal(statement[3]))
        elif keyword == "PIN":
            pin = {"use": "SIGNAL", "rects": []}
            pins[statement[1]] = pin
        elif keyword == "USE" and pin is not None:
            pin["use"] = statement[1]
        elif keyword == "LAYER" and pin is not None:
            layer = statement[1]
        elif keyword == "RECT" and pin is not None:
            try:
                x1, y1, x2, y2 = [Decimal(word) for word in statement[-4:]]
            except ArithmeticError:
                raise LefError(f"{path}: cannot read {' '.join(statement)}")
            pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "END" and pin is not None and statement[1:] and pins.get(statement[1]) is pin:
            pin = None
        elif keyword == "OBS":
            pin = None
    if size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    return size, {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def edges(path):
    """signal pins of each edge, sorted by position along it, with the pins that touch no edge"""
    (width, height), pins = read_pins(path)
    found = {edge: [] for edge in EDGES}
    inside = []
    for name, pin in pins.items():
        placed = None
        for layer, x1, y1, x2, y2 in pin["rects"]:
            if y1 <= 0:
                placed = ("south", (x1 + x2) / 2, layer)
            elif x1 <= 0:
                placed = ("west", (y1 + y2) / 2, layer)
            elif y2 >= height:
                placed = ("north", (x1 + x2) / 2, layer)
            elif x2 >= width:
                placed = ("east", (y1 + y2) / 2, layer)
            if placed:
                break
        if placed is None:
            inside.append(name)
            continue
        edge, position, layer = placed
        found[edge].append((position, name, layer))
    for edge in EDGES:
        found[edge].sort()
    return (width, height), found, sorted(inside)


def spacing(pins):
    steps = [second[0] - first[0] for first, second in zip(pins, pins[1:])]
    if not steps:
        return "one pin"
    mean = (pins[-1][0] - pins[0][0]) / len(steps)
    return (f"{pins[0][0]:.3f} to {pins[-1][0]:.3f} um, pitch {min(steps):.3f} to {max(steps):.3f} um "
            f"(mean {mean:.3f})")


def compare(reference, derived):
    """faults of one edge: pins missing or added, then the first place where the order departs"""
    faults = []
    names = [name for _, name, _ in reference]
    other = [name for _, name, _ in derived]
    missing = sorted(set(names) - set(other))
    added = sorted(set(other) - set(names))
    if missing:
        faults.append(f"{len(missing)} pins of the reference not on this edge, such as {', '.join(missing[:4])}")
    if added:
        faults.append(f"{len(added)} pins not on this edge in the reference, such as {', '.join(added[:4])}")
    common = set(names) & set(other)
    names = [name for name in names if name in common]
    other = [name for name in other if name in common]
    for index, (expected, found) in enumerate(zip(names, other)):
        if expected == found:
            continue
        if names[index + 1:index + 2] == [found] and other[index + 1:index + 2] == [expected]:
            faults.append(f"{expected} and {found} swapped at positions {index + 1} and {index + 2}")
        else:
            faults.append(f"position {index + 1} holds {found} where the reference has {expected}")
        differing = sum(1 for a, b in zip(names, other) if a != b)
        faults[-1] += f" ({differing} positions differ)"
        break
    return faults


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order_check.py REFERENCE_LEF LEF")
    reference_path, path = sys.argv[1:3]
    try:
        reference_size, reference, reference_inside = edges(reference_path)
        size, derived, inside = edges(path)
    except (LefError, OSError) as error:
        print(f"FAIL read: {error}")
        return 1
    print(f"reference {reference_path}: {reference_size[0]} x {reference_size[1]} um")
    print(f"checked   {path}: {size[0]} x {size[1]} um")

    failed = 0
    total = 0
    for edge in EDGES:
        if not reference[edge] and not derived[edge]:
            continue
        layers = sorted({layer for _, _, layer in derived[edge]})
        print(f"{edge}: {len(reference[edge])} pins in the reference, {len(derived[edge])} here on {' '.join(layers)}, "
              f"{spacing(derived[edge]) if derived[edge] else 'none'}")
        faults = compare(reference[edge], derived[edge])
        total += len(derived[edge])
        for fault in faults:
            print(f"FAIL pin_order/{edge}: {fault}")
            failed += 1
    for name in inside:
        print(f"FAIL pin_order/edge: {name} touches no edge of the outline")
        failed += 1
    if reference_inside:
        print(f"FAIL pin_order/edge: {len(reference_inside)} pins of the reference touch no edge")
        failed += 1
    if failed:
        return 1
    print(f"PASS pin_order: {total} signal pins, each edge in the reference's order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
