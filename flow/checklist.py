"""The sign-off checklist of fde_chip, doc/checklist.rst, from one run's reports.

usage: python3 flow/checklist.py --run NAME --out doc/checklist.rst
    --report REPORT.json --commit HASH
    --flow FLOW_DIR --flow-commit HASH
    --reports REPORTS_DIR --reports-commit HASH
    --chains CHAINS.rpt --chains-commit HASH
    --ir-bist IR_BIST_DIR --ir-bist-commit HASH
    --scan SCAN.txt --scan-commit HASH
    --xcheck XCHECK_DIR --xcheck-commit HASH
    --liberty-probe PROBE.txt --liberty-probe-commit HASH
    --em-mmse EM_MMSE_DIR --em-mmse-commit HASH
    --bist BIST_DIR --bist-commit HASH
    --views-manifest MANIFEST.rst --views-manifest-commit HASH
    --pinout PINOUT.rst --pinout-commit HASH
    [--limits signoff/fde_chip.limits.toml] [--settings flow/settings.tcl]
    [--scan-doc doc/scan.rst]

Every figure and most bars are read from the inputs. A missing input, figure,
check, item or line, or a line that does not parse, stops the script with
exit 1 and a line that starts with CHECKLIST FAIL; no table is written then.
"""
import argparse
import json
import os
import re
import sys
import textwrap
import tomllib

MET = "met"
NOT_MET = "not met"
NOT_MEASURED = "not measured"
NUMBER = r"-?\d+(?:\.\d+)?(?:e[+-]?\d+)?"

# the requirements (Targets): under 2% at 1.25 times the MMSE-phase power
LOAD_FACTOR = 1.25
# the requirements (Implementation): four chains; the Scan chapter: balanced to one flop
SCAN_CHAINS = 4
SCAN_SPREAD = 1
# the requirements (Verification and sign-off): 5% OCV
DERATE_PERCENT = 5
# the requirements (Pads): 57 pads
PADS = 57
# the runs of tests/xcheck/run.sh
XCHECK_MODES = ("func", "bist", "scan")
GOAL_TITLES = {
    "bench_max_latency_cycles": "Block latency, longest over the bench runs",
    "bench_min_latency_cycles": "Block latency, shortest over the bench runs",
    "bench_max_block_cycles": "Block processing time, longest over the bench runs",
}


def fail(message):
    print(f"CHECKLIST FAIL: {message}")
    sys.exit(1)


def judge(value, sense, bar):
    if sense == "at least":
        return value >= bar
    return value <= bar


def state(*conditions):
    return MET if all(conditions) else NOT_MET


def grouped(value, decimals=0):
    return f"{value:,.{decimals}f}"


def signed_ns(value):
    return f"{value:+.3f} ns"


def plain(value):
    """A figure as written: whole numbers of five digits or more grouped by thousands."""
    if float(value).is_integer() and abs(value) >= 10000:
        return grouped(value)
    return f"{value:g}"


def with_unit(value, unit):
    if unit == "%":
        return f"{plain(value)}%"
    return f"{plain(value)} {unit}".rstrip()


def bar_text(sense, bar, unit):
    sign = ">=" if sense == "at least" else "<="
    return f"{sign} {with_unit(bar, unit)}"


# Step 1: text inputs

def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path, encoding="utf-8") as file:
        lines = file.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    return lines


def line_match(path, lines, pattern, what):
    """The first line that matches the pattern; a stop that names what is missing otherwise."""
    expression = re.compile(pattern)
    for line in lines:
        found = expression.match(line)
        if found:
            return found
    fail(f"{path} has no line with {what}")


def table_rows(path, lines, header, row, what, end=r"^\s*$"):
    """The rows under a table's header, up to the end line (blank by default); every one must parse."""
    start = None
    for number, line in enumerate(lines):
        if re.match(header, line):
            start = number + 1
            break
    if start is None:
        fail(f"{path} has no {what} table")
    rows = []
    for number in range(start, len(lines)):
        line = lines[number]
        if re.match(end, line):
            break
        found = re.match(row, line)
        if not found:
            fail(f"{path} line {number + 1} does not parse: {line.strip()}")
        rows.append(found)
    if not rows:
        fail(f"{path}: the {what} table has no rows")
    return rows


class Limits:
    """The specification's bars: signoff/NAME.limits.toml."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        with open(path, "rb") as file:
            try:
                self.data = tomllib.load(file)
            except tomllib.TOMLDecodeError as error:
                fail(f"{path} does not parse: {error}")
        self.path = path
        self.corners = [corner["name"] for corner in self.value("corner")]
        self.clocks = self.value("timing", "clock")
        self.modes = []
        for clock in self.clocks:
            for mode in clock.get("modes", []):
                if mode not in self.modes:
                    self.modes.append(mode)
        if not self.corners or not self.modes:
            fail(f"{path} names no corner or no mode")

    def value(self, *keys):
        node = self.data
        for key in keys:
            if not isinstance(node, dict) or key not in node:
                fail(f"{self.path} has no {'.'.join(keys)}")
            node = node[key]
        return node

    def clock(self, name, mode):
        for clock in self.clocks:
            if name in clock.get("name", []) and mode in clock.get("modes", []):
                if "period_ns" not in clock or "uncertainty_ns" not in clock:
                    fail(f"{self.path}: clock {name} in {mode} has no period_ns or uncertainty_ns")
                return clock
        fail(f"{self.path} has no clock {name} in mode {mode}")

    def goal(self, figure):
        for goal in self.value("goal"):
            if goal.get("figure") == figure:
                return goal
        fail(f"{self.path} has no goal for {figure}")


class SignoffReport:
    """report.json of one sign-off run: verdict, figures, checks and their items."""

    MEASURE = re.compile(rf"^(?P<value>{NUMBER})(?: (?P<unit>[^\s(]+))? "
                         rf"\((?P<sense>at least|at most) (?P<bar>{NUMBER})\)")

    def __init__(self, path):
        text = "\n".join(read_lines(path))
        try:
            self.data = json.loads(text)
        except json.JSONDecodeError as error:
            fail(f"{path} does not parse as JSON: {error}")
        for key in ("verdict", "not_run", "figures", "checks"):
            if key not in self.data:
                fail(f"{path} has no '{key}'")
        self.path = path

    def figure(self, name):
        figures = self.data["figures"]
        if name not in figures:
            fail(f"{self.path} has no figure {name}")
        value = figures[name]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{self.path}: figure {name} is not a number")
        return value

    def check(self, name):
        checks = self.data["checks"]
        if name not in checks:
            fail(f"{self.path} has no check {name}")
        check = checks[name]
        if "status" not in check or not isinstance(check.get("items"), list):
            fail(f"{self.path}: check {name} has no status or no items")
        for item in check["items"]:
            if not {"name", "status", "text"} <= set(item):
                fail(f"{self.path}: check {name} has an item without name, status or text")
        return check

    def item(self, check_name, item_name):
        for item in self.check(check_name)["items"]:
            if item["name"] == item_name:
                return item
        fail(f"{self.path}: check {check_name} has no item {item_name}")

    def items(self, check_name, pattern):
        """The items whose names match the pattern; at least one must."""
        expression = re.compile(pattern)
        found = [item for item in self.check(check_name)["items"] if expression.fullmatch(item["name"])]
        if not found:
            fail(f"{self.path}: check {check_name} has no item named like {pattern}")
        return found

    def measure(self, check_name, item):
        """Value, unit, sense and bar of an item's text, as in '0.016 ns (at least 0), ...'."""
        found = self.MEASURE.match(item["text"])
        if not found:
            fail(f"{self.path}: item {check_name} {item['name']} does not parse: {item['text']}")
        return float(found["value"]), found["unit"] or "", found["sense"], float(found["bar"])

    def worst(self, check_name, items, largest=False):
        """The worst item's value, unit, sense, bar and name, and whether every item meets its bar."""
        worst = None
        met = passed(items)
        for item in items:
            value, unit, sense, bar = self.measure(check_name, item)
            met = met and judge(value, sense, bar)
            if worst is None or (value > worst[0] if largest else value < worst[0]):
                worst = (value, unit, sense, bar, item["name"])
        return worst, met

    def count(self, check_name, item):
        """The leading count of an item's text, as in '0 nets break an antenna rule'."""
        found = re.match(r"^(\d+) ", item["text"])
        if not found:
            fail(f"{self.path}: item {check_name} {item['name']} has no leading count: {item['text']}")
        return int(found[1])


