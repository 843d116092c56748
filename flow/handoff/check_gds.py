import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


class GdsError(Exception):
    pass


def outline(lef, name):
    text = Path(lef).read_text()
    match = re.search(rf"MACRO {re.escape(name)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        raise GdsError(f"{lef} has no SIZE for {name}")
    return float(match[1]), float(match[2])


def top_cell(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise GdsError(f"{path}: top cells are {tops}, expected {name}")
    return layout.cell(name)


# A cell's own shapes by layer, its instances by child, and its outline, for every cell below it. Shapes are
# kept with their counts, because a stream merge adds a second definition of a cell name to the first, and a cell
# that two inputs define alike would otherwise look unchanged. A cell that holds one shape more than once is also
# counted apart.
def structure(layout, cell):
    found = {}
    repeated = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        shapes = {}
        twice = False
        for layer in layout.layer_indexes():
            drawn = sorted(shape.to_s() for shape in child.shapes(layer).each())
            if drawn:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = tuple(drawn)
                twice = twice or len(drawn) > len(set(drawn))
        repeated += twice
        instances = {}
        for instance in child.each_inst():
            key = layout.cell(instance.cell_index).name
            instances[key] = instances.get(key, 0) + instance.size()
        found[child.name] = (shapes, instances, child.dbbox().to_s())
    return found, repeated


def check(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = top_cell(layout, args.gds, args.top)
    width, height = outline(args.lef, args.top)
    box = top.dbbox()
    if box.empty() or box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        raise GdsError(f"{args.gds}: drawn extent {box} leaves the abstract's {width} x {height} um")
    print(f"gds: {args.gds}, top cell {args.top}, extent {box}, inside the abstract's {width} x {height} um")

    # The SRAM has no layout in the kit, so its cell may be empty. No other cell may be.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    unexpected = [name for name in empty if name not in args.empty]
    if unexpected:
        raise GdsError(f"{args.gds}: {len(unexpected)} empty cells, first {unexpected[0]}")
    shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    print(f"gds: {layout.cells()} cells, {shapes} shapes, empty cells: {', '.join(empty) or 'none'}")

    if args.block:
        name, block_gds, count = args.block
        placed = sum(instance.size() for instance in top.each_inst() if layout.cell(instance.cell_index).name == name)
        if placed != int(count):
            raise GdsError(f"{args.gds}: {placed} placements of {name}, expected {count}")
        block_layout = db.Layout()
        block_layout.read(block_gds)
        block = top_cell(block_layout, block_gds, name)
        merged = layout.cell(name)
        expected, block_repeated = structure(block_layout, block)
        found, repeated = structure(layout, merged)
        differ = sorted(cell for cell in set(expected) | set(found) if expected.get(cell) != found.get(cell))
        if differ:
            first = differ[0]
            here, there = (sum(map(len, cells[first][0].values())) if first in cells else 0 for cells in (found, expected))
            raise GdsError(f"{args.gds}: {len(differ)} cells below {name} differ from {block_gds}, first {first} "
                           f"with {here} shapes here and {there} there")
        print(f"gds: {placed} placements of {name}, whose {len(found)} cells equal those of {block_gds}")
        print(f"gds: cells below {name} that hold a shape more than once: {repeated} here, {block_repeated} in {block_gds}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    parser.add_argument("--block", nargs=3, metavar=("NAME", "GDS", "COUNT"))
    args = parser.parse_args()
    try:
        check(args)
    except (GdsError, RuntimeError, OSError) as error:
        print(f"gds: {error}", file=sys.stderr)
        return 1
    print(f"gds: {args.top} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
