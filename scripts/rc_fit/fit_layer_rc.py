import argparse
import random
import re

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sample", type=int, default=4000)
parser.add_argument("--min-length", type=float, default=20.0)
args = parser.parse_args()

# EXTRACTED TOTALS
name_map = {}
totals = {}
with open(args.spef) as handle:
    section = None
    net = None
    for line in handle:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match:
                name_map[match.group(1)] = match.group(2).replace("\\", "")
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            net = name_map.get(fields[1], fields[1])
            totals[net] = [float(fields[2]), 0.0]
            section = "net"
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*END"):
            section = None
            continue
        if section == "res":
            fields = line.split()
            if len(fields) >= 4:
                totals[net][1] += float(fields[3])
if not totals:
    raise SystemExit(f"{args.spef}: no net read")

# ROUTED LENGTH BY LAYER
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
rows = []
names = []
nets = [net for net in block.getNets() if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getWire()]
random.seed(1)
random.shuffle(nets)
for net in nets:
    name = net.getName().replace("\\", "")
    if name not in totals:
        continue
    lengths = dict.fromkeys(layers, 0.0)
    path = odb.dbWirePathItr()
    path.begin(net.getWire())
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path.getNextPath(wire_path):
        while path.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in lengths:
                lengths[layer] += max(box.getDX(), box.getDY()) / dbu
    if sum(lengths.values()) < args.min_length:
        continue
    rows.append([lengths[layer] for layer in layers])
    names.append(name)
    if len(rows) >= args.sample:
        break

# FIT
matrix = numpy.array(rows)
capacitance = numpy.array([totals[name][0] * 1000.0 for name in names])  # fF
resistance = numpy.array([totals[name][1] for name in names])  # ohm
print(f"{len(rows)} nets of {args.min_length} um and more, {matrix.sum():.0f} um of wire")
print("share of length: " + ", ".join(f"{layer} {share:.1%}" for layer, share in zip(layers, matrix.sum(axis=0) / matrix.sum())))
for label, target, unit in (("resistance", resistance, "ohm/um"), ("capacitance", capacitance, "fF/um")):
    fit, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ fit
    error = numpy.median(numpy.abs(predicted - target) / target)
    print(f"{label} ({unit}): " + ", ".join(f"{layer} {value:.4g}" for layer, value in zip(layers, fit)) + f"; median error {error:.1%}")
