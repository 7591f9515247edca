# Bad input for the pinout check: a copy of a database with one signal pad
# taken out, so that the pad count is 56 and its port has no pad.
# Run: openroad -python -exit -no_splash tests/flow/gds_check/remove_pad.py <in.odb> <out.odb> <pad instance>
import sys

import odb
from openroad import Design, Tech

source, target, pad_name = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
pad = block.findInst(pad_name)
if pad is None:
    sys.exit(f"no instance {pad_name} in {source}")
odb.dbInst_destroy(pad)
design.writeDb(target)
print(f"REMOVE_PAD: {pad_name} taken out, {target} written")