def passed(items):
    return all(item["status"] == "pass" for item in items)


# Step 2: arguments

parser = argparse.ArgumentParser(description="the sign-off checklist from one run's reports")
parser.add_argument("--run", required=True, help="the run's name, e.g. 'run 17f'")
parser.add_argument("--out", required=True, help="the checklist to write")
parser.add_argument("--limits", default="signoff/fde_chip.limits.toml")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--scan-doc", default="doc/scan.rst")
inputs = (
    ("report", "the sign-off run's report.json"),
    ("flow", "the flow folder with 6_final_gds.rpt and logs/6_final.log"),
    ("reports", "the folder that flow/final_reports.sh writes"),
    ("chains", "the stitch step's chain report"),
    ("ir_bist", "the folder that make ir-bist writes"),
    ("scan", "the output of tests/scan/run.sh"),
    ("xcheck", "the folder of tests/xcheck/run.sh's logs"),
    ("liberty_probe", "the output of runs/liberty_probe.tcl"),
    ("em_mmse", "the folder that make em-mmse writes"),
    ("bist", "the folder that tests/bist/run.sh writes"),
    ("views_manifest", "the manifest that flow/views_check.sh writes"),
    ("pinout", "the pinout table that flow/pinout.py writes"),
)
for name, text in inputs:
    option = name.replace("_", "-")
    parser.add_argument(f"--{option}", required=True, help=text)
    commit_option = "--commit" if name == "report" else f"--{option}-commit"
    parser.add_argument(commit_option, required=True, dest=f"{name}_commit",
                        help=f"the commit at which {text} was made")
arguments = parser.parse_args()

commits = {}
for name, text in inputs:
    commit = getattr(arguments, f"{name}_commit")
    if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
        fail(f"commit '{commit}' of {text} is not a commit hash")
    commits[name] = f"{arguments.run}, {commit}"

limits = Limits(arguments.limits)
report = SignoffReport(arguments.report)


# Step 3: the rows

class Checklist:
    def __init__(self):
        self.sections = []

    def section(self, title):
        self.sections.append((title, []))

    def row(self, item, bar, measured, verdict, source, run):
        cells = (item, bar, measured, verdict, source, run)
        if any(not str(cell).strip() for cell in cells):
            fail(f"row '{item}' has a blank cell")
        if verdict not in (MET, NOT_MET, NOT_MEASURED):
            fail(f"row '{item}' has the state '{verdict}'")
        self.sections[-1][1].append(cells)

    def counts(self):
        totals = {MET: 0, NOT_MET: 0, NOT_MEASURED: 0}
        for _, rows in self.sections:
            for row in rows:
                totals[row[3]] += 1
        return totals


checklist = Checklist()
signoff_run = commits["report"]


def signoff(check_name):
    return f"sign-off ``{check_name}``"


# Step 3a: timing

checklist.section("Timing")

core_clock = limits.clock("core_clk", limits.modes[0])
period = report.figure("period_core_clk_ns")
target = report.item("sdc", "target/core_clk")
checklist.row(
    "Core clock frequency",
    f"period <= {core_clock['period_ns']:g} ns ({1000 / core_clock['period_ns']:.0f} MHz)",
    f"{period:g} ns ({1000 / period:.0f} MHz), the shortest period of any mode",
    state(period <= core_clock["period_ns"], passed([target])),
    signoff("slack") + ", " + signoff("sdc"), signoff_run)

for mode in limits.modes:
    periods = []
    for clock in limits.clocks:
        if mode in clock.get("modes", []):
            for name in clock["name"]:
                periods.append(f"``{name}`` {clock['period_ns']:g} ns")
    item = report.item("sdc", f"period/{mode}")
    checklist.row(
        f"Clock periods, ``{mode}``",
        "the specification's: " + ", ".join(periods),
        f"SDC {item['text']}",
        state(passed([item])),
        signoff("sdc") + f", ``period/{mode}``", signoff_run)

for mode in limits.modes:
    clock = limits.clock("core_clk", mode)
    hold_uncertainty, setup_uncertainty = clock["uncertainty_ns"]
    uncertainty = report.item("sdc", f"uncertainty/{mode}")
    derate = report.item("sdc", f"derate/{mode}")
    checklist.row(
        f"Clock uncertainty and OCV, ``{mode}``",
        f"setup {setup_uncertainty:g} ns, hold {hold_uncertainty:g} ns; derate {DERATE_PERCENT}% early and late",
        f"uncertainty {uncertainty['text']}; derate {derate['text']}",
        state(passed([uncertainty, derate])),
        signoff("sdc"), signoff_run)

for kind in ("setup", "hold"):
    for mode in limits.modes:
        for corner in limits.corners:
            value = report.figure(f"{kind}_slack_{mode}_{corner}_ns")
            item = report.item("slack", f"{kind}/{mode}/{corner}")
            _, unit, sense, bar = report.measure("slack", item)
            checklist.row(
                f"{kind.capitalize()} slack, ``{mode}``, ``{corner}``",
                bar_text(sense, bar, unit),
                signed_ns(value),
                state(judge(value, sense, bar), passed([item])),
                signoff("slack") + f", ``{kind}_slack_{mode}_{corner}_ns``", signoff_run)

for kind, title in (("recovery", "Recovery"), ("removal", "Removal"), ("pulse_width", "Minimum pulse width")):
    items = report.items("slack", rf"{kind}/[^/]+/[^/]+")
    (value, unit, sense, bar, name), met = report.worst("slack", items)
    checklist.row(
        f"{title} slack, every mode and corner",
        bar_text(sense, bar, unit),
        f"{signed_ns(value)} at worst (``{name}``), {len(items)} views",
        state(met),
        signoff("slack"), signoff_run)

endpoints = [report.item("constrained", f"endpoints/{mode}") for mode in limits.modes]
unconstrained = sum(report.count("constrained", item) for item in endpoints)
timed = report.figure("timed_endpoints")
checklist.row(
    "Unconstrained endpoints",
    "0 in every mode",
    f"{unconstrained} in {', '.join(limits.modes)}; {grouped(timed)} timed endpoints",
    state(unconstrained == 0, passed(endpoints)),
    signoff("constrained"), signoff_run)

reasons = report.item("exceptions", "reasons")
unmatched = report.item("exceptions", "paths")
blanket = report.item("exceptions", "blanket")
exceptions = report.figure("exceptions")
without_reason = report.count("exceptions", reasons)
matching_nothing = report.count("exceptions", unmatched)
checklist.row(
    "Timing exceptions",
    "every exception with a written reason and a path; no blanket false path",
    f"{exceptions:g} exceptions, {without_reason} without a reason, {matching_nothing} "
    f"matching no path; blanket: {blanket['text']}",
    state(without_reason == 0, matching_nothing == 0, passed([reasons, unmatched, blanket])),
    signoff("exceptions"), signoff_run)

