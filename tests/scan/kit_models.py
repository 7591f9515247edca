import re
import sys

CLOCK_TO_Q_NS = 0.1

if len(sys.argv) != 3:
    sys.exit("usage: kit_models.py sg13g2_stdcell.v OUT.v")
source, target = sys.argv[1], sys.argv[2]

with open(source) as models:
    text = models.read()

checks = re.compile(r"\$(setuphold|recrem)\s*\(([^;]*)\);")
patched = 0


def patch_cell(match):
    global patched
    module = match.group(0)

    # A flop behind a clock gate sees its edge some delta cycles after the
    # flop before it in the chain has changed, so flop outputs get a delay.
    if re.search(r"^\s*ihp_dff", module, re.M):
        module = re.sub(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #({CLOCK_TO_Q_NS}) (\2, ", module, flags=re.M)

    # Verilator drives the delayed input copies that $setuphold names but not
    # those that only $recrem names, which would hold every reset flop in reset.
    driven = set()
    named = set()
    for check in checks.finditer(module):
        delayed = set(re.findall(r"\bdelayed_(\w+)", check.group(2)))
        if check.group(1) == "setuphold":
            driven |= delayed
        else:
            named |= delayed
    missing = sorted(named - driven)
    if not missing:
        return module
    declaration = re.search(r"^\s*wire\s+delayed_\w+[^;]*;\n", module, re.M)
    if declaration is None:
        sys.exit(f"kit_models: no delayed wires in {module.splitlines()[0]}")
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in missing)
    patched += 1
    return module[:declaration.end()] + assigns + module[declaration.end():]


# a build copy of the models, with only those two changes
text = re.sub(r"^module\s.*?^endmodule", patch_cell, text, flags=re.S | re.M)
if patched == 0:
    sys.exit("kit_models: no cell needed a driven reset copy, so the models have changed")

with open(target, "w") as models:
    models.write(text)
print(f"kit_models: {patched} cells get their reset copies driven, flop outputs a {CLOCK_TO_Q_NS} ns delay")
