"""Writes release 1.3's RTL with the two changes of release 1.4 that keep every register: the
configuration registers clocked in every cycle (sector_engine.sv, taken whole) and the z line
as two signs (test_lane.sv, its z-line blocks alone). Fails where release 1.4 differs from
release 1.3 in these two files in any other way, or where the result differs from release 1.3
in any other place.

usage: kept_rtl.py RELEASE_1.3_RTL RELEASE_1.4_RTL OUT"""
import difflib
import re
import shutil
import sys
from pathlib import Path

before_dir, after_dir, out_dir = (Path(arg) for arg in sys.argv[1:4])
GATED = "sector_engine.sv"
LANE = "test_lane.sv"

# the configuration gate as release 1.3 writes it, and the register block's new clock
GATE_LINES = [r"logic config_clk;", r"clock_gate u_config_gate \(", r"\.clk\(clk_core\),", r"\.enable\(.+\),",
              r"\.test_enable\(scan_en\),", r"\.gated_clk\(config_clk\)", r"\);",
              r"always_ff @\(posedge config_clk\) begin"]
UNGATED_LINES = ["always_ff @(posedge clk_core) begin"]

# names of the z line, and of the sum and compare stage that stays as in release 1.3
Z_LINE = re.compile(r"\b(z_diff|z_size|z_above|z_below|Z_BOUND_W)\b|^part_z_ok <=")
COMPARE = re.compile(r"\b(det|det_z_ok|det_size|above|below|BOUND_W)\b|^match <=|^end$|^always_ff @\(posedge clk\) begin$")


def fail(text):
    sys.exit(f"kept_rtl: FAIL {text}")


def code(lines):
    kept = [line.split("//")[0].strip() for line in lines]
    return [line for line in kept if line]


def blocks(before, after):
    matcher = difflib.SequenceMatcher(a=before, b=after, autojunk=False)
    return [(start, end, new_start, new_end) for tag, start, end, new_start, new_end in matcher.get_opcodes() if tag != "equal"]


def kind(before, after, block):
    start, end, new_start, new_end = block
    lines = code(before[start:end] + after[new_start:new_end])
    z_line = [line for line in lines if Z_LINE.search(line)]
    compare = [line for line in lines if COMPARE.search(line)]
    if lines and len(z_line) == len(lines) and not compare:
        return "z line"
    if lines and len(compare) == len(lines) and not z_line:
        return "compare"
    return None


def lines_text(start, end):
    return f"{start + 1}" if end == start + 1 else f"{start + 1}-{end}"


def read(folder, name):
    return (folder / name).read_text().splitlines(keepends=True)


names = sorted(path.name for path in before_dir.glob("*.sv"))
if not names or names != sorted(path.name for path in after_dir.glob("*.sv")):
    fail(f"{before_dir} and {after_dir} do not hold the same sources")
for name in (GATED, LANE):
    if name not in names:
        fail(f"{name} is missing")

# sector_engine.sv: one change, the gate
before = read(before_dir, GATED)
after = read(after_dir, GATED)
changes = blocks(before, after)
if len(changes) != 1:
    fail(f"{GATED} differs in {len(changes)} places, not in the configuration gate alone")
start, end, new_start, new_end = changes[0]
removed = code(before[start:end])
added = code(after[new_start:new_end])
if len(removed) != len(GATE_LINES) or not all(re.fullmatch(pattern, line) for pattern, line in zip(GATE_LINES, removed)):
    fail(f"{GATED} lines {start + 1}-{end} of release 1.3 are not the configuration gate: {removed}")
if added != UNGATED_LINES:
    fail(f"{GATED} adds {added}, not the register block on clk_core alone")
print(f"kept_rtl: {GATED} whole from release 1.4, lines {start + 1}-{end} of release 1.3 changed (configuration gate)")

# test_lane.sv: the z-line blocks, each change classed by the names it touches
before = read(before_dir, LANE)
after = read(after_dir, LANE)
lane = []
position = 0
applied = []
left_out = []
for block in blocks(before, after):
    start, end, new_start, new_end = block
    found = kind(before, after, block)
    if found is None:
        fail(f"{LANE} lines {start + 1}-{end} of release 1.3 are neither the z line nor the compare stage")
    lane += before[position:start]
    if found == "z line":
        lane += after[new_start:new_end]
        applied.append(lines_text(start, end))
    else:
        lane += before[start:end]
        left_out.append(lines_text(start, end))
    position = end
lane += before[position:]
if not any(line.startswith("part_z_ok <=") for line in code(lane)):
    fail(f"{LANE} has no part_z_ok register in the result")
print(f"kept_rtl: {LANE} z line from release 1.4 at lines {', '.join(applied)} of release 1.3; "
      f"sum and compare stage of release 1.3 kept at lines {', '.join(left_out)}")

# the result
if out_dir.exists():
    shutil.rmtree(out_dir)
out_dir.mkdir(parents=True)
for name in names:
    shutil.copyfile(before_dir / name, out_dir / name)
shutil.copyfile(after_dir / GATED, out_dir / GATED)
(out_dir / LANE).write_text("".join(lane))

# read back: only the two files differ from release 1.3, the gate file is release 1.4's, and
# the lane differs from release 1.3 in the z line alone and from release 1.4 in the compare
# stage alone
for name in names:
    result = read(out_dir, name)
    if name == GATED:
        if result != read(after_dir, name):
            fail(f"{out_dir / name} is not release 1.4's")
    elif name == LANE:
        for reference, expected in ((before_dir, "z line"), (after_dir, "compare")):
            other = read(reference, name)
            changes = blocks(other, result)
            if not changes or any(kind(other, result, block) != expected for block in changes):
                fail(f"{out_dir / name} against {reference / name} differs in more than the {expected}")
    elif result != read(before_dir, name):
        fail(f"{out_dir / name} is not release 1.3's")
print(f"kept_rtl: {out_dir} holds release 1.3's {len(names)} sources with these two changes alone")