parasitics = [report.item("parasitics", corner) for corner in limits.corners]
missing = sum(report.count("parasitics", item) for item in parasitics)
checklist.row(
    "Extracted parasitics",
    "every loaded net at every corner",
    f"{missing} nets with no or partial parasitics over {len(parasitics)} corners",
    state(missing == 0, passed(parasitics)),
    signoff("parasitics"), signoff_run)

# the liberty probe: one section per liberty copy, then the revision lines
probe_path = arguments.liberty_probe
probe_lines = read_lines(probe_path)
sections = {}
current = None
for line in probe_lines:
    heading = re.match(r"^== (.*)$", line)
    if heading:
        current = heading[1]
        sections[current] = []
    elif current is not None:
        sections[current].append(line)
if "LIBERTY_SOURCE=kit" not in sections or "revision lines of the two files" not in sections:
    fail(f"{probe_path} has no 'LIBERTY_SOURCE=kit' or 'revision lines of the two files' section")
kit_lines = sections["LIBERTY_SOURCE=kit"]
kit_library = line_match(probe_path, kit_lines, r"^liberty_probe: (\S+\.lib)$", "the kit's Liberty file")[1]
kit_slack = float(line_match(probe_path, kit_lines, rf"^worst slack max ({NUMBER})$", "the kit's worst slack")[1])
kit_tns = float(line_match(probe_path, kit_lines, rf"^tns max ({NUMBER})$", "the kit's TNS")[1])
kit_failing = int(line_match(probe_path, kit_lines, r"^liberty_probe: (\d+) setup endpoints below 0$",
                             "the kit's failing endpoints")[1])
revision_lines = sections["revision lines of the two files"]
kit_revision = None
for number, line in enumerate(revision_lines):
    if line == f"{kit_library}:":
        for following in revision_lines[number + 1:number + 3]:
            found = re.match(r'^\s+revision : "\$Revision: (\S+) \$";$', following)
            if found:
                kit_revision = found[1]
if kit_revision is None:
    fail(f"{probe_path} gives no revision of {kit_library}")
slow_corner = limits.corners[0]
setup_item = report.item("slack", f"setup/{limits.modes[0]}/{slow_corner}")
_, unit, sense, bar = report.measure("slack", setup_item)
checklist.row(
    f"Setup slack, ``{limits.modes[0]}``, ``{slow_corner}``, with the kit's standard-cell Liberty "
    f"(revision {kit_revision})",
    bar_text(sense, bar, unit),
    f"{signed_ns(kit_slack)}, TNS {kit_tns:g} ns over {kit_failing} endpoints, on sign-off's SPEF",
    state(judge(kit_slack, sense, bar)),
    "``runs/liberty_probe.tcl``", commits["liberty_probe"])


# Step 3b: ports and clock trees

checklist.section("Ports and clock trees")

for port in limits.value("timing", "port"):
    if "input_ns" not in port and "output_ns" not in port:
        continue
    names = ", ".join(f"``{name}``" for name in port["name"])
    bars = []
    items = []
    if "input_ns" in port:
        low, high = port["input_ns"]
        bars.append(f"input delay {low:g} to {high:g} ns")
        items += [report.item("sdc", f"input_delay/{mode}") for mode in port["modes"]]
    if "output_ns" in port:
        low, high = port["output_ns"]
        bars.append(f"output delay {low:g} to {high:g} ns")
        items += [report.item("sdc", f"output_delay/{mode}") for mode in port["modes"]]
    if "load_ff" in port:
        bars.append(f"load {port['load_ff'] / 1000:g} pF")
        items += [report.item("sdc", f"load/{mode}") for mode in port["modes"]]
    measured = "; ".join(f"``{item['name']}`` {item['text']}" for item in items)
    checklist.row(
        f"Port budget, {names} ({', '.join(port['modes'])})",
        ", ".join(bars),
        measured,
        state(passed(items)),
        signoff("sdc"), signoff_run)

for kind, title in (("output_setup", "Output setup"), ("output_hold", "Output hold")):
    for mode in limits.modes:
        items = report.items("slack", rf"{kind}/{mode}/[^/]+")
        (value, unit, sense, bar, name), met = report.worst("slack", items)
        checklist.row(
            f"{title} slack at the ports, ``{mode}``",
            bar_text(sense, bar, unit),
            f"{signed_ns(value)} at worst (``{name.split('/')[2]}``)",
            state(met),
            signoff("slack"), signoff_run)

skews = {}
for item in report.items("clocks", r"port_skew/[^/]+/[^/]+/[^/]+"):
    _, mode, corner, clock = item["name"].split("/")
    skews.setdefault((mode, clock), []).append(item)
for mode in limits.modes:
    if not any(key[0] == mode for key in skews):
        fail(f"{report.path}: check clocks has no port_skew item in mode {mode}")
for (mode, clock), items in skews.items():
    (value, unit, sense, bar, name), met = report.worst("clocks", items, largest=True)
    checklist.row(
        f"Clock skew at the port registers, ``{clock}``, ``{mode}``",
        bar_text(sense, bar, unit),
        f"{value:.3f} {unit} at worst (``{name.split('/')[2]}``)",
        state(met),
        signoff("clocks"), signoff_run)

slews = report.items("clocks", r"slew/[^/]+/[^/]+")
(value, unit, sense, bar, name), met = report.worst("clocks", slews, largest=True)
checklist.row(
    "Clock-pin slew",
    bar_text(sense, bar, unit),
    f"{with_unit(value, unit)} at worst (``{name}``), {len(slews)} views",
    state(met),
    signoff("clocks"), signoff_run)

clock_path = os.path.join(arguments.reports, "clock_slow.rpt")
clock_lines = read_lines(clock_path)
advance = line_match(clock_path, clock_lines,
                     rf"^memory advance ({NUMBER}) ns \(range ({NUMBER}) to ({NUMBER}) ns",
                     "the memory clock advance")
advance_ns, advance_low, advance_high = (float(advance[index]) for index in (1, 2, 3))
checklist.row(
    "Memory clock ahead of the registers, slow corner",
    f"{advance_low:.2f} to {advance_high:.2f} ns",
    f"{advance_ns:.3f} ns, extracted parasitics",
    state(advance_low <= advance_ns <= advance_high),
    "``flow/clock_report.tcl``, ``clock_slow.rpt``", commits["reports"])


# Step 3c: electrical rules

checklist.section("Electrical rules")

for kind, title in (("slew", "Slew"), ("capacitance", "Capacitance"), ("fanout", "Fanout")):
    items = []
    for mode in limits.modes:
        for corner in limits.corners:
            items.append(report.item("electrical", f"{kind}/{mode}/{corner}"))
    over = 0
    worst = None
    for item in items:
        found = re.match(rf"^(\d+) pins over; worst(?: (\S+) ({NUMBER})(?: (\S+))? \(at most ({NUMBER})\))?",
                         item["text"])
        if not found:
            fail(f"{report.path}: item electrical {item['name']} does not parse: {item['text']}")
        over += int(found[1])
        if found[2] and (worst is None or float(found[3]) > worst[0]):
            worst = (float(found[3]), found[4] or "", float(found[5]), found[2])
    worst_text = ""
    if worst:
        value, unit, bar, pin = worst
        worst_text = f"; worst {plain(value)} {unit} of {plain(bar)} {unit} at ``{pin}``".replace("  ", " ")
    checklist.row(
        f"{title} limits",
        "0 pins over the limit",
        f"{over} pins over in {len(items)} mode and corner views{worst_text}",
        state(over == 0, passed(items)),
        signoff("electrical"), signoff_run)

