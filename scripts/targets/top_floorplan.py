"""Hold a placed or final ltm_top database to the top's floorplan, SLVT and layer targets (run in openroad -python)."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [HERE, os.path.dirname(HERE)]

try:
    import odb
except ImportError:
    sys.exit("top_floorplan: FAIL, no odb module (run it with openroad -python)")

from cells import SLVT_SHARE, port_behind, slvt_share
from check_floorplan import settings

GAP_UM = 12.0
COLUMNS = 4
ROUTING_LAYERS = ("M2", "M7")
RAIL_LAYERS = {"M1", "M2"}
STRAP_LAYERS = {"M7", "M8", "M9"}

# Via stacks leave pads under 1 um long on the layers between, which are not straps.
STRAP_MIN_UM = 2.0

faults = []


def fail(message):
    faults.append(message)
    print(f"top_floorplan FAIL: {message}")


def find_slices(block):
    slices = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "ltm_slice":
            continue
        port = port_behind(inst.findITerm("ev_valid[0]"))
        lane = re.match(r"^ev_valid\[(\d+)\]$", port or "")
        if not lane:
            fail(f"{inst.getName()}: ev_valid[0] reaches no ev_valid port")
            continue
        number = int(lane.group(1)) // 4
        if number in slices:
            fail(f"{inst.getName()} and {slices[number].getName()} both take the lanes of slice {number}")
        slices[number] = inst
    if sorted(slices) != list(range(2 * COLUMNS)):
        fail(f"found slices {sorted(slices)}, expected 0 to {2 * COLUMNS - 1}")
        return None
    return slices


def check_rows(block, slices, um):
    die = block.getDieArea()
    south = [slices[column].getBBox() for column in range(COLUMNS)]
    north = [slices[column + COLUMNS].getBBox() for column in range(COLUMNS)]

    # Rows, orientations and columns
    for number, inst in sorted(slices.items()):
        wanted = "R0" if number < COLUMNS else "MX"
        if inst.getOrient() != wanted:
            fail(f"slice {number} ({inst.getName()}) is {inst.getOrient()}, expected {wanted}")
    for name, row in (("south", south), ("north", north)):
        if len({box.yMin() for box in row}) != 1:
            fail(f"the {name} row's slices are not level")
    if min(box.yMin() for box in north) < max(box.yMax() for box in south):
        fail("the north row is not above the south row")
    for column in range(COLUMNS):
        if south[column].xMin() != north[column].xMin():
            fail(f"slices {column} and {column + COLUMNS} are not in one column")

    # Channels, spine and margins
    gaps = {}
    for column in range(COLUMNS - 1):
        gaps[f"channel {column}-{column + 1}"] = max(
            row[column + 1].xMin() - row[column].xMax() for row in (south, north)) / um
        if min(row[column + 1].xMin() - row[column].xMax() for row in (south, north)) < 0:
            fail(f"column {column + 1} is not east of column {column}")
    gaps["spine"] = (min(box.yMin() for box in north) - max(box.yMax() for box in south)) / um
    gaps["west margin"] = (min(box.xMin() for box in south + north) - die.xMin()) / um
    gaps["south margin"] = (min(box.yMin() for box in south) - die.yMin()) / um
    gaps["north margin"] = (die.yMax() - max(box.yMax() for box in north)) / um
    print("top_floorplan: " + ", ".join(f"{name} {value:.3f}" for name, value in gaps.items()) + " um")
    print(f"top_floorplan: head {(die.xMax() - max(box.xMax() for box in south + north)) / um:.3f} um"
          f" east of column {COLUMNS - 1}")
    for name, value in gaps.items():
        if value > GAP_UM:
            fail(f"{name} is {value:.3f} um, wider than {GAP_UM:g} um")


def check_edges(slices):
    for number, inst in sorted(slices.items()):
        box = inst.getBBox()
        spine_y, outer_y = (box.yMax(), box.yMin()) if number < COLUMNS else (box.yMin(), box.yMax())
        for prefix, edge_y, facing in (("pc_", spine_y, "spine"), ("ev_", outer_y, "die edge")):
            wrong = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                     if iterm.getMTerm().getName().startswith(prefix)
                     and edge_y not in (iterm.getBBox().yMin(), iterm.getBBox().yMax())]
            if wrong:
                fail(f"slice {number}: {len(wrong)} {prefix}* pins, such as {wrong[0]}, are not on the edge facing the {facing}")


def check_cells(block):
    slvt, cells = slvt_share(block)
    print(f"top_floorplan: {slvt} of {cells} top cells are SLVT ({100 * slvt / max(cells, 1):.1f}%)")
    if cells == 0 or slvt > SLVT_SHARE * cells:
        fail(f"SLVT on {slvt} of {cells} cells, over {SLVT_SHARE:.0%}")


def check_layers(block, config, um):
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        fail(f"routing layers {layers[0]} to {layers[1]}, expected {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")

    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        fail("no supply nets")
    for net in supplies:
        straps = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and max(box.getDX(), box.getDY()) >= STRAP_MIN_UM * um:
                    straps.add(box.getTechLayer().getName())
        print(f"top_floorplan: {net.getName()} straps and rails on {', '.join(sorted(straps))}")
        if straps - RAIL_LAYERS - STRAP_LAYERS:
            fail(f"{net.getName()} has straps on {', '.join(sorted(straps - RAIL_LAYERS - STRAP_LAYERS))}")
        if STRAP_LAYERS - straps:
            fail(f"{net.getName()} has no straps on {', '.join(sorted(STRAP_LAYERS - straps))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="placed or final top (.odb)")
    parser.add_argument("--config", required=True, help="the top's flow configuration")
    args = parser.parse_args()

    try:
        config = settings([args.config])
    except OSError as error:
        sys.exit(f"top_floorplan: FAIL, {error}")
    if not os.path.isfile(args.database):
        sys.exit(f"top_floorplan: FAIL, no database {args.database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        sys.exit(f"top_floorplan: FAIL, cannot read {args.database}")
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    slices = find_slices(block)
    if slices:
        check_rows(block, slices, um)
        check_edges(slices)
    check_cells(block)
    check_layers(block, config, um)

    if faults:
        sys.exit(f"top_floorplan: FAIL, {len(faults)} faults in {args.database}")
    print(f"top_floorplan: {args.database} meets the top's floorplan, SLVT and layer targets")


if __name__ == "__main__":
    main()
