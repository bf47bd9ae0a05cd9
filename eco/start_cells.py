# Names of every instance of a database, one a line: the ECO's timing stage holds these cells
import os
import sys

import odb

database = odb.dbDatabase.create()
if odb.read_db(database, os.environ["ECO_START"]) is None:
    print(f"start_cells: cannot read {os.environ['ECO_START']}")
    sys.exit(1)
names = [inst.getName() for inst in database.getChip().getBlock().getInsts()]
with open(os.environ["ECO_START_CELLS"], "w") as file:
    file.write("\n".join(names) + "\n")
print(f"start_cells: {len(names)} instances of {os.environ['ECO_START']}")
