import glob
import math
import os
import statistics
import sys

import klayout.db as db

# share of the die that the sign-off's DRC windows covered over one or more draws, each draw a drc folder of a
# sign-off run holding its window*.gds clips
# with --box X0,Y0,X1,Y1 (um) the share of that box is given too, such as the extent of an ECO's cells
# with --windows-at-least PCT it fails when the draws checked fewer than PCT% of the die's windows
arguments = sys.argv[1:]
focus = None
least = None
while arguments[:1] in (["--box"], ["--windows-at-least"]) and len(arguments) > 1:
    if arguments[0] == "--box":
        focus = [float(value) for value in arguments[1].split(",")]
    else:
        least = float(arguments[1])
    arguments = arguments[2:]
if len(arguments) < 2:
    sys.exit("usage: drc_windows.py [--box X0,Y0,X1,Y1] [--windows-at-least PCT] DIE_GDS DRC_FOLDER [DRC_FOLDER ...]")

die_layout = db.Layout()
die_layout.read(arguments[0])
die = die_layout.top_cell().bbox().to_dtype(die_layout.dbu)

# the die is split evenly into ceil(side / 10 um) windows a side, so this die's 200 windows are 9.531 um squares
columns = math.ceil(die.width() / 10.0 - 1e-6)
rows = math.ceil(die.height() / 10.0 - 1e-6)
pitch_x = die.width() / columns
pitch_y = die.height() / rows
window_box = {(column, row): db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
              for column in range(columns) for row in range(rows)}
checked = set()

covered = db.Region()
scale = 1000
for folder in arguments[1:]:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"FAIL drc_windows: {folder} holds no window clip")
    draw = db.Region()
    windows = set()
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        boxes = []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 235:
                continue
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
            if not region.is_empty():
                boxes.append(region.bbox().to_dtype(layout.dbu))
        if not boxes:
            sys.exit(f"FAIL drc_windows: {path} holds no shape")

        # a clip keeps the die boundary, whole cells at and near its window and wires cut about 0.6 um outside it, so
        # over a macro most of its layers can hold only a cell of the next window; the window is taken as the one that
        # the extents of the clip's layers overlap most
        window = max(window_box, key=lambda key: sum((box & window_box[key]).area() for box in boxes))
        if window in windows:
            sys.exit(f"FAIL drc_windows: {path} falls in window column {window[0]} row {window[1]} of another clip of its draw")
        windows.add(window)

        # the area checked is the median extent of the layers that reach into the window
        inside = [box for box in boxes if box.overlaps(window_box[window])]
        edges = [statistics.median(getattr(box, side) for box in inside) for side in ("left", "bottom", "right", "top")]
        draw.insert(db.Box(*(round(edge * scale) for edge in edges)))

    # clips at the die's edge overhang it
    draw &= db.Region(db.Box(0, 0, round(die.right * scale), round(die.top * scale)))
    covered += draw
    covered.merge()
    new = len(windows - checked)
    checked |= windows
    print(f"{folder}: {len(clips)} windows, {new} not checked before, {100.0 * draw.area() / scale ** 2 / die.area():.1f}% of the die")

# map of the windows, north row first: # checked by a draw, . never checked
print("windows checked, north row first (# checked, . not):")
for row in reversed(range(rows)):
    print("    " + "".join("#" if (column, row) in checked else "." for column in range(columns)))

share = 100.0 * covered.area() / scale ** 2 / die.area()
print(f"{len(arguments) - 1} draws cover {share:.1f}% of the die, {100.0 - share:.1f}% unchecked")
window_share = 100.0 * len(checked) / len(window_box)
print(f"{len(arguments) - 1} draws checked {len(checked)} of the die's {len(window_box)} windows ({columns} x {rows}), {window_share:.1f}%")
if focus:
    box = db.Region(db.Box(*(round(value * scale) for value in focus)))
    inside = 100.0 * (covered & box).area() / box.area()
    print(f"box {focus}: {inside:.1f}% covered, {100.0 - inside:.1f}% unchecked")
if least is not None and window_share < least:
    sys.exit(f"FAIL drc_windows: {window_share:.1f}% of the windows checked, under {least:g}%")