port_buffers = report.item("electrical", "port_buffers")
unbuffered = report.count("electrical", port_buffers)
checklist.row(
    "Ports buffered from the logic",
    "0 ports meet logic without a buffer or pad",
    port_buffers["text"],
    state(unbuffered == 0, passed([port_buffers])),
    signoff("electrical"), signoff_run)


# Step 3d: physical verification

checklist.section("Physical verification")

gds_path = os.path.join(arguments.flow, "6_final_gds.rpt")
gds_lines = read_lines(gds_path)
drc_items = report.check("drc")["items"]
deck = report.item("drc", "deck")
rules = re.match(r"^ran (\d+) KLayout rules(, density)?", deck["text"])
if not rules:
    fail(f"{report.path}: item drc deck does not parse: {deck['text']}")
violations = report.figure("drc_violations")
checklist.row(
    "DRC of the final GDS with seal ring and fill",
    "0 violations, no waiver",
    f"{violations:g} violations, {rules[1]} KLayout rules",
    state(violations == 0, passed(drc_items)),
    signoff("drc"), signoff_run)

density_deck = limits.value("decks", "density")
checklist.row(
    "Density rules, metal and active",
    "the kit's density rules run and met",
    f"density deck {'run' if rules[2] else 'not run'}, {violations:g} violations",
    state(density_deck is True, rules[2] is not None, violations == 0, passed(drc_items)),
    signoff("drc"), signoff_run)

densities = table_rows(gds_path, gds_lines, r"^\| Layer \| Drawn \| Fill \| Total \| Kit range \|$",
                       rf"^\|(?:---\|)+$|^\| (\w+) \| ({NUMBER})% \| ({NUMBER})% \| ({NUMBER})% "
                       rf"\| ({NUMBER})% to ({NUMBER})% \|$", "density", end=r"^(?!\|)")
densities = [found for found in densities if found[1]]
if not densities:
    fail(f"{gds_path}: the density table has no layer")
for found in densities:
    layer = found[1]
    total, low, high = float(found[4]), float(found[5]), float(found[6])
    checklist.row(
        f"Global density, {layer}",
        f"{low:g}% to {high:g}%",
        f"{total:g}% ({found[2]}% drawn, {found[3]}% fill)",
        state(low <= total <= high),
        "``flow/gds.py``, ``6_final_gds.rpt``", commits["flow"])

seal_checks = (
    (r"EdgeSeal boundary \(\S+\) is the die", "the seal ring's boundary is the die"),
    (r"seal ring within the die, \(([\d,;]+)\)", "the seal ring within the die"),
    (r"nothing outside the seal ring boundary", "nothing outside the seal ring"),
)
seal_passed = 0
seal_box = None
for pattern, what in seal_checks:
    found = line_match(gds_path, gds_lines, rf"^(pass|FAIL): {pattern}", what)
    seal_passed += found[1] == "pass"
    if found.lastindex == 2:
        seal_box = found[2]
steps = line_match(gds_path, gds_lines, r"^GDS input \S+, output \S+, steps (\S+)$", "the GDS steps")[1]
checklist.row(
    "Seal ring",
    "on the die's edge, with nothing outside it",
    f"{seal_passed} of {len(seal_checks)} checks pass, ring inside ({seal_box}) nm; GDS steps {steps}",
    state(seal_passed == len(seal_checks), "seal" in steps.split(",")),
    "``flow/gds.py``, ``6_final_gds.rpt``", commits["flow"])

lvs_items = report.check("lvs")["items"]
opens = report.count("lvs", report.item("lvs", "opens"))
shorts = report.count("lvs", report.item("lvs", "shorts"))
port_faults = report.count("lvs", report.item("lvs", "ports"))
top = report.items("lvs", r"top/.+")[0]
compared = re.match(r"^compared (\d+) instances, (\d+) nets and (\d+) ports$", top["text"])
if not compared:
    fail(f"{report.path}: item lvs {top['name']} does not parse: {top['text']}")
checklist.row(
    "LVS of the final GDS",
    "clean, no waiver",
    f"{opens} opens, {shorts} shorts, {port_faults} port faults; {grouped(int(compared[1]))} instances, "
    f"{grouped(int(compared[2]))} nets and {compared[3]} ports compared",
    state(opens == 0, shorts == 0, port_faults == 0, passed(lvs_items)),
    signoff("lvs"), signoff_run)

antenna = report.item("antenna", "nets")
antenna_nets = report.count("antenna", antenna)
checklist.row(
    "Antenna",
    "0 violations",
    f"{antenna_nets} nets break an antenna rule",
    state(antenna_nets == 0, passed([antenna])),
    signoff("antenna"), signoff_run)

routing_items = [report.item("routing", name) for name in ("opens", "shorts", "rules")]
routing_faults = sum(report.count("routing", item) for item in routing_items)
router_violations = report.figure("router_violations")
checklist.row(
    "Signal routing",
    "0 opens, 0 shorts, 0 rule violations",
    f"{report.count('routing', routing_items[0])} opens, {report.count('routing', routing_items[1])} shorts, "
    f"{report.count('routing', routing_items[2])} rule violations; router {router_violations:g}",
    state(routing_faults == 0, router_violations == 0, passed(routing_items)),
    signoff("routing"), signoff_run)

top_layer = limits.value("routing", "top_layer")
top_supply_layer = limits.value("routing", "top_supply_layer")
layer_items = [report.item("routing", "top_layer"), report.item("routing", "top_supply_layer")]
above = sum(report.count("routing", item) for item in layer_items)
checklist.row(
    "Routing layers",
    f"signals up to {top_layer}, supplies up to {top_supply_layer}",
    "; ".join(item["text"] for item in layer_items),
    state(above == 0, passed(layer_items)),
    signoff("routing"), signoff_run)

placement_items = [report.item("placement", name) for name in ("placed", "inside")]
legal = report.item("placement", "legal")
misplaced = sum(report.count("placement", item) for item in placement_items)
checklist.row(
    "Placement",
    "every cell placed, legal and inside the die",
    f"{misplaced} cells unplaced or outside the die; {legal['text']}",
    state(misplaced == 0, passed(placement_items + [legal])),
    signoff("placement"), signoff_run)

macro_items = [report.item("macros", name) for name in ("inside", "on_grid", "overlap")]
macro_faults = sum(report.count("macros", item) for item in macro_items)
checklist.row(
    "Macro placement",
    "inside the die, on the manufacturing grid, no overlap",
    "; ".join(item["text"] for item in macro_items),
    state(macro_faults == 0, passed(macro_items)),
    signoff("macros"), signoff_run)

grid_items = report.items("grid", r"connected/.+")
cut_off = sum(report.count("grid", item) for item in grid_items)
nets = ", ".join(item["name"].split("/")[1] for item in grid_items)
checklist.row(
    "Power grid connectivity",
    "0 pins or shapes cut off",
    f"{cut_off} cut off on {nets}",
    state(cut_off == 0, passed(report.check("grid")["items"])),
    signoff("grid"), signoff_run)


# Step 3e: power integrity

checklist.section("IR drop and electromigration")

