"""Runs the kit's DRC decks on windows cut out of a GDS.

    drc_window.py GDS TOP OUT_DIR SIZE X,Y [X,Y ...]

Each window is SIZE um square around X,Y (um), cut from TOP with every layer below it and written as a GDS of
its own, flat. The kit's run_drc.py then runs its main deck and its extra rules (sg13g2_maximal.drc) on each window, without
the density rules, which a window cannot judge.
A marker with a point within 2 um of a window's edge is counted apart, since the cut itself makes such markers. The script prints
each rule with markers inside the windows and exits 1 if there is one, or if a deck did not run.
"""
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

EDGE = 2.0

gds_file, top_name, out_dir, size = sys.argv[1:5]
size = float(size)
centres = [tuple(float(value) for value in text.split(",")) for text in sys.argv[5:]]
if not centres:
    sys.exit("drc_window: no window given")
out_dir = Path(out_dir)
out_dir.mkdir(parents=True, exist_ok=True)
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"drc_window: no cell {top_name} in {gds_file}")
dbu = layout.dbu

failed = False
for number, (x, y) in enumerate(centres):
    box = db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)
    name = f"window{number}"
    clip = layout.clip(top.cell_index(), box.to_itype(dbu))
    layout.cell(clip).name = name
    # Flat, so that every marker is in the GDS's coordinates
    layout.flatten(clip, -1, False)
    window_gds = out_dir / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(str(window_gds), options)
    run_dir = out_dir / name
    command = [sys.executable, str(kit), f"--path={window_gds}", f"--topcell={name}", f"--run_dir={run_dir}",
               "--mp=4", "--no_density"]
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / f"{name}.log").write_text(result.stdout + result.stderr)
    # run_drc.py merges the decks' markers into one report, and exits 1 where there is any marker at all
    reports = sorted(run_dir.glob("*_full.lyrdb"))
    maximal = list(run_dir.glob("*_sg13g2_maximal.log"))
    completed = maximal and "completed" in maximal[0].read_text()
    print(f"drc_window: {name} at ({x}, {y}) um, {size} um square, run_drc.py exit {result.returncode}, "
          f"extra rules {'run' if completed else 'not run'}, reports: {', '.join(r.name for r in reports) or 'none'}")
    if len(reports) != 1 or not completed:
        print(f"drc_window: {name}: no merged report, or the extra rules did not complete")
        failed = True
    inner = box.enlarged(-EDGE, -EDGE)
    for report in reports:
        root = ET.parse(report).getroot()
        counts = {}
        for item in root.iter("item"):
            rule = item.findtext("category").strip("'")
            if item.findtext("cell") != name:
                print(f"drc_window: {name}: a marker of {rule} lies in cell {item.findtext('cell')}, not the window")
                failed = True
            values = " ".join(value.text or "" for value in item.iter("value"))
            numbers = [float(text) for text in values.replace("(", " ").replace(")", " ").replace(";", " ")
                       .replace(",", " ").replace("/", " ").split() if text.replace(".", "", 1).replace("-", "", 1)
                       .isdigit()]
            points = list(zip(numbers[0::2], numbers[1::2]))
            inside = bool(points) and all(inner.contains(db.DPoint(px, py)) for px, py in points)
            key = "inside" if inside else "edge"
            counts.setdefault(rule, {"inside": 0, "edge": 0})[key] += 1
        for rule, count in sorted(counts.items()):
            print(f"drc_window: {name} {report.stem}: {rule}: {count['inside']} inside, {count['edge']} at the cut")
            if count["inside"]:
                failed = True
sys.exit(1 if failed else 0)
