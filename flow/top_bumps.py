# ==========================================================================
# top_bumps.py : supply points under the top's bumps
# ==========================================================================

# Run as: openroad -python -exit flow/top_bumps.py, with OUT_DIR set.
#
# Each rail has a bump every 50 um in both directions, VSS offset from VDD
# by half a pitch, so the two rails form a checkerboard. A pad is assumed
# 16 um square. It feeds every M9 strap of its net that crosses its
# footprint, at three points along the strap, and never the strap's whole
# length.

import os

import odb

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
RAIL_OFFSET = {"VDD": 25.0, "VSS": 50.0}
POINTS_ALONG = (-6.0, 0.0, 6.0)

out_dir = os.environ["OUT_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(out_dir, "2_2_pdn.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu


def m9_straps(net_name):
    """Left and right edges of the net's M9 straps, in um."""
    straps = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append((box.xMin() / dbu, box.xMax() / dbu,
                           box.yMin() / dbu, box.yMax() / dbu))
    return straps


def bump_centres(offset):
    """Bumps of one rail whose whole pad lies on the die."""
    half = PAD_SIZE / 2
    centres = []
    y = offset
    while y + half <= die_height:
        x = offset
        while x + half <= die_width:
            if x - half >= 0 and y - half >= 0:
                centres.append((x, y))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return centres


lines = ["# Supply points under the bumps, from top_bumps.py", "[power]"]
summary = []
for net, offset in RAIL_OFFSET.items():
    straps = m9_straps(net)
    points = []
    bumps = bump_centres(offset)
    for bump_x, bump_y in bumps:
        for x_min, x_max, y_min, y_max in straps:
            centre = (x_min + x_max) / 2
            if abs(centre - bump_x) > PAD_SIZE / 2:
                continue
            for step in POINTS_ALONG:
                y = bump_y + step
                if y_min <= y <= y_max:
                    points.append(f'["M9", {centre:.3f}, {y:.3f}]')
    if not points:
        raise SystemExit(f"no M9 strap of {net} lies under a bump")
    lines.append(f"sources.{net} = [")
    lines.extend(f"  {point}," for point in points)
    lines.append("]")
    summary.append(f"{net:6s} {len(bumps):5d} bumps {len(points):6d} points")

with open(os.path.join(out_dir, "bumps.toml"), "w") as toml:
    toml.write("\n".join(lines) + "\n")
with open(os.path.join(out_dir, "reports", "bumps.txt"), "w") as report:
    report.write("\n".join(summary) + "\n")
