"""SLVT share of a database's own logic cells, for final databases (run in openroad -python)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    sys.exit("slvt_share: FAIL, no odb module (run it with openroad -python)")

from cells import SLVT_SHARE, slvt_share


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"slvt_share: FAIL, no database {args.database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        sys.exit(f"slvt_share: FAIL, cannot read {args.database}")
    block = db.getChip().getBlock()

    slvt, cells = slvt_share(block)
    print(f"slvt_share: {block.getName()} has {slvt} SLVT cells of {cells} ({100 * slvt / max(cells, 1):.1f}%)"
          f" in {args.database}")
    if cells == 0:
        sys.exit("slvt_share: FAIL, no logic cells")
    if slvt > SLVT_SHARE * cells:
        sys.exit(f"slvt_share: FAIL, SLVT on over {SLVT_SHARE:.0%} of the cells")


if __name__ == "__main__":
    main()
