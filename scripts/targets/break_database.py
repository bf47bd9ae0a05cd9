"""Write a broken copy of a database, as a bad input for the target checks (run in openroad -python)."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    sys.exit("break_database: FAIL, no odb module (run it with openroad -python)")

from cells import SLVT_SUFFIX, port_behind, standard_cells


def slice_by_number(block, number):
    for inst in block.getInsts():
        if inst.getMaster().getName() == "ltm_slice":
            lane = re.match(r"^ev_valid\[(\d+)\]$", port_behind(inst.findITerm("ev_valid[0]")) or "")
            if lane and int(lane.group(1)) // 4 == number:
                return inst
    sys.exit(f"break_database: FAIL, no slice {number}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("copy")
    parser.add_argument("--move-slice", metavar="NUMBER:MICRONS", help="move a slice east")
    parser.add_argument("--orient-slice", metavar="NUMBER:ORIENT", help="turn a slice")
    parser.add_argument("--slvt", action="store_true", help="put every cell with an SLVT twin on SLVT")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None:
        sys.exit(f"break_database: FAIL, cannot read {args.database}")
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    # Slices are locked after macro placement, so each is unlocked for its move and locked again.
    if args.move_slice:
        number, microns = args.move_slice.split(":")
        inst = slice_by_number(block, int(number))
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + round(float(microns) * um), y)
        inst.setPlacementStatus("LOCKED")
        print(f"break_database: slice {number} moved {microns} um east")
    if args.orient_slice:
        number, orient = args.orient_slice.split(":")
        inst = slice_by_number(block, int(number))
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("LOCKED")
        print(f"break_database: slice {number} turned to {orient}")

    # SLVT twins
    if args.slvt:
        swapped = 0
        for inst in standard_cells(block):
            name = inst.getMaster().getName()
            twin = db.findMaster(re.sub(r"_ASAP7_75t_[A-Z]+$", SLVT_SUFFIX, name))
            if twin is not None and twin.getName() != name and inst.swapMaster(twin):
                swapped += 1
        print(f"break_database: {swapped} cells put on SLVT")

    odb.write_db(db, args.copy)


if __name__ == "__main__":
    main()
