#!/usr/bin/env python3
"""Pin coordinates in the base and cut abstract LEFs: west, north and east kept, south raised by the strip."""

import argparse
import sys


class LefError(Exception):
    pass


def nanometres(token):
    return round(float(token) * 1000)


def read_abstract(path):
    with open(path) as source:
        lines = source.read().splitlines()

    width = height = None
    left = bottom = 0
    pins = {}
    obstruction_bottom = None
    pin = None
    layer = None
    in_port = in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"

        if in_port:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                box = tuple(nanometres(word) for word in words[1:5])
                pins[pin]["shapes"].append((layer,) + box)
            elif words == ["END"]:
                in_port = False
            else:
                raise LefError(f"{where}: unparsed line in a pin port: {line.strip()}")
            continue

        if in_obstruction:
            if words[0] == "RECT" and len(words) >= 5:
                bottom = nanometres(words[2])
                if obstruction_bottom is None or bottom < obstruction_bottom:
                    obstruction_bottom = bottom
            elif words == ["END"]:
                in_obstruction = False
            continue

        if words[0] == "ORIGIN" and len(words) == 4:
            left = -nanometres(words[1])
            bottom = -nanometres(words[2])
        elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
            width = nanometres(words[1])
            height = nanometres(words[3])
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words == ["PORT"]:
            in_port = True
            layer = None
        elif pin and words == ["END", pin]:
            pin = None
        elif words == ["OBS"]:
            in_obstruction = True

    if width is None or not pins or obstruction_bottom is None:
        raise LefError(f"{path}: no SIZE, no pins or no OBS section")
    for name, record in pins.items():
        if not record["shapes"]:
            raise LefError(f"{path}: pin {name} has no shapes")
    return (left, bottom, left + width, bottom + height), obstruction_bottom, pins


def sides(outline, bottom, pins):
    left, _, right, top = outline
    found = {"west": set(), "north": set(), "east": set(), "south": set()}
    for name, record in pins.items():
        for layer, x_low, y_low, x_high, y_high in record["shapes"]:
            if x_low <= left:
                side = "west"
            elif x_high >= right:
                side = "east"
            elif y_high >= top:
                side = "north"
            elif y_low <= bottom:
                side = "south"
            else:
                raise LefError(f"pin {name} has a shape off every edge")
            found[side].add((name, record["direction"], layer, x_low, y_low, x_high, y_high))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_lef")
    parser.add_argument("cut_lef")
    parser.add_argument("--strip", type=float, required=True, help="strip depth in um")
    options = parser.parse_args()

    try:
        base_outline, base_bottom, base_pins = read_abstract(options.base_lef)
        cut_outline, cut_bottom, cut_pins = read_abstract(options.cut_lef)
        base = sides(base_outline, base_bottom, base_pins)
        cut = sides(cut_outline, cut_bottom, cut_pins)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL LEF pins: {error}")
        return 1

    results = []

    def verdict(passed, text):
        passed = bool(passed)
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + text)

    # outline
    strip = nanometres(options.strip)
    kept = [base_outline[edge] == cut_outline[edge] for edge in (0, 2, 3)]
    verdict(all(kept) and cut_outline[1] - base_outline[1] == strip and cut_bottom - base_bottom == strip,
            f"outline: the cut's south edge {(cut_outline[1] - base_outline[1]) / 1000} um and its obstructions "
            f"{(cut_bottom - base_bottom) / 1000} um above the base's, strip {options.strip} um, "
            f"west, north and east edges kept")

    # kept edges
    for side in ("west", "north", "east"):
        changed = sorted(base[side] ^ cut[side])
        for shape in changed[:5]:
            print(f"  {side} pin shape in one revision only: {shape}")
        verdict(not changed and base[side],
                f"{side} edge: {len(base[side])} pin shapes in the base, {len(cut[side])} in the cut, "
                f"{len(changed)} differ")

    # south edge
    raised = sorted((name, direction, layer, x_low, y_low + strip, x_high, y_high + strip)
                    for name, direction, layer, x_low, y_low, x_high, y_high in base["south"])
    moved = sorted(cut["south"])
    for shape in sorted(set(raised) ^ set(moved))[:5]:
        print(f"  south pin shape not raised by exactly the strip: {shape}")
    order_base = [shape[0] for shape in sorted(base["south"], key=lambda shape: shape[3])]
    order_cut = [shape[0] for shape in sorted(cut["south"], key=lambda shape: shape[3])]
    verdict(order_base == order_cut and order_base,
            f"south edge order: {len(order_base)} pin shapes in the base, {len(order_cut)} in the cut")
    verdict(raised == moved and raised, "south edge: every pin raised by exactly the strip")

    # same ports
    verdict(set(base_pins) == set(cut_pins), f"ports: {len(base_pins)} in the base, {len(cut_pins)} in the cut")

    failed = results.count(False)
    print(f"LEF pins: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
