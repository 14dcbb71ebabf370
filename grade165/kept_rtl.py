"""Writes release 1.3's RTL with the three changes of release 1.4 that keep every register: the
configuration registers clocked in every cycle (sector_engine.sv, taken whole), the z line as
two signs (test_lane.sv, its z-line blocks alone) and the skid buffer's entries each behind a
gate of its own (skid_buffer.sv, taken whole). Fails where release 1.4 differs from release
1.3 in these three files in any other way, or where the result differs from release 1.3 in
any other place.

usage: kept_rtl.py RELEASE_1.3_RTL RELEASE_1.4_RTL OUT"""
import difflib
import re
import shutil
import sys
from pathlib import Path

before_dir, after_dir, out_dir = (Path(arg) for arg in sys.argv[1:4])
GATED = "sector_engine.sv"
LANE = "test_lane.sv"
SKID = "skid_buffer.sv"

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


# the skid buffer's entries, their gates and their read, each line in one of these forms; a
# gate's enable or write select may name only the write's own signals, and the read only head
# and the entries
SKID_LINES = [r"logic \[WIDTH-1:0\] (?P<entry>entry) \[2\];", r"logic \[WIDTH-1:0\] (?P<entry>entry_\w+);",
              r"logic \w+_clk;", r"wire (?P<write>write_\w+) = (?P<expression>.+);",
              r"assign out_data = (?P<read>.+);"]
SKID_GATE = r"clock_gate u_\w*gate \("
SKID_GATE_LINES = [r"\.clk,", r"\.enable\((?P<expression>.+)\),", r"\.test_enable\(scan_en\),", r"\.gated_clk\(\w+_clk\)"]
SKID_WRITE = r"always_ff @\(posedge \w+_clk\) begin"
SKID_WRITE_LINES = [r"if \(take\) begin", r"entry\[head \^ count\[0\]\] <= in_data;", r"entry_\w+ <= in_data;", r"end"]
SKID_WRITE_NAMES = {"take", "head", "count", "rst_n"}


def identifiers(expression):
    expression = re.sub(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+", "", expression)
    return set(re.findall(r"\b[A-Za-z_]\w*\b", expression))


def skid_parts(lines, label):
    """the skid buffer's lines apart from its entries and gates, and those lines themselves"""
    rest = []
    entries = []
    expressions = []
    reads = []
    writes = set()
    stored = set()
    lines = code(lines)
    position = 0
    while position < len(lines):
        line = lines[position]
        if re.fullmatch(SKID_GATE, line) or re.fullmatch(SKID_WRITE, line):
            gate = re.fullmatch(SKID_GATE, line) is not None
            allowed = SKID_GATE_LINES if gate else SKID_WRITE_LINES
            depth = 1
            part = [line]
            while depth > 0:
                position += 1
                if position == len(lines):
                    fail(f"{label}: '{line}' is not closed")
                inner = lines[position]
                part.append(inner)
                if gate and inner == ");":
                    depth = 0
                    continue
                if not gate:
                    depth += inner.endswith(" begin") - (inner == "end")
                    if depth == 0:
                        continue
                found = [re.fullmatch(pattern, inner) for pattern in allowed]
                found = [match for match in found if match]
                if not found:
                    fail(f"{label}: '{inner}' in '{line}' is not part of an entry or its gate")
                if "expression" in found[0].groupdict():
                    expressions.append(found[0]["expression"])
                if not gate and "<=" in inner:
                    stored.add(inner.split()[0].split("[")[0])
            entries += part
        else:
            found = [match for match in (re.fullmatch(pattern, line) for pattern in SKID_LINES) if match]
            if not found:
                rest.append(line)
            else:
                groups = found[0].groupdict()
                if groups.get("expression"):
                    expressions.append(groups["expression"])
                if groups.get("read"):
                    reads.append(groups["read"])
                if groups.get("write"):
                    writes.add(groups["write"])
                entries.append(line)
        position += 1

    declared = {match["entry"] for match in (re.fullmatch(SKID_LINES[0], line) or re.fullmatch(SKID_LINES[1], line) for line in entries) if match}
    if not declared or stored != declared:
        fail(f"{label}: the entries declared ({sorted(declared)}) are not those written ({sorted(stored)})")
    for expression in expressions:
        if not identifiers(expression) <= SKID_WRITE_NAMES | writes:
            fail(f"{label}: a gate or write '{expression}' names more than the write's signals")
    if len(reads) != 1 or not identifiers(reads[0]) <= {"head"} | declared:
        fail(f"{label}: the read of the entries {reads} names more than head and the entries")
    return rest, entries


def lines_text(start, end):
    return f"{start + 1}" if end == start + 1 else f"{start + 1}-{end}"


def read(folder, name):
    return (folder / name).read_text().splitlines(keepends=True)


names = sorted(path.name for path in before_dir.glob("*.sv"))
if not names or names != sorted(path.name for path in after_dir.glob("*.sv")):
    fail(f"{before_dir} and {after_dir} do not hold the same sources")
for name in (GATED, LANE, SKID):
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

# skid_buffer.sv: its entries and their gates alone
before = read(before_dir, SKID)
after = read(after_dir, SKID)
before_rest, before_entries = skid_parts(before, f"{SKID} of release 1.3")
after_rest, after_entries = skid_parts(after, f"{SKID} of release 1.4")
if before_rest != after_rest:
    changed = [line for line in difflib.unified_diff(before_rest, after_rest, lineterm="", n=0) if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    fail(f"{SKID} differs in more than the entries and their gates: {changed}")
changes = blocks(before, after)
print(f"kept_rtl: {SKID} whole from release 1.4, lines {', '.join(lines_text(start, end) for start, end, _, _ in changes)} "
      f"of release 1.3 changed (entries and their gates, {len(before_entries)} lines against {len(after_entries)})")

# the result
if out_dir.exists():
    shutil.rmtree(out_dir)
out_dir.mkdir(parents=True)
for name in names:
    shutil.copyfile(before_dir / name, out_dir / name)
shutil.copyfile(after_dir / GATED, out_dir / GATED)
shutil.copyfile(after_dir / SKID, out_dir / SKID)
(out_dir / LANE).write_text("".join(lane))

# read back: only the three files differ from release 1.3, the gate file and the skid buffer
# are release 1.4's, and the lane differs from release 1.3 in the z line alone and from
# release 1.4 in the compare stage alone
for name in names:
    result = read(out_dir, name)
    if name in (GATED, SKID):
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
print(f"kept_rtl: {out_dir} holds release 1.3's {len(names)} sources with these three changes alone")
