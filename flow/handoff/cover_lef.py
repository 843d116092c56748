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
    # and left in they would close the pin to the router above.
    out = []
    section = ""
    layer = ""
    dropped = 0
    own_wires = 0
    for line in lines:
        if re.match(r"^\s*OBS\s*$", line):
            section = "obs"
        elif section == "obs" and re.match(r"^\s*END\s*$", line):
            section = ""
        elif section == "obs" and (match := LAYER.match(line)):
            layer = match[1]
            out.append(line)
            if layer not in args.keep:
                out.append(f"     RECT  {' '.join(f'{value:g}' for value in inner)} ;")
            continue
        elif section == "obs" and layer not in args.keep:
            match = RECT.match(line)
            if not match:
                raise CoverError(f"obstruction line not understood: {line}")
            box = tuple(float(value) for value in match.groups())
            if box[0] >= inner[0] and box[1] >= inner[1] and box[2] <= inner[2] and box[3] <= inner[3]:
                dropped += 1
                continue
            if any(overlaps(box, pin) for pin in pins.get(layer, [])):
                own_wires += 1
                continue
        out.append(line)
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"abstract: covered {args.margin} um in from the outline but on {', '.join(args.keep)}, "
          f"{dropped} shapes under the cover dropped, {own_wires} shapes on signal pins left out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--keep", nargs="+", default=[])
    args = parser.parse_args()
    try:
        cover(args)
    except (CoverError, OSError) as error:
        print(f"abstract: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
