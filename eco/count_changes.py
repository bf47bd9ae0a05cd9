# Instances that an ECO changed, against its start database
import os
import sys

import odb

limit = float(os.environ["ECO_CHANGE_LIMIT_PCT"])
out_path = os.environ["ECO_CHANGE_REPORT"]


def instances(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        print(f"count_changes: cannot read {path}")
        sys.exit(1)
    cells = {}
    fill = 0
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        # Filler and decap cells are taken out around the change and placed again, so they are counted apart.
        if master.getType() == "CORE_SPACER":
            fill += 1
            continue
        cells[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    return cells, fill


start, start_fill = instances(os.environ["ECO_START"])
final, final_fill = instances(os.environ["ECO_FINAL"])

added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
kept = set(start) & set(final)
resized = sorted(name for name in kept if start[name][0] != final[name][0])
moved = sorted(name for name in kept if start[name][0] == final[name][0] and start[name][1:] != final[name][1:])
changed = len(added) + len(removed) + len(resized) + len(moved)
share = 100.0 * changed / len(start)

lines = [
    f"start database     {os.environ['ECO_START']}",
    f"final database     {os.environ['ECO_FINAL']}",
    f"start instances    {len(start)} (every instance but filler and decap cells)",
    f"added              {len(added)}",
    f"removed            {len(removed)}",
    f"resized            {len(resized)}",
    f"moved              {len(moved)}",
    f"changed            {changed}, {share:.2f}% of the start instances (limit {limit:g}%)",
    f"filler and decap   {start_fill} before, {final_fill} after, placed again around the change",
]
lines += [f"  moved            {name}" for name in moved[:20]]
with open(out_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join("count_changes: " + line for line in lines))
if share > limit:
    print(f"count_changes: FAIL, {share:.2f}% of the slice's instances changed, above {limit:g}%")
    sys.exit(1)
