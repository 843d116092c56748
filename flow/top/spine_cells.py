"""Writes the kit's standard cells that the partition's stream does not bring, as one GDS for the top's stream.

The top's stream reads the kit's GDS and the partition's GDS into one layout, and reading a file merges its cells
into cells of the same name. The partition's stream brings the kit cells that it uses, so every one of those
held each shape twice in the top's stream (86 of the 91 cells under the partition in the hand-off check of
run 34). With the partition's cells taken out of the kit's files here, each cell comes from one file only. The output is a run-time file in the build folder.

Usage: python spine_cells.py OUTPUT PARTITION_GDS KIT_GDS...
"""
import sys

import klayout.db as db


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    output, partition_gds, kit_files = argv[0], argv[1], argv[2:]
    partition = db.Layout()
    partition.read(partition_gds)
    taken = {cell.name for cell in partition.each_cell()}

    kit = db.Layout()
    for name in kit_files:
        kit.read(name)
    if kit.dbu != partition.dbu:
        sys.exit(f"spine cells: the kit's unit {kit.dbu} differs from the partition stream's {partition.dbu}")
    shared = [cell.cell_index() for cell in kit.each_cell() if cell.name in taken]
    total = len(list(kit.each_cell()))
    kit.delete_cells(shared)
    left = len(list(kit.each_cell()))
    if not shared or left != total - len(shared):
        sys.exit(f"spine cells: {len(shared)} of {total} kit cells were found in the partition's stream, {left} left")
    kit.write(output)
    print(f"spine cells: {left} kit cells written, {len(shared)} left to the partition's stream")


if __name__ == "__main__":
    main(sys.argv[1:])
