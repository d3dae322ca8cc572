#!/usr/bin/env python3
import re
import sys

ROW = 0.27
SITE = 0.054
ROW_CHANNEL = 10.0
MAX_CHANNEL = 12.0
# place_macro moves a partition by up to one track to put its pins on the grid, so the outline leaves 0.1 um for it.
SNAP = 0.1


def size(lef_path):
    with open(lef_path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


core = sys.argv[1] == "--core"
lane_lef, gate_lef = sys.argv[2:4] if core else sys.argv[1:3]
lane_width, lane_height = size(lane_lef)
gate_width, gate_height = size(gate_lef)

# Rows: edge, lane, channel, lane, edge. Columns: edge, lane, channel, gate, channel, lane, edge.
height = ROW * round((2 * lane_height + 3 * ROW_CHANNEL) / ROW + 0.5)
column_channel = (2 * height - 2 * lane_width - gate_width) / 4
if column_channel > MAX_CHANNEL - SNAP:
    rows = int((4 * (MAX_CHANNEL - SNAP) + 2 * lane_width + gate_width) / 2 / ROW)
    height = ROW * rows
    column_channel = (2 * height - 2 * lane_width - gate_width) / 4
row_channel = (height - 2 * lane_height) / 3
if not (0 < column_channel <= MAX_CHANNEL - SNAP and 0 < row_channel <= MAX_CHANNEL - SNAP):
    sys.exit(f"no 2:1 outline with channels of at most {MAX_CHANNEL} um: "
             f"columns {column_channel:.2f}, rows {row_channel:.2f}")
if 2 * lane_height + row_channel < gate_height:
    sys.exit("the gate is taller than the two lane rows")
width = 2 * height
assert abs(width / SITE - round(width / SITE)) < 1e-6
# The core keeps two rows from the die edge, as in the partitions.
margin = 2 * ROW if core else 0.0
print(f"{margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f}")
