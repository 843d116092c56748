import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


class CoverError(Exception):
    pass


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def read_straps(path):
    straps = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise CoverError(f"{path}:{number}: strap line not understood: {line}")
        net, layer = fields[0], fields[1]
        box = tuple(round(float(value), 4) for value in fields[2:])
        straps.setdefault(net, []).append((layer, box, " ".join(fields[2:])))
    if not straps:
        raise CoverError(f"{path} lists no supply straps")
    return straps


def cover(args):
    lines = Path(args.lef).read_text().splitlines()
    size = next((re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line) for line in lines if "SIZE" in line), None)
    if not size:
        raise CoverError(f"{args.lef} has no SIZE")
    width, height = float(size[1]), float(size[2])
    inner = (args.margin, args.margin, width - args.margin, height - args.margin)

    # SIGNAL PINS
    pins = {}
    section = ""
    use = ""
    layer = ""
    for line in lines:
        if re.match(r"^\s*PIN\s", line):
            section, use = "pin", ""
        elif re.match(r"^\s*OBS\s*$", line):
            section = "obs"
        elif section == "pin" and (match := re.match(r"^\s*USE\s+(\S+)\s*;", line)):
            use = match[1]
        elif section == "pin" and (match := LAYER.match(line)):
            layer = match[1]
        elif section == "pin" and use not in ("POWER", "GROUND") and (match := RECT.match(line)):
            box = tuple(float(value) for value in match.groups())
            if layer not in args.keep and overlaps(box, inner):
                raise CoverError(f"a {layer} pin shape {box} lies under the cover")
            pins.setdefault(layer, []).append(box)

    # OBSTRUCTIONS
    # Every layer but the kept ones becomes one cover, margin in from the outline. In the ring outside it the
    # shapes stay as drawn, less those that overlap a signal pin on their layer: these are the pin's own wire,
    # and left in they would close the pin to the router above. The supply straps leave the obstructions,
    # because they become the supply pins.
    straps = read_straps(args.supply_straps) if args.supply_straps else {}
    unplaced = {(layer, box) for net_straps in straps.values() for layer, box, _ in net_straps}
    if covered := sorted({layer for layer, _ in unplaced} - set(args.keep)):
        raise CoverError(f"supply straps on {', '.join(covered)} would lie under the cover")
    out = []
    kept = {}
    section = ""
    layer = ""
    layer_line = None
    dropped = 0
    own_wires = 0
    for line in lines:
        if re.match(r"^\s*OBS\s*$", line):
            section = "obs"
        elif section == "obs" and re.match(r"^\s*END\s*$", line):
            section = ""
        elif section == "obs" and (match := LAYER.match(line)):
            layer = match[1]
            layer_line = line
            if layer not in args.keep:
                out.append(line)
                out.append(f"     RECT  {' '.join(f'{value:g}' for value in inner)} ;")
                layer_line = None
            continue
        elif section == "obs":
            match = RECT.match(line)
            if not match:
                raise CoverError(f"obstruction line not understood: {line}")
            box = tuple(float(value) for value in match.groups())
            strap = (layer, tuple(round(value, 4) for value in box))
            if strap in unplaced:
                unplaced.remove(strap)
                continue
            if layer not in args.keep and contains(inner, box):
                dropped += 1
                continue
            if layer not in args.keep and any(overlaps(box, pin) for pin in pins.get(layer, [])):
                own_wires += 1
                continue
            kept.setdefault(layer, []).append(box)
            if layer_line is not None:
                out.append(layer_line)
                layer_line = None
        out.append(line)
    if unplaced:
        layer, box = sorted(unplaced)[0]
        raise CoverError(f"{len(unplaced)} supply straps are no obstruction of the drawn abstract, first {layer} {box}")

    # SUPPLY PINS
    # The straps replace the drawn supply pins. Each drawn shape must stay blocked by a kept obstruction of its
    # layer, because the metal under it is still there.
    drawn = 0
    if straps:
        out, drawn = supply_pins(out, straps, kept)
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"abstract: covered {args.margin} um in from the outline but on {', '.join(args.keep)}, "
          f"{dropped} shapes under the cover dropped, {own_wires} shapes on signal pins left out")
    if straps:
        print(f"abstract: {drawn} drawn supply pin shapes dropped, each inside a kept obstruction")
    for net, net_straps in straps.items():
        for layer in sorted({layer for layer, _, _ in net_straps}):
            count = sum(1 for strap_layer, _, _ in net_straps if strap_layer == layer)
            print(f"abstract: {net} has {count} {layer} straps as pins")


def supply_pins(lines, straps, kept):
    out = []
    net = None
    use = ""
    layer = ""
    in_port = False
    replaced = set()
    drawn = 0
    for line in lines:
        if match := re.match(r"^\s*PIN\s+(\S+)\s*$", line):
            net = match[1] if match[1] in straps else None
            use = ""
        elif net and (match := re.match(r"^\s*USE\s+(\S+)\s*;", line)):
            use = match[1]
        elif net and re.match(r"^\s*PORT\s*$", line):
            in_port = True
            continue
        elif net and in_port:
            if re.match(r"^\s*END\s*$", line):
                in_port = False
            elif match := LAYER.match(line):
                layer = match[1]
            elif match := RECT.match(line):
                box = tuple(float(value) for value in match.groups())
                if not any(contains(obstruction, box) for obstruction in kept.get(layer, [])):
                    raise CoverError(f"the drawn {layer} pin shape {box} of {net} lies under no obstruction")
                drawn += 1
            else:
                raise CoverError(f"pin line of {net} not understood: {line}")
            continue
        elif net and re.match(rf"^\s*END\s+{re.escape(net)}\s*$", line):
            if use not in ("POWER", "GROUND"):
                raise CoverError(f"pin {net} has USE {use or 'none'}, not POWER or GROUND")
            for layer in sorted({layer for layer, _, _ in straps[net]}):
                out.append("    PORT")
                out.append(f"      LAYER {layer} ;")
                out.extend(f"        RECT  {text} ;" for strap_layer, _, text in straps[net] if strap_layer == layer)
                out.append("    END")
            replaced.add(net)
            net = None
        out.append(line)
    if replaced != set(straps):
        raise CoverError(f"the drawn abstract has no pin for {', '.join(sorted(set(straps) - replaced))}")
    return out, drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--keep", nargs="+", default=[])
    parser.add_argument("--supply-straps")
    args = parser.parse_args()
    try:
        cover(args)
    except (CoverError, OSError) as error:
        print(f"abstract: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
