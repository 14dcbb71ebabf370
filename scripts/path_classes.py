"""Group the endpoints of scripts/path_classes.tcl's reports by class, and print an rst
table of each run: count of failing endpoints, worst slack, and what the worst path of
the class spends its time on. A report that cannot be read in full fails the run."""
import re
import sys
from pathlib import Path

# classes in order of test; the first whose start and end patterns match wins
CLASSES = [
    ("sram read", r"u_sram\.u_macro", r".*"),
    ("sram pins", r".*", r"u_sram\.u_macro"),
    ("coefficient sums", r"u_pair_coeff\.", r"u_pair_coeff\.|\.load_|u_lane\.shadow"),
    ("lane products and sums", r".*", r"u_lane\.(part|det|match)"),
    ("outer broadcast", r"u_bcast\.", r"u_bcast\.|bcast_copy"),
    ("top inputs", r"^(hit|trig)\d*_", r".*"),
    ("collector and roi output", r"(u_collect|u_roi|roi_)", r"(u_collect|u_roi|^roi_)"),
    ("axi4-lite and cfg_clk", r"(s_axi|u_regs|u_cfg|cfg_)", r".*"),
    ("axi4-lite and cfg_clk", r".*", r"(s_axi|u_regs|u_cfg|cfg_)"),
    ("reset", r"(u_reset|rst_)", r".*"),
    ("scan", r"scan_", r".*"),
    ("scan", r".*", r"scan_"),
    ("pair generation and match queue", r"(u_pair_gen|u_arb|u_ctrl)\.", r"(u_pair_gen|u_arb|u_ctrl)\."),
    ("bank fill counters", r".*", r"u_banks\.(pair_count|count)"),
    ("ingress overlap edges", r".*", r"u_ingress\d\.g_(left|right)_edge"),
    ("collector chain", r".*", r"u_stage\d\."),
]

