#!/usr/bin/env python3
# IR drop maps of the grid levels

import argparse
import pathlib
import struct
import sys
import tomllib
import zlib

import numpy as np

# Colour scale from no drop (black) to the top of the scale (white)
COLOURS = np.array([
    [0, 0, 4], [40, 11, 84], [101, 21, 110], [159, 42, 99],
    [212, 72, 66], [245, 125, 21], [250, 193, 39], [252, 255, 164],
], dtype=float)
LEVELS = 64
EMPTY = (48, 48, 48)
GAP = (255, 255, 255)


class CheckError(Exception):
    pass


def palette():
    levels = np.linspace(0, len(COLOURS) - 1, LEVELS)
    low = np.floor(levels).astype(int).clip(0, len(COLOURS) - 2)
    weight = (levels - low)[:, None]
    scale = COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight
    return np.vstack([scale, [EMPTY, GAP]]).round().astype(np.uint8)


def write_png(path, indices):
    height, width = indices.shape
    rows = b"".join(b"\x00" + indices[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette().tobytes())
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_voltages(path):
    # Instance and terminal names may hold commas, so the numbers are split off from the right
    points = []
    with path.open() as lines:
        header = lines.readline().strip()
        if not header.endswith("Layer,X location,Y location,Voltage"):
            raise CheckError(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").rsplit(",", 4)
            try:
                points.append((float(fields[2]), float(fields[3]), float(fields[4])))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'") from None
    if not points:
        raise CheckError(f"{path}: no nodes")
    return np.array(points)


def read_currents(path):
    worst = (0.0, "")
    with path.open() as lines:
        header = lines.readline().strip()
        if not header.endswith(",Current"):
            raise CheckError(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(lines, start=2):
            fields = line.strip().split(",")
            try:
                current = abs(float(fields[6]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'") from None
            if current > worst[0]:
                layer = fields[0] if fields[0] == fields[3] else f"{fields[0]}-{fields[3]}"
                worst = (current, layer)
    return worst


def scale_top(value):
    exponent = np.floor(np.log10(value))
    for step in (1.0, 2.0, 2.5, 5.0, 10.0):
        if step * 10 ** exponent >= value:
            return step * 10 ** exponent
    return 10 ** (exponent + 1)


def colour_map(x, y, drop, full_scale, width):
    left, right = x.min(), x.max()
    bottom, top = y.min(), y.max()
    step = max(right - left, 1e-9) / (width - 1)
    height = int((top - bottom) / step) + 1
    columns = np.clip(((x - left) / step).astype(int), 0, width - 1)
    rows = np.clip(((top - y) / step).astype(int), 0, height - 1)
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, (rows, columns), drop)

    # Fill the gaps between rails from the nearest nodes, a few pixels at most
    for _ in range(3):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]], axis=0)
        grid[empty] = neighbours[empty]

    indices = (np.clip(grid / full_scale, 0.0, 1.0) * (LEVELS - 1)).round().astype(int)
    indices[grid < 0] = LEVELS

    # Scale bar at the right edge, from no drop at the bottom to the top of the scale
    bar = np.linspace(LEVELS - 1, 0, height).round().astype(int)
    gap = np.full((height, 6), LEVELS + 1)
    return np.concatenate([indices, gap, np.repeat(bar[:, None], 16, axis=1)], axis=1)


def main():
    parser = argparse.ArgumentParser(description="IR drop maps and the sum of the levels' drops")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "IR_DIR", "LIMITS"),
                        help="a level, its sign-off ir folder and its limits file")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--scale", type=float, default=1.25, help="load over peak at which the sum is judged")
    parser.add_argument("--total", type=float, default=3.0, help="largest sum of the levels' drops, in %% of supply")
    parser.add_argument("--width", type=int, default=400, help="map width in pixels")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    print(f"ir_maps: static drop is linear in current, so each map at {arguments.scale} x peak "
          f"is the peak map scaled by {arguments.scale}")
    problems = []
    worst = {}
    lines = []
    for name, folder, limits in arguments.level:
        try:
            with open(limits, "rb") as channel:
                peak_limit = tomllib.load(channel)["limits"]["ir_drop_pct"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            problems.append(f"{name}: no ir_drop_pct in {limits} ({error})")
            continue
        share = peak_limit * arguments.scale
        files = sorted(pathlib.Path(folder).glob("*.voltage.csv"))
        if not files:
            problems.append(f"{name}: no voltage results in {folder}")
            continue
        for path in files:
            net = path.name[:-len(".voltage.csv")]
            try:
                points = read_voltages(path)
                current, current_layer = read_currents(path.with_name(f"{net}.current.csv"))
            except (OSError, CheckError) as error:
                problems.append(f"{name} {net}: {error}")
                continue
            x, y, volts = points.T
            ground = volts.mean() < arguments.supply / 2
            drop = volts if ground else arguments.supply - volts
            at = int(np.argmax(drop))
            peak_pct = 100 * drop[at] / arguments.supply
            loaded_pct = peak_pct * arguments.scale
            worst.setdefault(net, {})[name] = loaded_pct
            line = (f"ir_maps: {name} {net}: worst drop {1000 * drop[at]:.3f} mV ({peak_pct:.3f}%) at peak, "
                    f"{1000 * arguments.scale * drop[at]:.3f} mV ({loaded_pct:.3f}%) at {arguments.scale} x peak, "
                    f"at ({x[at]:.2f}, {y[at]:.2f}); share {share:.2f}% at {arguments.scale} x peak; "
                    f"{len(drop)} nodes")
            lines.append(line)
            print(line)
            line = (f"ir_maps: {name} {net}: largest branch current {1000 * current:.3f} mA on {current_layer} "
                    f"at peak, {1000 * arguments.scale * current:.3f} mA at {arguments.scale} x peak")
            lines.append(line)
            print(line)

            # Both maps on one scale, which reaches just over the worst drop at the higher load
            full_scale = scale_top(max(drop[at] * arguments.scale, 1e-6))
            for label, factor in (("peak", 1.0), ("125", arguments.scale)):
                image = arguments.out / f"{name}_{net}_{label}.png"
                write_png(image, colour_map(x, y, drop * factor, full_scale, arguments.width))
                print(f"ir_maps: wrote {image} (black 0 mV, white {1000 * full_scale:g} mV)")

    # Sum of the levels' worst drops on each rail
    levels = [name for name, _, _ in arguments.level]
    for net in sorted(worst):
        missing = [name for name in levels if name not in worst[net]]
        if missing:
            problems.append(f"{net}: no results for {', '.join(missing)}")
            continue
        total = sum(worst[net].values())
        parts = " + ".join(f"{name} {worst[net][name]:.3f}%" for name in levels)
        line = f"ir_maps: {net}: {parts} = {total:.3f}% at {arguments.scale} x peak (at most {arguments.total}%)"
        lines.append(line)
        print(line)
        if total > arguments.total:
            problems.append(f"{net}: the levels' drops add up to {total:.3f}%, over {arguments.total}% "
                            f"at {arguments.scale} x peak")

    (arguments.out / "summary.txt").write_text("\n".join(lines + [f"FAIL: {p}" for p in problems]) + "\n")
    if problems:
        for problem in problems:
            print(f"FAIL: ir_maps: {problem}")
        return 1
    print(f"PASS: ir_maps, every rail within {arguments.total}% at {arguments.scale} x peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())
