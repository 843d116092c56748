import sys

import klayout.db as db

gds, top_name, margin, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

# GDS LAYERS
metals = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}
cuts = {"V1": 21, "V2": 25, "V3": 35, "V4": 45}
pin_purpose = 251

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{gds} has no cell {top_name}")
dbu = layout.dbu
outline = top.bbox()
step = int(round(margin / dbu))
inner = db.Box(outline.left + step, outline.bottom + step, outline.right - step, outline.top - step)
ring = db.Region(outline) - db.Region(inner)


def drawn(number, purpose=0):
    index = layout.find_layer(number, purpose)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


# The pin's own area is left open, and so is a stretch of its track beyond each end, so that no obstruction
# touches a pin. An obstruction that abuts a pin left the top's router no access point on it (DRT-0073).
pin_end_margin = int(round(0.05 / dbu))


def pin_keepout(number):
    keepout = db.Region()
    for pin in drawn(number, pin_purpose).each():
        box = pin.bbox()
        if box.width() >= box.height():
            keepout.insert(box.enlarged(pin_end_margin, 0))
        else:
            keepout.insert(box.enlarged(0, pin_end_margin))
    return keepout


# EDGE RING
# Every drawn shape of the ring is written as an obstruction, except the pins' own area on their layer, which
# the top must reach. Cuts are kept as they are, so that the top's vias keep their spacing to the partition's.
count = 0
with open(out, "w") as handle:
    for name, number in {**metals, **cuts}.items():
        shapes = drawn(number) & ring
        if name in metals:
            shapes -= pin_keepout(number)
        for polygon in shapes.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = polygon.bbox()
            if not polygon.is_box():
                sys.exit(f"{name}: a ring shape at {box} is not a rectangle")
            handle.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
            count += 1
if count == 0:
    sys.exit("no drawn shape lies in the edge ring")
print(f"ring shapes: {count} rectangles within {margin} um of the outline")
