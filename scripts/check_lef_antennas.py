# Antenna areas on a block LEF's signal pins, read back through OpenDB's LEF reader
# Run in openroad -python with TECH_LEF, VIEW_LEF, VIEW_MACRO and VIEW_UNREAD (inputs that nothing
# inside the block reads, which state no gate area).

import os
import sys

import odb


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


for variable in ("TECH_LEF", "VIEW_LEF", "VIEW_MACRO"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")
for variable in ("TECH_LEF", "VIEW_LEF"):
    if not os.path.isfile(os.environ[variable]):
        fail(f"{os.environ[variable]} does not exist")

database = odb.dbDatabase.create()
odb.read_lef(database, os.environ["TECH_LEF"])
library = odb.read_lef(database, os.environ["VIEW_LEF"])
if library is None:
    fail(f"{os.environ['VIEW_LEF']} was not read")
master = library.findMaster(os.environ["VIEW_MACRO"])
if master is None:
    fail(f"no macro {os.environ['VIEW_MACRO']} in {os.environ['VIEW_LEF']}")

inputs = {}
outputs = {}
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = max((area for area, layer in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)
    diff = max((area for area, layer in mterm.getDiffArea()), default=0.0)
    direction = mterm.getIoType()
    if direction == "INPUT":
        inputs[mterm.getName()] = gate
    elif direction == "OUTPUT":
        outputs[mterm.getName()] = diff
    else:
        fail(f"pin {mterm.getName()} is {direction}, which this check does not cover")

failures = 0


def check(ok, message, names):
    global failures
    listed = ""
    if names:
        names = sorted(names)
        listed = ": " + " ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
    print(f"{'pass' if ok else 'FAIL'}  {message}{listed}")
    if not ok:
        failures += 1


unread = set(os.environ.get("VIEW_UNREAD", "").split())
unknown = sorted(unread - set(inputs))
if unknown:
    fail(f"VIEW_UNREAD names no input of the macro: {' '.join(unknown)}")
stated = [name for name in unread if inputs[name] > 0]
check(not stated, f"{len(unread)} unread inputs without ANTENNAGATEAREA", stated)
for name in unread:
    del inputs[name]

no_gate = [name for name, area in inputs.items() if area <= 0]
no_diff = [name for name, area in outputs.items() if area <= 0]
check(len(inputs) > 0 and not no_gate,
      f"{len(inputs)} inputs, gate area {sum(inputs.values()):.3f} um2, {len(no_gate)} without ANTENNAGATEAREA",
      no_gate)
check(len(outputs) > 0 and not no_diff,
      f"{len(outputs)} outputs, diffusion area {sum(outputs.values()):.3f} um2, {len(no_diff)} without ANTENNADIFFAREA",
      no_diff)

if failures:
    print(f"{os.environ['VIEW_MACRO']} LEF antennas: {failures} checks failed")
    sys.exit(1)
print(f"{os.environ['VIEW_MACRO']} LEF antennas: every check passed")