ir_limit = limits.value("limits", "ir_drop_pct")
power_mw = report.figure("power_mw")
ir_notes = " ".join(report.check("ir")["notes"])
for net in ("VDD", "VSS"):
    item = report.item("ir", f"drop/{net}")
    value, unit, sense, bar = report.measure("ir", item)
    millivolts = re.search(rf", ({NUMBER}) mV at ", item["text"])
    pads = re.search(rf"{net} over its (\d+) pin shapes", ir_notes)
    if not millivolts or not pads:
        fail(f"{report.path}: check ir gives no drop in mV or no pads for {net}")
    for factor in (1, LOAD_FACTOR):
        checklist.row(
            f"Static IR drop, {net}, MMSE phase at {factor:g}x",
            f"< {ir_limit * factor:g}% of the supply",
            f"{value * factor:.3f}% ({float(millivolts[1]) * factor:.2f} mV) at {power_mw * factor:.2f} mW, "
            f"{pads[1]} pads",
            state(value * factor < ir_limit * factor, passed([item])),
            signoff("ir"), signoff_run)

ir_path = os.path.join(arguments.ir_bist, "ir_bist.rpt")
ir_lines = read_lines(ir_path)
ir_total = float(line_match(ir_path, ir_lines, rf"^total\s+({NUMBER})$", "the total power")[1])
ir_rows = table_rows(ir_path, ir_lines, r"^Net\s+Pads\s+Drop mV\s+Drop %\s+At ([\d.]+)x, %$",
                     rf"^(\w+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$", "drop")
factor_header = line_match(ir_path, ir_lines, r"^Net\s+Pads\s+Drop mV\s+Drop %\s+At ([\d.]+)x, %$",
                           "the drop table's header")
if float(factor_header[1]) != LOAD_FACTOR:
    fail(f"{ir_path} gives the drop at {factor_header[1]}x, not at {LOAD_FACTOR:g}x")
ir_by_net = {found[1]: found for found in ir_rows}
for net in ("VDD", "VSS"):
    if net not in ir_by_net:
        fail(f"{ir_path} has no {net} line in its drop table")
    found = ir_by_net[net]
    pads, millivolts, percent, scaled = int(found[2]), float(found[3]), float(found[4]), float(found[5])
    for factor, value in ((1, percent), (LOAD_FACTOR, scaled)):
        checklist.row(
            f"Static IR drop, {net}, memory BIST at {factor:g}x",
            f"< {ir_limit * factor:g}% of the supply",
            f"{value:.3f}% ({millivolts * factor:.2f} mV) at {ir_total * factor:.2f} mW, {pads} pads",
            state(value < ir_limit * factor),
            "``make ir-bist``, ``ir_bist.rpt``", commits["ir_bist"])

annotated = report.item("power", "annotated")
value, unit, sense, bar = report.measure("power", annotated)
checklist.row(
    "Activity annotated for power and IR drop",
    bar_text(sense, bar, unit),
    f"{with_unit(value, unit)} of the pins",
    state(judge(value, sense, bar), passed([annotated])),
    signoff("power"), signoff_run)

def em_rows(em_path, window, source, run):
    """One row per layer of a supply_em.py report."""
    em_lines = read_lines(em_path)
    em_verdict = line_match(em_path, em_lines,
                            rf"^SUPPLY_EM (PASS|FAIL): worst ({NUMBER})% of the DC limit, allowed ({NUMBER})%$",
                            "the SUPPLY_EM verdict")
    em_allowed = float(em_verdict[3])
    rows = table_rows(em_path, em_lines,
                      r"^Layer\s+Kind\s+Items\s+Size\s+Limit mA\s+Worst mA\s+Worst %\s+Where$",
                      rf"^(\w+)\s+(wire|via)\s+(\d+)\s+({NUMBER}) (um|cuts)\s+({NUMBER})\s+({NUMBER})\s+"
                      rf"({NUMBER})\s+(\S+\.csv line \d+)", "layer")
    kinds = {found[2] for found in rows}
    if "Metal1" not in {found[1] for found in rows} or kinds != {"wire", "via"}:
        fail(f"{em_path}: the layer table lacks the Metal1 rails, the straps or the vias")
    for found in rows:
        layer, kind = found[1], found[2]
        worst_ma, limit_ma, worst_pct = float(found[7]), float(found[6]), float(found[8])
        if kind == "via":
            what = "vias"
        elif layer == "Metal1":
            what = "wires (cell rails)"
        else:
            what = "wires"
        checklist.row(
            f"Supply EM, {layer} {what}, {window}",
            f"< {em_allowed:g}% of the LEF DC limit",
            f"{worst_pct:.2f}% ({worst_ma:.4f} of {limit_ma:.3f} mA, {found[4]} {found[5]}), "
            f"{grouped(int(found[3]))} {'vias' if kind == 'via' else 'segments'}",
            state(worst_pct < em_allowed),
            source, run)
    return em_lines


em_path = os.path.join(arguments.ir_bist, "supply_em.rpt")
em_rows(em_path, "memory BIST", "``flow/checks/supply_em.py``, ``supply_em.rpt``", commits["ir_bist"])

# the MMSE window's currents of sign-off's ir, scaled to 1.25 times its power
em_mmse_path = os.path.join(arguments.em_mmse, "supply_em.rpt")
em_mmse_lines = em_rows(em_mmse_path, f"MMSE phase at {LOAD_FACTOR:g}x",
                        "``make em-mmse`` (``flow/checks/supply_em.py --scale``), ``supply_em.rpt``",
                        commits["em_mmse"])
em_scale = line_match(em_mmse_path, em_mmse_lines, rf"^Currents scaled by ({NUMBER})$", "the current scale")
if float(em_scale[1]) != LOAD_FACTOR:
    fail(f"{em_mmse_path} scales the currents by {em_scale[1]}, not by {LOAD_FACTOR:g}")


# Step 3f: floorplan and cells

checklist.section("Floorplan and cells")

die_goal = limits.goal("die_area_um2")
die_area = report.figure("die_area_um2")
checklist.row(
    "Die area",
    f"<= {grouped(die_goal['max'])} um2",
    f"{grouped(die_area)} um2 ({report.figure('die_width_um'):g} x {report.figure('die_height_um'):g} um)",
    state(die_area <= die_goal["max"]),
    signoff("placement") + ", " + signoff("goals"), signoff_run)

settings_lines = read_lines(arguments.settings)
utilization_target = float(line_match(arguments.settings, settings_lines,
                                      rf"^set utilization ({NUMBER})$", "set utilization")[1])
utilization_tolerance = float(line_match(arguments.settings, settings_lines,
                                         rf"^set utilization_tolerance ({NUMBER})$",
                                         "set utilization_tolerance")[1])
utilization_path = os.path.join(arguments.reports, "utilization.log")
utilization_lines = read_lines(utilization_path)
utilization = float(line_match(utilization_path, utilization_lines,
                               rf"^UTILIZATION ({NUMBER})%$", "the utilization")[1])
line_match(utilization_path, utilization_lines, r"^UTILIZATION pass$", "UTILIZATION pass")
checklist.row(
    "Utilization, cells without fill and decap and the SRAMs over the core",
    f"{100 * utilization_target:g}% +- {100 * utilization_tolerance:g} points, the floorplan's target",
    f"{utilization:.2f}% on the final database",
    state(abs(utilization - 100 * utilization_target) <= 100 * utilization_tolerance),
    "``flow/checks/utilization.py``, ``utilization.log``", commits["reports"])

cells = report.item("size", "cells")
value, unit, sense, bar = report.measure("size", cells)
checklist.row(
    "Synthesized standard cells, buffers and ties aside",
    bar_text(sense, bar, unit),
    f"{grouped(value)} {unit}",
    state(judge(value, sense, bar), passed([cells])),
    signoff("size"), signoff_run)

