# The fill patterns against the kit's filler rules: the kit's values give
# no fault; a filler spacing under the kit's least and an Activ filler wider
# than the kit's widest each give one.
# Run from the repository root: klayout -zz -r tests/flow/gds_check/fill_patterns_test.py
import os
import sys

sys.path.insert(0, "flow")
import fill  # noqa: E402

kit_tech = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech"
failed = []


def expect(condition, text):
    print(f"{'pass' if condition else 'FAIL'}: {text}")
    if not condition:
        failed.append(text)


# step 1: the kit's values
rules = fill.kit_rules(kit_tech)
faults = fill.check_patterns(fill.variants(rules), rules)
expect(not faults, f"patterns from the kit's values meet the kit's filler rules ({len(faults)} faults)")

# step 2: metal filler spacing of 0.3 um, under the least filler spacing
bad = dict(rules, MFil_space=0.3)
faults = fill.check_patterns(fill.variants(bad), rules)
expect(any("fde_fill_m2 Metal2.filler space 0.30 um" in fault for fault in faults),
       f"a 0.3 um metal filler spacing is caught ({len(faults)} faults)")

# step 3: an Activ filler square of 6 um, over the widest Activ filler
bad = dict(rules, AFil_size_x=6.0)
faults = fill.check_patterns(fill.variants(bad), rules)
expect(any("fde_fill_feol Activ.filler 6.00 x 6.00 um" in fault for fault in faults),
       f"a 6 um Activ filler is caught ({len(faults)} faults)")

print(f"fill_patterns_test: {'FAILED' if failed else 'passed'}")
sys.exit(1 if failed else 0)
