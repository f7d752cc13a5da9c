#!/usr/bin/env python3
"""Tile outlines and engine side for a range of tile aspect ratios.

Repeats the floorplan's outline derivation (derive_outline in
flow/common/procs.tcl) from the standard-cell and macro areas that the
tile's floorplan log prints, and the top floorplan's arithmetic for the
square engine, so that an aspect ratio can be chosen whose engine keeps
both arms of the cross between 10 and 12 um and whose tile rows land on
the supply rows.

Usage: engine_outline.py CELLS_UM2 MACROS_UM2 [--rows N] [--arm-y UM]
"""
import argparse
import math

ROW_HEIGHT = 0.270
TAP_AREA = 0.108 * 0.270
TAP_SPACING = 25.0
STEP_X, STEP_Y, GRID = 0.432, 2.160, 0.048
MARGIN_X, MARGIN_Y = 1.296, 1.080
HUB_STRIP, HUB_HEIGHT, HUB_CHANNEL = 4.320, 47.520, 4.320
CROSS_MIN, CROSS_MAX = 10.0, 12.0


def snap_nearest(value, step):
    return round(value / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def tile_outline(cells, macros, utilization, aspect):
    core = (cells + macros) / utilization
    for _ in range(3):
        width = math.sqrt(core / aspect)
        height = width * aspect
        taps = (height / ROW_HEIGHT) * (width / TAP_SPACING + 2)
        core = (cells + macros + taps * TAP_AREA) / utilization
    die_height = snap_nearest(height + 2 * MARGIN_Y, STEP_Y)
    die_width = snap_nearest(core / (die_height - 2 * MARGIN_Y) + 2 * MARGIN_X, STEP_X)
    # half a track pitch on each side for mirrored copies
    return die_width + GRID / 2, die_height + GRID / 2, core


def engine(width, height, rows, pitch):
    across = 2 * width + CROSS_MIN
    up = HUB_STRIP + HUB_HEIGHT + HUB_CHANNEL + 2 * height + CROSS_MIN
    side = snap_up(max(across, up), STEP_Y)
    south = HUB_STRIP + HUB_HEIGHT + HUB_CHANNEL
    north = south + rows * pitch if pitch else snap_down(side - height, GRID)
    west = snap_nearest(max(0.0, (side - 2 * width - CROSS_MAX) / 2), GRID)
    east = snap_down(min(side - width, west + width + CROSS_MAX), GRID)
    return side, east - west - width, north - south - height, north + height <= side + 1e-9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", type=float)
    parser.add_argument("macros", type=float)
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--rows", type=int, default=26)
    parser.add_argument("--arm-y", type=float, default=10.2)
    args = parser.parse_args()

    print("aspect  tile_width  tile_height  core_um2  side  arm_x  arm_y  row_pitch  fits")
    seen = None
    for step in range(800, 900):
        aspect = step / 1000
        width, height, core = tile_outline(args.cells, args.macros, args.utilization, aspect)
        if (width, height) == seen:
            continue
        seen = (width, height)
        pitch = (height + args.arm_y) / args.rows
        side, arm_x, arm_y, fits = engine(width, height, args.rows, pitch)
        good = fits and CROSS_MIN <= arm_x <= CROSS_MAX and CROSS_MIN <= arm_y <= CROSS_MAX
        print(f"{aspect:.3f}  {width:.3f}  {height:.3f}  {core:.1f}  {side:.3f}  {arm_x:.3f}  {arm_y:.3f}"
              f"  {pitch:.4f}  {'yes' if good else 'no'}")


if __name__ == "__main__":
    main()