decap_path = os.path.join(arguments.reports, "decap_gaps.log")
decap_lines = read_lines(decap_path)
gaps = line_match(decap_path, decap_lines, r"^DECAP_GAPS gaps checked (\d+); gaps of (\d+) sites or more: (\d+)$",
                  "the gap count")
largest = line_match(decap_path, decap_lines, r"^DECAP_GAPS largest empty gap (\d+) sites", "the largest gap")
line_match(decap_path, decap_lines, r"^DECAP_GAPS pass$", "DECAP_GAPS pass")
checklist.row(
    "Decap in the row gaps before routing",
    f"decap in every gap of {gaps[2]} sites or more",
    f"{gaps[3]} empty gaps of {gaps[2]} sites or more in {grouped(int(gaps[1]))}; largest empty gap "
    f"{largest[1]} sites",
    state(int(gaps[3]) == 0),
    "``flow/checks/decap_gaps.py``, ``decap_gaps.log``", commits["reports"])

final_log_path = os.path.join(arguments.flow, "logs", "6_final.log")
final_lines = read_lines(final_log_path)
fillers = line_match(final_log_path, final_lines, r"^\[INFO DPL-0001\] Placed (\d+) filler instances\.$",
                     "the filler count")
filler_path = os.path.join(arguments.reports, "filler_gaps.log")
filler_lines = read_lines(filler_path)
empty = line_match(filler_path, filler_lines, r"^DECAP_GAPS gaps checked (\d+); gaps of 1 sites or more: (\d+)$",
                   "the empty-site count")
line_match(filler_path, filler_lines, r"^DECAP_GAPS pass$", "DECAP_GAPS pass")
checklist.row(
    "Filler in the rest of the rows",
    "no empty site after filler",
    f"{grouped(int(fillers[1]))} filler cells placed; {empty[2]} empty gaps of 1 site or more",
    state(int(empty[2]) == 0),
    "``6_final.log``; ``flow/checks/decap_gaps.py --min-sites 1``, ``filler_gaps.log``", commits["reports"])

spare_path = os.path.join(arguments.reports, "spare_distance.log")
spare_lines = read_lines(spare_path)
spare_counts = line_match(spare_path, spare_lines, r"^SPARE_DISTANCE cells checked (\d+), spare cells (\d+)$",
                          "the cell counts")
spare_worst = line_match(spare_path, spare_lines,
                         rf"^SPARE_DISTANCE worst .* ({NUMBER}) um, limit ({NUMBER}) um$", "the worst distance")
spare_um, spare_limit = float(spare_worst[1]), float(spare_worst[2])
checklist.row(
    "Spare cells near every standard cell",
    f"<= {spare_limit:g} um",
    f"{spare_um:g} um at worst over {grouped(int(spare_counts[1]))} cells, {grouped(int(spare_counts[2]))} "
    "spare cells",
    state(spare_um <= spare_limit),
    "``flow/checks/spare_distance.py``, ``spare_distance.log``", commits["reports"])

pinout_path = arguments.pinout
pinout_lines = read_lines(pinout_path)
pinout_source = line_match(pinout_path, pinout_lines, r"^\.\. Generated by flow/pinout\.py from the database$",
                           "the generator's line")
pinout_database = line_match(pinout_path, pinout_lines, r"^\s+(\S+\.odb); do not edit", "the database's name")
pinout_count = line_match(pinout_path, pinout_lines,
                          r"^``fde_chip`` has (\d+) pads: (\d+) signal pads and (\d+) supply pads\.$",
                          "the pad count")
pad_rows = sum(1 for line in pinout_lines if re.match(r"^\s+\* - ``u_pad_", line))
checklist.row(
    "Pinout of the final database",
    f"{PADS} pads, each edge in the floorplan's order (``flow/pinout.py`` writes no table otherwise)",
    f"{pad_rows} pad rows; {pinout_count[2]} signal and {pinout_count[3]} supply pads, from "
    f"``{pinout_database[1]}``",
    state(pad_rows == PADS, int(pinout_count[1]) == PADS),
    "``flow/pinout.py``, ``doc/pinout.rst``", commits["pinout"])


# Step 3g: scan and memory BIST

checklist.section("Scan and memory BIST")

chains_path = arguments.chains
chain_lines = read_lines(chains_path)
chains = table_rows(chains_path, chain_lines, r"^chain\s+scan_in\s+scan_out\s+flops\s+lockups\s+wire_um$",
                    r"^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\d+)\s+(\d+)$", "chain")
lengths = [int(found[4]) for found in chains]
lockups = sum(int(found[5]) for found in chains)
summary = line_match(chains_path, chain_lines, r"^scan flops (\d+), chains (\d+), lengths (\d+) to (\d+)$",
                     "the scan flop count")
scan_flops = int(summary[1])
registers = report.figure("registers")
checklist.row(
    "Full scan",
    "every register a scan flop on a chain",
    f"{grouped(scan_flops)} scan flops, {grouped(sum(lengths))} on the chains; {grouped(registers)} registers "
    "in the synthesized netlist",
    state(scan_flops == registers, sum(lengths) == scan_flops),
    "``flow/scan_stitch.py``, chain report; " + signoff("size"), f"{commits['chains']}; {signoff_run}")

checklist.row(
    "Scan chains",
    f"{SCAN_CHAINS} chains, lengths within {SCAN_SPREAD} flop",
    f"{len(chains)} chains of {grouped(min(lengths))} to {grouped(max(lengths))} flops, {lockups} lockup latch"
    f"{'' if lockups == 1 else 'es'}",
    state(len(chains) == SCAN_CHAINS, max(lengths) - min(lengths) <= SCAN_SPREAD),
    "``flow/scan_stitch.py``, chain report", commits["chains"])

scan_doc_lines = read_lines(arguments.scan_doc)
patterns = None
plan_ms = None
for number, line in enumerate(scan_doc_lines[:-1]):
    following = scan_doc_lines[number + 1]
    if re.match(r"^\s*\* - V, patterns$", line):
        found = re.match(r"^\s*- ([\d,]+)$", following)
        patterns = int(found[1].replace(",", "")) if found else None
    if re.match(r"^\s*\* - Test time$", line):
        found = re.match(rf"^\s*- ({NUMBER}) ms$", following)
        plan_ms = float(found[1]) if found else None
if patterns is None or plan_ms is None:
    fail(f"{arguments.scan_doc} gives no pattern count or no test time in its Test time table")
shift_period = limits.clock("core_clk", "shift")["period_ns"]
longest = max(lengths)
cycles = patterns * (longest + 1) + longest
test_ms = cycles * shift_period / 1e6
checklist.row(
    "Scan test time",
    f"{plan_ms:g} ms, the Scan chapter's plan for {grouped(patterns)} patterns",
    f"{test_ms:.1f} ms: {grouped(cycles)} cycles of {shift_period:g} ns, L = V x (N + 1) + N with "
    f"N = {grouped(longest)}",
    state(round(test_ms, 1) <= plan_ms),
    "chain report, limits' shift clock", commits["chains"])

scan_path = arguments.scan
scan_lines = read_lines(scan_path)
flush = line_match(scan_path, scan_lines, r"^INFO flush: (\d+) cycles, lengths ([\d ]+), .*, (\d+) errors$",
                   "the flush result")
captures = [re.match(r"^INFO capture: (\d+) unload cycles .*, (\d+) errors$", line) for line in scan_lines]
captures = [found for found in captures if found]
if len(captures) != 2:
    fail(f"{scan_path} has {len(captures)} capture results, not 2")
