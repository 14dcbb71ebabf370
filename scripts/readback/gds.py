import re
import sys

import klayout.db as db

# the kit's bit-cell kit cells that its SRAM stream leaves empty
ALLOWED_EMPTY = re.compile(
    r"^RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

failures = []


def miss(message):
    failures.append(message)
    print("MISS " + message)


def read_tcl_list(text):
    """Splits one line of Tcl list words, with braces, as layout.tcl writes them."""
    words, depth, word, started = [], 0, "", False
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if started or word:
                words.append(word)
            word, started = "", False
        else:
            word += char
            started = True
    if started or word:
        words.append(word)
    return words


def read_facts(path):
    facts = {"pins": []}
    with open(path) as channel:
        for line in channel:
            words = read_tcl_list(line.strip())
            if not words:
                continue
            if words[0] == "die":
                facts["die"] = (float(words[1]), float(words[2]))
            elif words[0] == "layers":
                facts["layers"] = read_tcl_list(words[1])
            elif words[0] == "instances":
                facts["instances"] = (int(words[1]), int(words[2]))
            elif words[0] == "pin":
                boxes = [read_tcl_list(item) for item in read_tcl_list(words[3])]
                facts["pins"].append((words[1], words[2], boxes))
            else:
                raise ValueError("%s: line can't be read: %s" % (path, line.strip()))
    for key in ("die", "layers"):
        if key not in facts:
            raise ValueError("%s has no %s line" % (path, key))
    return facts


def read_map(path):
    drawing, pins, labels, die = {}, {}, {}, None
    with open(path) as channel:
        for line in channel:
            fields = line.split("#")[0].split()
            if len(fields) != 4:
                continue
            name, purposes, number, datatype = fields[0], set(fields[1].split(",")), int(fields[2]), int(fields[3])
            if name == "NAME":
                labels[fields[1].split("/")[0]] = (number, datatype)
            elif name == "DIEAREA":
                die = (number, datatype)
            elif "NET" in purposes:
                drawing[name] = (number, datatype)
            elif purposes == {"PIN", "LEFPIN"}:
                pins[name] = (number, datatype)
    return drawing, pins, labels, die


def cell_signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes["%d/%d" % (info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return (shapes, children, str(cell.bbox()))


def tree_signatures(layout, top):
    return {layout.cell(index).name: cell_signature(layout, layout.cell(index))
            for index in [top.cell_index()] + list(top.called_cells())}


def main(level, gds_file, facts_file, map_file, partitions):
    facts = read_facts(facts_file)
    drawing, pins, labels, die_layer = read_map(map_file)
    layout = db.Layout()
    layout.read(gds_file)
    units = 1.0 / layout.dbu

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        miss("top cells %s, expected %s alone" % (tops, level))
        return
    top = layout.top_cell()

    width, height = facts["die"]
    die = db.Box(0, 0, round(width * units), round(height * units))
    if top.bbox() != die:
        miss("top cell spans %s, the die %s" % (top.bbox(), die))
    else:
        print("ok   top cell %s spans the die, %.3f x %.3f um" % (level, width, height))
    if die_layer is None or db.Box(die) not in [shape.box for shape in top.shapes(layout.layer(*die_layer)).each()]:
        miss("no die outline on %s" % (die_layer,))

    for layer in facts["layers"]:
        if layer not in drawing:
            miss("the layer map has no drawing layer for %s" % layer)
        elif top.shapes(layout.layer(*drawing[layer])).is_empty():
            miss("the database draws on %s, the stream's top cell has nothing on %d/%d" % ((layer,) + drawing[layer]))
    print("ok   layers of the database in the stream: %s" % " ".join(facts["layers"]))

    pin_count = 0
    for name, kind, boxes in facts["pins"]:
        labelled = False
        for layer, xmin, ymin, xmax, ymax in boxes:
            wanted = db.Box(round(float(xmin) * units), round(float(ymin) * units),
                            round(float(xmax) * units), round(float(ymax) * units))
            if layer not in pins or layer not in labels:
                miss("the layer map has no pin layer for %s" % layer)
                continue
            found = [shape.box for shape in top.shapes(layout.layer(*pins[layer])).each_overlapping(wanted)
                     if shape.is_box()]
            if wanted not in found:
                miss("pin %s has no shape %s on %d/%d" % ((name, wanted) + pins[layer]))
            for text in top.shapes(layout.layer(*labels[layer])).each_touching(wanted):
                if text.is_text() and text.text_string == name:
                    labelled = True
        if not labelled:
            miss("pin %s has no label on its shapes" % name)
        pin_count += 1
    print("ok   %d pins checked for shape and label" % pin_count)

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and not ALLOWED_EMPTY.match(layout.cell(index).name))
    if empty:
        miss("cells without layout: " + " ".join(empty))
    else:
        print("ok   every cell of %d has layout, the kit's bit-cell kit aside" % (len(list(top.called_cells())) + 1))

    # the partition's stream, merged in
    for partition_file in partitions:
        partition = db.Layout()
        partition.read(partition_file)
        if len(partition.top_cells()) != 1:
            miss("%s has %d top cells" % (partition_file, len(partition.top_cells())))
            continue
        partition_top = partition.top_cell()
        if layout.cell(partition_top.name) is None:
            miss("%s holds no cell %s" % (gds_file, partition_top.name))
            continue
        merged = tree_signatures(layout, layout.cell(partition_top.name))
        own = tree_signatures(partition, partition_top)
        differ = sorted(name for name in set(merged) | set(own) if merged.get(name) != own.get(name))
        if differ:
            miss("%s in %s differs from %s in %d cells: %s" % (partition_top.name, gds_file, partition_file,
                                                               len(differ), " ".join(differ[:10])))
        else:
            print("ok   %s merged in, %d cells equal to %s" % (partition_top.name, len(own), partition_file))


if __name__ == "__main__":
    if len(sys.argv) < 5:
        print("MISS usage: gds.py LEVEL GDS FACTS MAP [PARTITION_GDS ...]")
        print("FAIL readback stream")
        sys.exit(1)
    try:
        main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    except Exception as error:
        miss("%s: %s" % (type(error).__name__, error))
    if failures:
        print("FAIL readback stream %s: %d misses" % (sys.argv[1], len(failures)))
        sys.exit(1)
    print("PASS readback stream %s" % sys.argv[1])
