import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

# share of the die that the sign-off's DRC windows covered over one or more draws, each draw a drc folder of a
# sign-off run holding its window*.gds clips
# with --box X0,Y0,X1,Y1 (um) the share of that box is given too, such as the extent of an ECO's cells
# with --windows-at-least PCT it fails when the draws checked fewer than PCT% of the die's windows
# each draw's windows are printed as a line 'windows NAME: COLUMN,ROW ...', and --listed FILE reads such lines as draws
# of their own, so that draws whose folders are gone still count by window. the area share counts only the draws given
# as folders. --map FILE reads the map of checked windows that an earlier run printed into a record, as one more entry
arguments = sys.argv[1:]
focus = None
least = None
listed = []
maps = []
while arguments[:1] in (["--box"], ["--windows-at-least"], ["--listed"], ["--map"]) and len(arguments) > 1:
    if arguments[0] == "--map":
        maps.append(arguments[1])
    elif arguments[0] == "--box":
        focus = [float(value) for value in arguments[1].split(",")]
    elif arguments[0] == "--listed":
        listed.append(arguments[1])
    else:
        least = float(arguments[1])
    arguments = arguments[2:]
if not arguments or (len(arguments) < 2 and not listed and not maps):
    sys.exit("usage: drc_windows.py [--box X0,Y0,X1,Y1] [--windows-at-least PCT] [--listed FILE ...] [--map FILE ...] "
             "DIE_GDS [DRC_FOLDER ...]")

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
draws = 0


def count_draw(name, windows):
    global checked, draws
    new = len(windows - checked)
    checked |= windows
    draws += 1
    print(f"windows {name}: " + " ".join(f"{column},{row}" for column, row in sorted(windows)))
    return new


# listed draws: one line a draw, every window in the die's grid and none twice
for path in listed:
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        sys.exit(f"FAIL drc_windows: {path} lists no draw")
    for line in lines:
        found = re.fullmatch(r"windows (\S+): ((?:\d+,\d+)(?: \d+,\d+)*)", line)
        if not found:
            sys.exit(f"FAIL drc_windows: {path} has a line that is not a draw's windows: {line!r}")
        pairs = [tuple(int(value) for value in pair.split(",")) for pair in found.group(2).split()]
        windows = set(pairs)
        if len(windows) != len(pairs):
            sys.exit(f"FAIL drc_windows: draw {found.group(1)} of {path} lists a window twice")
        outside = [pair for pair in pairs if pair not in window_box]
        if outside:
            sys.exit(f"FAIL drc_windows: draw {found.group(1)} of {path} lists column {outside[0][0]} row "
                     f"{outside[0][1]}, outside the die's {columns} x {rows} windows")
        new = count_draw(found.group(1), windows)
        print(f"{found.group(1)} (listed): {len(windows)} windows, {new} not checked before")

# a record's map: the header line, then one line a row, north row first, '#' for a checked window
MAP_HEADERS = ("windows checked, north row first (# checked, . not):",
               "map of the checked windows, north row first (# checked, . not):")
for path in maps:
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    starts = [number for number, line in enumerate(lines) if line in MAP_HEADERS]
    if len(starts) != 1:
        sys.exit(f"FAIL drc_windows: {path} holds {len(starts)} maps of checked windows, not one")
    grid = lines[starts[0] + 1:starts[0] + 1 + rows]
    if len(grid) != rows or any(not re.fullmatch(r"[#.]{%d}" % columns, line) for line in grid):
        sys.exit(f"FAIL drc_windows: the map in {path} is not {rows} rows of {columns} '#' or '.'")
    windows = {(column, rows - 1 - number) for number, line in enumerate(grid) for column, mark in enumerate(line)
               if mark == "#"}
    new = count_draw(f"map:{path}", windows)
    print(f"map of {path}: {len(windows)} windows, {new} not checked before")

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
    new = count_draw(folder, windows)
    print(f"{folder}: {len(clips)} windows, {new} not checked before, {100.0 * draw.area() / scale ** 2 / die.area():.1f}% of the die")

# map of the windows, north row first: # checked by a draw, . never checked
print("map of the checked windows, north row first (# checked, . not):")
for row in reversed(range(rows)):
    print("    " + "".join("#" if (column, row) in checked else "." for column in range(columns)))

share = 100.0 * covered.area() / scale ** 2 / die.area()
print(f"{len(arguments) - 1} draws given as folders cover {share:.1f}% of the die, {100.0 - share:.1f}% unchecked")
window_share = 100.0 * len(checked) / len(window_box)
print(f"{draws} draws checked {len(checked)} of the die's {len(window_box)} windows ({columns} x {rows}), {window_share:.1f}%")
if focus:
    box = db.Region(db.Box(*(round(value * scale) for value in focus)))
    inside = 100.0 * (covered & box).area() / box.area()
    print(f"box {focus}: {inside:.1f}% covered, {100.0 - inside:.1f}% unchecked")
if least is not None and window_share < least:
    sys.exit(f"FAIL drc_windows: {window_share:.1f}% of the windows checked, under {least:g}%")
