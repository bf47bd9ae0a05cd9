"""Copies of the routed top and its LEF with an M6 wire and an M6 obstruction in a band (run in openroad -python)."""

import argparse
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    sys.exit("top_bands_fault: FAIL, no odb module (run it with openroad -python)")

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("database", help="routed top (.odb)")
parser.add_argument("lef", help="the top's abstract LEF")
parser.add_argument("out", help="folder for the copies")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    sys.exit(f"top_bands_fault: FAIL, cannot read {args.database}")
block = db.getChip().getBlock()
m6 = db.getTech().findLayer("M6")
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# The lowest band, as the top's own obstruction reserves it
reserved = sorted((box.yMin(), box.yMax()) for box in (obstruction.getBBox() for obstruction in block.getObstructions())
                  if box.getTechLayer() == m6)
if not reserved:
    sys.exit(f"top_bands_fault: FAIL, {args.database} reserves no M6 band")
low, high = reserved[0]

# A 20 um wire along the middle of the band, in the head region
net = odb.dbNet_create(block, "band_fault")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m6, "ROUTED")
y = (low + high) // 2
west = core.xMax() - 25 * um
east = core.xMax() - 5 * um
encoder.addPoint(west, y)
encoder.addPoint(east, y)
encoder.end()
Path(args.out).mkdir(parents=True, exist_ok=True)
odb.write_db(db, f"{args.out}/ltm_top.odb")
print(f"top_bands_fault: band_fault on M6 at y {y / um:.3f} um, x {west / um:.3f} to {east / um:.3f} um")

# An M6 obstruction over the middle third of the same band, across the block
lines = Path(args.lef).read_text().splitlines()
try:
    obs = lines.index("  OBS")
    layer = lines.index("    LAYER M6 ;", obs)
except ValueError:
    sys.exit(f"top_bands_fault: FAIL, {args.lef} has no M6 obstruction to add to")
third = (high - low) / 3
rect = (0, (low + third - die.yMin()) / um, die.dx() / um, (high - third - die.yMin()) / um)
lines.insert(layer + 1, "     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect))
Path(f"{args.out}/ltm_top.lef").write_text("\n".join(lines) + "\n")
print("top_bands_fault: M6 obstruction at y {1:.3f} to {3:.3f} um in ltm_top.lef".format(*rect))
