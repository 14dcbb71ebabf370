"""Compare two levels' cell power tables written by make power-units-LEVEL.

usage: power_compare.py BEFORE.csv AFTER.csv [TILE_UM]

Prints each table's total, the power of the hit ingress units' edge product registers,
and the tiles of TILE_UM (250 by default) whose power rose most. An analysis of the drop
(record D2), not a check; it stops on a row it can't read.
"""
import csv
import sys
from collections import defaultdict


def load(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["cell", "master", "x_um", "y_um", "power_w"]:
            sys.exit(f"{path}: not a cell power table: {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["cell"], float(row["x_um"]), float(row["y_um"]), float(row["power_w"])))
            except (TypeError, ValueError):
                sys.exit(f"{path} line {number} can't be read: {row}")
    if not rows:
        sys.exit(f"{path} has no cell")
    return rows


def product_register(name):
    return name.startswith("u_ingress") and ("_edge.x_ey" in name or "_edge.y_ex" in name)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    tile = float(sys.argv[3]) if len(sys.argv) == 4 else 250.0
    tables = [load(path) for path in sys.argv[1:3]]
    tiles = []
    for path, rows in zip(sys.argv[1:3], tables):
        total = sum(row[3] for row in rows)
        products = [row for row in rows if product_register(row[0])]
        print(f"{path}: {len(rows)} cells, {1e3 * total:.2f} mW; "
              f"{len(products)} edge product registers, {1e3 * sum(row[3] for row in products):.2f} mW")
        by_tile = defaultdict(float)
        for _, x, y, power in rows:
            by_tile[(int(x // tile), int(y // tile))] += power
        tiles.append(by_tile)
    rises = sorted(((tiles[1][key] - tiles[0][key], key) for key in set(tiles[0]) | set(tiles[1])), reverse=True)
    print(f"tiles of {tile:g} um with the largest rise: x and y from, mW before, after, rise")
    for rise, (column, row) in rises[:8]:
        print(f"  {column * tile:7.0f} {row * tile:7.0f} {1e3 * tiles[0][(column, row)]:8.2f} "
              f"{1e3 * tiles[1][(column, row)]:8.2f} {1e3 * rise:+8.2f}")


if __name__ == "__main__":
    main()