short = line_match(scan_path, scan_lines, r"^INFO flush: a chain 0 declared one flop short (fails, as it must)$",
                   "the short chain's flush")
agree = line_match(scan_path, scan_lines, r"^INFO capture: unloads .* (agree|differ)", "the unloads' comparison")
scan_verdict = line_match(scan_path, scan_lines, r"^(PASS|FAIL) scan$", "the scan verdict")
capture_errors = sum(int(found[2]) for found in captures)
checklist.row(
    "Scan shift and capture on the final netlist",
    "flush and capture with 0 errors; a short chain fails",
    f"flush {grouped(int(flush[1]))} cycles, {flush[3]} errors, chains of {flush[2]}; 2 captures, "
    f"{capture_errors} errors, unloads {agree[1]}; short chain {short[1]}",
    state(int(flush[3]) == 0, capture_errors == 0, agree[1] == "agree", scan_verdict[1] == "PASS",
          [int(length) for length in flush[2].split()] == lengths),
    "``tests/scan/run.sh``", commits["scan"])

bench_bist = report.item("bench", "run/test=bist")
bist_cycles = report.figure("bench_bist_cycles")
checklist.row(
    "Memory BIST on the RTL",
    "the bench's bist run passes",
    f"{bench_bist['text']}, {grouped(bist_cycles)} cycles",
    state(passed([bench_bist])),
    signoff("bench"), signoff_run)

gate_bist = [report.item("gatesim", f"{netlist}/test=bist") for netlist in ("synth", "final")]
checklist.row(
    "Memory BIST on the synthesized and final netlists",
    "the bench's bist run passes on both",
    "; ".join(f"{item['name'].split('/')[0]}: {item['text']}" for item in gate_bist),
    state(passed(gate_bist)),
    signoff("gatesim"), signoff_run)

sim_path = os.path.join(arguments.ir_bist, "sim", "sim.log")
sim_lines = read_lines(sim_path)
sim_clock = line_match(sim_path, sim_lines, r"^bench: test bist, core_clk (\d+) ps", "the bist run's clock")
sim_done = line_match(sim_path, sim_lines, r"^bench: bist_done after (\d+) core cycles, bist_fail (\d+)$",
                      "bist_done")
sim_failures = line_match(sim_path, sim_lines, r"^IR_BIST window .* bench failures (\d+)$", "the bench failures")
bist_clock = limits.clock("core_clk", "bist")
sim_period = int(sim_clock[1]) / 1000
checklist.row(
    "Memory BIST at speed on the final netlist",
    f"``bist_done`` with ``bist_fail`` low at {bist_clock['period_ns']:g} ns",
    f"``bist_done`` after {grouped(int(sim_done[1]))} cycles at {sim_period:g} ns, ``bist_fail`` {sim_done[2]}, "
    f"{sim_failures[1]} bench failures",
    state(sim_period <= bist_clock["period_ns"], int(sim_done[2]) == 0, int(sim_failures[1]) == 0),
    "``flow/ir_bist_sim.sh``, ``sim.log``", commits["ir_bist"])

bist_path = os.path.join(arguments.bist, "bist.rpt")
bist_lines = read_lines(bist_path)
bist_kit = line_match(bist_path, bist_lines,
                      r"^run 1, kit's model: bist_done after (\d+) core cycles, bist_fail (\d), bench passes$",
                      "run 1's result")
bist_macro = line_match(bist_path, bist_lines,
                        r"^run 2, stuck-at-1 at address (\d+) bit (\d+) from access \d+ in (\S+)$",
                        "run 2's fault")
bist_fault = line_match(bist_path, bist_lines,
                        r"^run 2: bist_done after (\d+) core cycles, bist_fail (\d), at the stuck bit in (\S+)$",
                        "run 2's result")
line_match(bist_path, bist_lines, r"^BIST PASS: ", "BIST PASS")
checklist.row(
    "Memory BIST finds a stuck bit on the final netlist",
    "``bist_fail`` high at ``bist_done`` with one stuck bit, the macro named; low without",
    f"kit's model: ``bist_done`` after {grouped(int(bist_kit[1]))} cycles, ``bist_fail`` {bist_kit[2]}; "
    f"stuck-at-1 at address {bist_macro[1]} bit {bist_macro[2]} of ``{bist_macro[3].split('.', 2)[-1]}``: "
    f"``bist_done`` after {grouped(int(bist_fault[1]))} cycles, ``bist_fail`` {bist_fault[2]}",
    state(int(bist_kit[2]) == 0, int(bist_fault[2]) == 1, bist_kit[1] == bist_fault[1]),
    "``tests/bist/run.sh``, ``bist.rpt``", commits["bist"])


# Step 3h: verification

checklist.section("Verification")

bench_runs = report.items("bench", r"run/test=.+")
bench_passed = sum(item["status"] == "pass" for item in bench_runs)
checklist.row(
    "Bench on the RTL",
    "every run passes",
    f"{bench_passed} of {len(bench_runs)} runs pass",
    state(passed(bench_runs)),
    signoff("bench"), signoff_run)

for goal in limits.value("goal"):
    figure = goal.get("figure")
    if figure == "die_area_um2":
        continue
    value = report.figure(figure)
    goal_item = report.item("goals", figure)
    if "max" in goal:
        sense, bar = "at most", goal["max"]
    elif "min" in goal:
        sense, bar = "at least", goal["min"]
    else:
        fail(f"{limits.path}: the goal for {figure} has no min or max")
    checklist.row(
        GOAL_TITLES.get(figure, f"Goal ``{figure}``"),
        bar_text(sense, bar, "cycles" if figure.endswith("_cycles") else ""),
        with_unit(value, "cycles" if figure.endswith("_cycles") else ""),
        state(judge(value, sense, bar), passed([goal_item])),
        signoff("goals"), signoff_run)

for netlist in ("synth", "final"):
    runs = report.items("gatesim", rf"{netlist}/test=.+")
    runs_passed = sum(item["status"] == "pass" for item in runs)
    starts = re.match(r"^passes from (.+)$", runs[0]["text"])
    checklist.row(
        f"Gate-level runs, {'synthesized' if netlist == 'synth' else 'final'} netlist",
        "every bench run passes from every start state",
        f"{runs_passed} of {len(runs)} runs pass" + (f", from {starts[1]}" if starts else ""),
        state(passed(runs)),
        signoff("gatesim"), signoff_run)

for check_name, title in (("equiv", "Equivalence, final against synthesized netlist"),
                          ("rtl", "Equivalence, final netlist against the RTL")):
    items = report.check(check_name)["items"]
    registers_item = report.item(check_name, "registers")
    proved = re.match(r"^(\d+) of (\d+) ", registers_item["text"])
    if not proved:
        fail(f"{report.path}: item {check_name} registers does not parse: {registers_item['text']}")
    notes = [note for note in report.check(check_name)["notes"] if note.startswith("not a full proof")]
    measured = f"{grouped(int(proved[1]))} of {grouped(int(proved[2]))} registers' next states proved"
    if notes:
        measured += f"; {notes[0].split(' (')[0]}"
    checklist.row(
        title,
        "every check of the group passes",
        measured,
        state(passed(items)),
        signoff(check_name), signoff_run)

crossing_items = report.items("crossings", r"(unlisted|clocked)/.+")
crossing_faults = sum(report.count("crossings", item) for item in crossing_items)
crossings = report.figure("crossings")
checklist.row(
    "Clock-domain crossings",
    "0 unlisted crossings, 0 unclocked registers",
    f"{crossing_faults} in {', '.join(limits.modes)}; {crossings:g} crossings under listed schemes",
    state(crossing_faults == 0, passed(report.check("crossings")["items"])),
    signoff("crossings"), signoff_run)

