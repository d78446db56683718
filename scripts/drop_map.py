#!/usr/bin/env python3
# =====================================================================
#  drop_map.py   static IR drop map from sign-off's voltage files
# =====================================================================

# python3 scripts/drop_map.py RUN NET OUT.png [--bins N]
# Reads RUN/ir/NET.voltage.csv (one row per supply pin), takes the worst
# drop in each bin of the core and writes it as a picture, cold blue at
# no drop to red at the worst bin. The scale is printed.
import argparse
import struct
import sys
import zlib

import numpy


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(values):
    # Blue, cyan, green, yellow, red
    stops = numpy.array([[0, 0, 160], [0, 200, 255], [0, 200, 0], [255, 230, 0], [220, 0, 0]], float)
    position = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("net")
    parser.add_argument("image")
    parser.add_argument("--bins", type=int, default=120)
    parser.add_argument("--scale", type=int, default=5, help="pixels per bin")
    parser.add_argument("--supply", type=float, default=1.2)
    args = parser.parse_args()

    path = f"{args.run}/ir/{args.net}.voltage.csv"
    xs, ys, volts = [], [], []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 6:
                sys.exit(f"drop_map: line {number} of {path} has {len(fields)} fields")
            xs.append(float(fields[3]))
            ys.append(float(fields[4]))
            volts.append(float(fields[5]))
    if not volts:
        sys.exit(f"drop_map: no rows in {path}")
    xs, ys, volts = numpy.array(xs), numpy.array(ys), numpy.array(volts)

    # Drop from the ideal rail: VSS rises above 0, VDD falls below the supply
    drop = volts if args.net.upper().endswith("SS") else args.supply - volts
    x0, x1, y0, y1 = xs.min(), xs.max(), ys.min(), ys.max()
    column = numpy.minimum(((xs - x0) / (x1 - x0) * args.bins).astype(int), args.bins - 1)
    row = numpy.minimum(((ys - y0) / (y1 - y0) * args.bins).astype(int), args.bins - 1)
    worst = numpy.full((args.bins, args.bins), numpy.nan)
    numpy.fmax.at(worst, (row, column), drop)

    top = numpy.nanmax(worst)
    shade = colour(numpy.nan_to_num(worst / top, nan=0.0))
    shade[numpy.isnan(worst)] = (0, 0, 0)
    picture = numpy.repeat(numpy.repeat(shade[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.image, numpy.ascontiguousarray(picture))

    where = numpy.argmax(drop)
    print(f"{args.net}: {len(volts)} pins over {x1 - x0:.0f} x {y1 - y0:.0f} um, "
          f"worst drop {1000 * drop.max():.1f} mV ({100 * drop.max() / args.supply:.3f}% of {args.supply} V) "
          f"at ({xs[where]:.1f}, {ys[where]:.1f}) um; median {1000 * numpy.median(drop):.1f} mV; "
          f"scale 0 (blue) to {1000 * top:.1f} mV (red), black where no pin lies")


if __name__ == "__main__":
    main()
