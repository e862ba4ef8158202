#!/usr/bin/env python3
"""Draws per-rail maps of the static drop from a level's sign-off drop run.

usage: checks/ir_map.py [--supply V] [--full-scale MV] [--pixel UM] IR_DIR OUT_PREFIX

IR_DIR holds VDD.voltage.csv and VSS.voltage.csv (instance, terminal, layer,
x and y in um, voltage in V). Each rail gives OUT_PREFIX_VDD.png and
OUT_PREFIX_VSS.png: a pixel holds the largest drop of the cells in it, on a
scale from dark blue (0) through green and yellow to red (the full scale and
above); pixels without a cell stay dark grey, and a bar on the right shows
the scale from 0 at the bottom to the full scale at the top. One line a rail
gives the worst drop and where it lies. A missing file, an unreadable line
or a rail without a point fails.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
EMPTY = (40, 40, 40)
BAR_WIDTH = 12
BAR_GAP = 4


class MapError(Exception):
    pass


def read_rail(path, rail, supply):
    """Returns x, y and the drop in mV of every point of one rail."""
    if not path.is_file():
        raise MapError(f"{path} is missing")
    xs, ys, drops = [], [], []
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or tuple(name.strip() for name in header) != COLUMNS:
            raise MapError(f"{path}: header is not {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise MapError(f"{path}:{number}: cannot read {row!r}") from None
            xs.append(x)
            ys.append(y)
            drops.append(1000.0 * (supply - volts if rail == "VDD" else volts))
    if not drops:
        raise MapError(f"{path}: no point")
    return np.array(xs), np.array(ys), np.array(drops)


def colour(fraction):
    """Dark blue, blue, green, yellow and red for 0 to 1, as 8-bit RGB."""
    stops = np.array([[0, 0, 96], [0, 64, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(xs, ys, drops, full_scale, pixel):
    width = int(np.ceil(xs.max() / pixel)) + 1
    height = int(np.ceil(ys.max() / pixel)) + 1
    worst = np.full((height, width), -1.0)
    columns = (xs / pixel).astype(int)
    rows = height - 1 - (ys / pixel).astype(int)
    np.maximum.at(worst, (rows, columns), drops)
    image = np.empty((height, width + BAR_GAP + BAR_WIDTH, 3), dtype=np.uint8)
    image[:] = EMPTY
    filled = worst >= 0
    image[:, :width][filled] = colour(worst[filled] / full_scale)
    bar = colour(np.linspace(1.0, 0.0, height))
    image[:, width + BAR_GAP:] = bar[:, None, :]
    return image


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V (default 0.7)")
    parser.add_argument("--full-scale", type=float, default=12.6, help="drop in mV drawn red (default 12.6, 1.8%% of 0.7 V)")
    parser.add_argument("--pixel", type=float, default=0.5, help="pixel size in um (default 0.5)")
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("out_prefix")
    args = parser.parse_args(argv)
    try:
        for rail in RAILS:
            xs, ys, drops = read_rail(args.ir_dir / f"{rail}.voltage.csv", rail, args.supply)
            out = Path(f"{args.out_prefix}_{rail}.png")
            out.parent.mkdir(parents=True, exist_ok=True)
            write_png(out, draw(xs, ys, drops, args.full_scale, args.pixel))
            index = int(np.argmax(drops))
            print(f"ir_map: {rail} worst {drops[index]:.2f} mV ({100 * drops[index] / (1000 * args.supply):.3f}% of "
                  f"{args.supply} V) at ({xs[index]:.2f}, {ys[index]:.2f}) um, {len(drops)} points, "
                  f"full scale {args.full_scale} mV, written to {out}")
    except MapError as error:
        print(f"FAIL ir_map: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