structure_items = report.check("structure")["items"]
if not structure_items:
    fail(f"{report.path}: check structure has no items")
structure_faults = sum(report.count("structure", item) for item in structure_items)
checklist.row(
    "Latches, loops, undriven and multiply driven nets",
    "0 unlisted",
    f"{structure_faults} unlisted findings in {len(structure_items)} items",
    state(structure_faults == 0, passed(structure_items)),
    signoff("structure"), signoff_run)

for check_name, item_name, title in (("coverage", "lines", "Line coverage"),
                                     ("coverage", "branches", "Branch coverage"),
                                     ("mutants", "all", "Mutants caught, all modules"),
                                     ("mutants", "control", "Mutants caught, control logic")):
    item = report.item(check_name, item_name)
    value, unit, sense, bar = report.measure(check_name, item)
    counted = re.search(r"(\d+) of (\d+) (covered|caught)", item["text"])
    if not counted:
        fail(f"{report.path}: item {check_name} {item_name} gives no count: {item['text']}")
    checklist.row(
        title,
        bar_text(sense, bar, unit),
        f"{with_unit(value, unit)}, {counted[1]} of {counted[2]} {counted[3]}",
        state(judge(value, sense, bar), passed([item])),
        signoff(check_name), signoff_run)

xcheck_counts = []
xcheck_met = True
for mode in XCHECK_MODES:
    log_path = os.path.join(arguments.xcheck, f"{mode}.log")
    log_lines = read_lines(log_path)
    # the last count line is the run's own summary
    counts = None
    for line in log_lines:
        found = re.match(r"^(\d+) passed, (\d+) failed$", line)
        if found:
            counts = found
    if counts is None:
        fail(f"{log_path} has no line with the passed and failed counts")
    xcheck_counts.append(f"{mode} {counts[1]} passed, {counts[2]} failed")
    xcheck_met = xcheck_met and int(counts[2]) == 0 and int(counts[1]) > 0
checklist.row(
    "Four-state simulation, no control output unknown after reset",
    "every check passes",
    "; ".join(xcheck_counts),
    state(xcheck_met),
    "``tests/xcheck/run.sh``", commits["xcheck"])


# Step 3h2: hand-off views

checklist.section("Hand-off views")
manifest_path = arguments.views_manifest
manifest_lines = read_lines(manifest_path)
line_match(manifest_path, manifest_lines, r"^Generated by flow/views_check\.sh from the views of .+; do not edit\.$",
           "the generator's line")
view_files = []
for number, line in enumerate(manifest_lines):
    found = re.match(r"^\s+\* - (fde_chip\S*)$", line)
    if found:
        if number + 3 >= len(manifest_lines):
            fail(f"{manifest_path} line {number + 1}: {found[1]} has no size, checksum or reader")
        size = re.match(r"^\s+- (\d+)$", manifest_lines[number + 1])
        digest = re.match(r"^\s+- ([0-9a-f]{64})$", manifest_lines[number + 2])
        reader = re.match(r"^\s+- (OpenROAD|OpenSTA|KLayout)", manifest_lines[number + 3])
        if not size or not digest or not reader:
            fail(f"{manifest_path} line {number + 1}: {found[1]} has no size, checksum or reader")
        view_files.append((found[1], reader[1]))
readers = sorted({reader for _, reader in view_files})
checklist.row(
    "Hand-off views: GDS, abstract LEF, netlist, SDC per mode, Liberty and SPEF per corner",
    "12 files, each read back by a tool that uses it",
    f"{len(view_files)} files with size and SHA-256, read back by {', '.join(readers)}",
    state(len(view_files) == 12, readers == ["KLayout", "OpenROAD", "OpenSTA"]),
    "``flow/views_check.sh``, manifest", commits["views_manifest"])


# Step 3i: the verdict

checklist.section("Sign-off verdict")
verdict = report.data["verdict"]
not_run = report.data["not_run"]
checklist.row(
    "Sign-off run",
    "SIGNOFF PASS with every group run",
    f"{verdict}; {len(not_run)} groups not run",
    state(verdict == "PASS", not not_run),
    "``signoff run``", signoff_run)


# Step 4: the notes of the sign-off run, each as the command wrote it

signoff_notes = []
for check_name, check in report.data["checks"].items():
    if check.get("status") == "n/a":
        continue
    for note in check.get("notes", []):
        signoff_notes.append((check_name, note))


# Step 5: the document

def cell(text):
    return str(text).replace("\n", " ")


totals = checklist.counts()
lines = [
    f".. Generated by flow/checklist.py from {arguments.run} (sign-off run at commit {arguments.report_commit});",
    "   do not edit, run flow/checklist.py again with the inputs of the table below.",
    "",
    "Sign-off checklist",
    "==================",
    "",
    *textwrap.wrap(f"``fde_chip`` at {arguments.run}: {totals[MET]} items met, {totals[NOT_MET]} not met "
                   f"and {totals[NOT_MEASURED]} not measured. Every figure is read from the input named in "
                   "its row, at the run and commit given there. A bar written with a sign is the "
                   "specification's limit on the figure.", width=78),
    "",
    ".. list-table:: Inputs",
    "   :header-rows: 1",
    "",
    "   * - Input",
    "     - File",
    "     - Run and commit",
]
input_files = {
    "report": [arguments.report],
    "flow": [os.path.join(arguments.flow, "6_final_gds.rpt"), os.path.join(arguments.flow, "logs", "6_final.log")],
    "reports": [clock_path, utilization_path, decap_path, spare_path],
    "chains": [arguments.chains],
    "ir_bist": [ir_path, em_path, sim_path],
    "scan": [arguments.scan],
    "xcheck": [os.path.join(arguments.xcheck, f"{mode}.log") for mode in XCHECK_MODES],
    "liberty_probe": [arguments.liberty_probe],
    "em_mmse": [em_mmse_path],
    "bist": [bist_path],
    "views_manifest": [manifest_path],
    "pinout": [pinout_path],
}
for name, text in inputs:
    lines += [
        f"   * - {text[0].upper() + text[1:]}",
        "     - " + ", ".join(f"``{path}``" for path in input_files[name]),
        f"     - {commits[name]}",
    ]
for path, text in ((arguments.limits, "The specification's limits"),
                   (arguments.settings, "The flow's utilization target"),
                   (arguments.scan_doc, "The plan's scan patterns and test time")):
    lines += [
        f"   * - {text}",
        f"     - ``{path}``",
        "     - the commit of this file",
    ]
lines.append("")

for title, rows in checklist.sections:
    lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Item", "     - Bar", "     - Measured", "     - State", "     - Source",
              "     - Run and commit"]
    for row in rows:
        lines.append(f"   * - {cell(row[0])}")
        for text in row[1:]:
            lines.append(f"     - {cell(text)}")
    lines.append("")

lines += ["Notes of the sign-off run", "-------------------------", "",
          "The sign-off command's notes say what each check left out or estimated.", "",
          ".. list-table::", "   :header-rows: 1", "", "   * - Check", "     - Note"]
for check_name, note in signoff_notes:
    lines += [f"   * - ``{check_name}``", f"     - {cell(note)}"]
lines.append("")

with open(arguments.out, "w", encoding="utf-8") as file:
    file.write("\n".join(lines))
print(f"CHECKLIST {arguments.out}: {totals[MET]} met, {totals[NOT_MET]} not met, "
      f"{totals[NOT_MEASURED]} not measured")