HEADER = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (\S+)")
SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")
CRPR = re.compile(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism")
EDGE = re.compile(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)")
POINT = re.compile(r"^\s*(\d+)?\s+(-?[0-9.]+)\s+(-?[0-9.]+) ([\^v]) (\S+) \((\S+)\)")


def read_paths(path):
    """Every path of each side (max, min) of one report."""
    text = Path(path).read_text()
    if "=== max" not in text or "=== min" not in text:
        sys.exit(f"FAIL path classes: {path} lacks a side")
    sides = {}
    for side in ("max", "min"):
        part = text.split(f"=== {side}")[1].split("=== ")[0]
        paths = []
        for block in part.split("\nStartpoint: ")[1:]:
            block = "Startpoint: " + block
            lines = block.splitlines()
            start = HEADER.match(lines[0])
            end = ENDPOINT.match(lines[1]) if len(lines) > 1 else None
            slack = [SLACK.match(line) for line in lines]
            slack = [match for match in slack if match]
            if not start or not end or not slack:
                sys.exit(f"FAIL path classes: unreadable path in {path}: {lines[0]}")
            group = next((GROUP.match(line).group(1) for line in lines if GROUP.match(line)), "")
            paths.append(describe(start.group(1), end.group(1), group, float(slack[0].group(1)), lines))
        sides[side] = paths
    return sides


def describe(start, end, group, slack, lines):
    """Launch and capture clock arrivals, cells and wire delay of the data path."""
    points = []
    credit = sum(float(CRPR.match(line).group(1)) for line in lines if CRPR.match(line))
    edges = [float(EDGE.match(line).group(2)) for line in lines if EDGE.match(line)]
    for line in lines:
        match = POINT.match(line)
        if match:
            fanout, delay, time, _, pin, cell = match.groups()
            points.append((int(fanout) if fanout else None, float(delay), float(time), pin, cell))
    clock_pins = ("/CLK", "/A_CLK")
    starts = [i for i, point in enumerate(points) if point[3] in [start + pin for pin in clock_pins]]
    ends = [i for i, point in enumerate(points) if point[3] in [end + pin for pin in clock_pins]]
    launch = capture = None
    first = 0
    if starts:
        first = starts[0] + 1
        launch = points[starts[0]][2] - (edges[0] if edges else 0.0)
    if ends and ends[-1] >= first:
        # the common part of both clock paths counts once
        capture = points[ends[-1]][2] - (edges[-1] if len(edges) > 1 else 0.0) + abs(credit)
    # the data path ends at the endpoint's data pin, ahead of the capture clock path
    data_end = next((i + 1 for i in range(first, len(points))
                     if points[i][3] == end or points[i][3].startswith(end + "/")), len(points))
    data = points[first:data_end]
    cells = [point for point in data if point[0] is not None]
    wires = [point for point in data if point[0] is None]
    return {
        "start": start, "end": end, "group": group, "slack": slack,
        "launch": launch, "capture": capture,
        "cells": len(cells), "cell_delay": sum(point[1] for point in cells),
        "wire_delay": sum(point[1] for point in wires),
        "fanout": max((point[0] for point in cells), default=0),
    }


def classify(path):
    for name, start, end in CLASSES:
        if re.search(start, path["start"]) and re.search(end, path["end"]):
            return name
    return "other"


def cause(path):
    if path["launch"] is not None and path["capture"] is not None and path["launch"] - path["capture"] > 0.25:
        return "clock"
    if path["fanout"] > 12:
        return "fanout"
    if path["wire_delay"] > 0.4 * max(path["cell_delay"], 1e-9):
        return "wire"
    return "logic depth"


def brief(reports):
    """One line a class: failing endpoints, those in the window, worst slack and its path."""
    for report in reports:
        sides = read_paths(report)
        for side, check in (("max", "setup"), ("min", "hold")):
            groups = {}
            for path in sides[side]:
                groups.setdefault(classify(path), []).append(path)
            for name, paths in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
                worst = min(paths, key=lambda p: p["slack"])
                print(f"{report.stem} {check} {name:26s} failing {sum(p['slack'] < 0 for p in paths):5d} "
                      f"window {len(paths):5d} worst {worst['slack']:+.3f} {cause(worst):11s} "
                      f"{worst['start']} to {worst['end']}")


def main():
    arguments = sys.argv[1:]
    short = arguments[:1] == ["--brief"]
    if short:
        arguments = arguments[1:]
    folder = Path(arguments[0])
    period = float(arguments[1])
    reports = sorted(folder.glob("*.rpt"))
    if not reports:
        sys.exit(f"FAIL path classes: no reports in {folder}")
    if short:
        brief(reports)
        return
    print("Path classes at the grade's clocks")
    print("==================================\n")
    print(f"Generated by scripts/path_classes.py from the reports of scripts/path_classes.tcl in {folder}.")
    print(f"Setup lists endpoints within 0.6 ns of failing, hold within 0.05 ns; clk_core at {period:.3f} ns.\n")
    for report in reports:
        sides = read_paths(report)
        title = report.stem.replace("_", " ")
        print(title)
        print("-" * len(title) + "\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - check\n     - class\n     - failing\n     - within window\n     - worst slack (ns)"
              "\n     - cells\n     - cell / wire delay (ns)\n     - fanout\n     - launch - capture (ns)"
              "\n     - cause\n     - worst path")
        for side, check in (("max", "setup"), ("min", "hold")):
            groups = {}
            for path in sides[side]:
                groups.setdefault(classify(path), []).append(path)
            for name, paths in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
                worst = min(paths, key=lambda p: p["slack"])
                skew = ("%.3f" % (worst["launch"] - worst["capture"])
                        if worst["launch"] is not None and worst["capture"] is not None else "port")
                print(f"   * - {check}\n     - {name}\n     - {sum(p['slack'] < 0 for p in paths)}"
                      f"\n     - {len(paths)}\n     - {worst['slack']:+.3f}\n     - {worst['cells']}"
                      f"\n     - {worst['cell_delay']:.3f} / {worst['wire_delay']:.3f}\n     - {worst['fanout']}"
                      f"\n     - {skew}\n     - {cause(worst)}"
                      f"\n     - ``{worst['start']}`` to ``{worst['end']}``")
        print()


if __name__ == "__main__":
    main()
