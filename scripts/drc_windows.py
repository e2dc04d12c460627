import glob
import os
import statistics
import sys

import klayout.db as db

# share of the die that the sign-off's DRC windows covered over one or more draws, each draw a drc folder of a
# sign-off run holding its window*.gds clips
# with --box X0,Y0,X1,Y1 (um) the share of that box is given too, such as the extent of an ECO's cells
arguments = sys.argv[1:]
focus = None
if arguments[:1] == ["--box"]:
    focus = [float(value) for value in arguments[1].split(",")]
    arguments = arguments[2:]
if len(arguments) < 2:
    sys.exit("usage: drc_windows.py [--box X0,Y0,X1,Y1] DIE_GDS DRC_FOLDER [DRC_FOLDER ...]")

die_layout = db.Layout()
die_layout.read(arguments[0])
die = die_layout.top_cell().bbox().to_dtype(die_layout.dbu)

covered = db.Region()
scale = 1000
for folder in arguments[1:]:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"FAIL drc_windows: {folder} holds no window clip")
    draw = db.Region()
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        # a clip keeps the die boundary and the whole of every wire that crosses it, so its window is taken as the
        # median extent of its layers
        boxes = []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 235:
                continue
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
            if not region.is_empty():
                boxes.append(region.bbox().to_dtype(layout.dbu))
        if not boxes:
            sys.exit(f"FAIL drc_windows: {path} holds no shape")
        edges = [statistics.median(getattr(box, side) for box in boxes) for side in ("left", "bottom", "right", "top")]
        draw.insert(db.Box(*(round(edge * scale) for edge in edges)))
    draw.merge()
    covered += draw
    covered.merge()
    print(f"{folder}: {len(clips)} windows, {100.0 * draw.area() / scale ** 2 / die.area():.1f}% of the die")

share = 100.0 * covered.area() / scale ** 2 / die.area()
print(f"{len(arguments) - 1} draws cover {share:.1f}% of the die, {100.0 - share:.1f}% unchecked")
if focus:
    box = db.Region(db.Box(*(round(value * scale) for value in focus)))
    inside = 100.0 * (covered & box).area() / box.area()
    print(f"box {focus}: {inside:.1f}% covered, {100.0 - inside:.1f}% unchecked")
