#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline.py  Die and core of the top from the slice abstract
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------

SLICES       = 6
ASPECT       = 7.0      # width over height
WEST_END     = 40.0     # registers, clock, scan and AXI4-Lite entry
EAST_END     = 10.0
CHANNEL      = 8.64     # between slices, at most 10 um
CORE_MARGIN  = 2.16
MINIMUM_BAND = 20.0
ROW_SHIFT    = 5.13     # slice row moved north of the middle, 19 rows

# The south band carries the decoder ports' windows, the capture buffers and
# the lanes, and its route guides between x = 300 and 800 um took 55% of the
# M2 tracks, 65% of M4 and 48% of M6 at global routing after the tree, where
# the north band took 35%, 43% and 24%; the first detailed routing pass of the
# top left most of its faults there, on M2. With the row 5.13 um north of the
# middle the bands are 30.5 and 20.5 um, and the most loaded layer of either
# band took 54% (run 25).
ROW          = 0.27
SITE         = 0.054


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("variable", choices=["DIE_AREA", "CORE_AREA", "SLICE_ORIGINS"])
    arguments = parser.parse_args()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", arguments.lef.read_text(), re.M)
    slice_width, slice_height = float(size.group(1)), float(size.group(2))

    row_width = WEST_END + SLICES * slice_width + (SLICES - 1) * CHANNEL + EAST_END
    core_width = snap(row_width, SITE)
    core_height = snap((core_width + 2 * CORE_MARGIN) / ASPECT - 2 * CORE_MARGIN, ROW)
    band = snap((core_height - slice_height) / 2, ROW)
    if band - ROW_SHIFT < MINIMUM_BAND:
        raise SystemExit(f"outline: a band of {band - ROW_SHIFT:.2f} um is below {MINIMUM_BAND} um")

    die = (0.0, 0.0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)

    if arguments.variable == "DIE_AREA":
        print(" ".join(f"{value:.3f}" for value in die))
    elif arguments.variable == "CORE_AREA":
        print(" ".join(f"{value:.3f}" for value in core))
    else:
        origins = []
        for index in range(SLICES):
            x = snap(CORE_MARGIN + WEST_END + index * (slice_width + CHANNEL), SITE)
            y = snap(CORE_MARGIN + band + ROW_SHIFT, ROW)
            origins.append(f"{x:.3f} {y:.3f}")
        print(" ".join(origins))


if __name__ == "__main__":
    main()
