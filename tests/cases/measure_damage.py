# ============================================================================
# measure_damage.py : damaged database copies for the own measures
# ============================================================================
#
# openroad -python -exit tests/cases/measure_damage.py KIND SOURCE TARGET
#
# The source is never written.

import sys

import odb

kind, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
rows = list(block.getRows())

if kind == "no_rows":
    for row in rows:
        odb.dbRow_destroy(row)
elif kind == "half_rows":
    for row in rows[::2]:
        odb.dbRow_destroy(row)
else:
    raise SystemExit(f"unknown damage {kind}")

odb.write_db(database, target)
print(f"{kind}: {len(rows)} rows before, {len(list(block.getRows()))} after, written to {target}")
