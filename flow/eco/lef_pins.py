#!/usr/bin/env python3
"""usage: flow/eco/lef_pins.py RELEASED_LEF NEW_LEF

Passes when the new abstract has the released one's macro size and the same
pins, each with its direction, use and port shapes (layer and rectangles).
The top is laid out against the released pins, so a view whose pins moved
cannot be merged into it by metal alone.
"""

import re
import sys

CHECK = "lef pins"


class LefError(Exception):
    pass


def read_pins(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise LefError(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            size = " ".join(words[1:4])
        elif words[0] == "PIN":
            if pin is not None:
                raise LefError(f"{path}:{number}: pin {pin} has no END")
            pin = words[1]
            if pin in pins:
                raise LefError(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            layer = None
        elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
            pins[pin]["shapes"].sort()
            pin = None
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{path}:{number}: pin {pin} has a shape before its layer")
            numbers = [f"{float(word):.4f}" for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            pins[pin]["shapes"].append((layer, words[0], tuple(numbers)))
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if pin is not None:
        raise LefError(f"{path}: pin {pin} has no END")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pins")
    return macro, size, pins


def differences(released, new):
    found = []
    (old_macro, old_size, old_pins), (new_macro, new_size, new_pins) = released, new
    if old_macro != new_macro:
        found.append(f"macro {new_macro} in place of {old_macro}")
    if old_size != new_size:
        found.append(f"size {new_size} in place of {old_size}")
    for name in sorted(set(old_pins) - set(new_pins)):
        found.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        found.append(f"pin {name} added")
    for name in sorted(set(old_pins) & set(new_pins)):
        for key, text in (("direction", "direction differs"), ("use", "use differs"), ("shapes", "port shapes differ")):
            if old_pins[name][key] != new_pins[name][key]:
                found.append(f"pin {name}: {text}")
    return found


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        released, new = read_pins(arguments[0]), read_pins(arguments[1])
    except LefError as error:
        print(f"FAIL {CHECK}: {error}")
        return 1
    found = differences(released, new)
    if found:
        shown = "; ".join(found[:10]) + (f"; and {len(found) - 10} more" if len(found) > 10 else "")
        print(f"FAIL {CHECK}: {arguments[1]} differs from the released {arguments[0]}: {shown}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in new[2].values())
    print(f"PASS {CHECK}: {new[0]} has the released size and {len(new[2])} pins with {shapes} shapes, all alike")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
