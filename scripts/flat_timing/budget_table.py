#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

EXEMPT = {"core_clk", "scan_en", "test_mode"}
SUMMARY_KEYS = ["mode", "corner", "partition", "top", "clocks", "references", "setup WNS", "setup TNS", "hold WNS",
                "hold TNS", "unconstrained endpoints", "unclocked registers", "unannotated nets"]


class TableError(Exception):
    pass


# PARTITION CONSTRAINTS
def read_sdc(path):
    text = Path(path).read_text()
    groups = {}
    delays = {}
    clock = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if match := re.match(r"create_clock -name core_clk -period ([\d.]+)", line):
            clock["period"] = float(match[1])
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks core_clk\]$", line):
            clock[match[1]] = float(match[2])
        elif match := re.match(r"set (\w+) \[get_ports \{([^}]*)\}\]$", line):
            groups[match[1]] = match[2].split()
        elif re.match(r"set_(input|output)_delay", line):
            match = re.match(r"set_(input|output)_delay \{\*\}\$core_arrival -(max|min) (-?[\d.]+) \$(\w+)$", line)
            if not match:
                raise TableError(f"{path}:{number}: port delay not understood: {line}")
            direction, side, value, name = match.groups()
            if name not in groups:
                raise TableError(f"{path}:{number}: ${name} is not a port group")
            for pattern in groups[name]:
                delays[(direction, side, pattern)] = float(value)
    for key in ("period", "setup", "hold"):
        if key not in clock:
            raise TableError(f"{path}: no core_clk {key} found")
    return delays, clock


def sdc_delay(delays, direction, side, port):
    found = [value for (kind, where, pattern), value in delays.items()
             if kind == direction and where == side and fnmatch.fnmatchcase(port, pattern)]
    if len(set(found)) != 1:
        raise TableError(f"port {port}: {len(found)} {direction} delays (-{side}) in the partition SDC")
    return found[0]


# BUDGET FILE
def read_budgets(path):
    entries = []
    for entry in tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        if "input_ns" in entry or "output_ns" in entry:
            entries.append(entry)
    if not entries:
        raise TableError(f"{path}: no port budget for func")
    return entries


def budget_for(entries, port, direction):
    key = f"{direction}_ns"
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) and key in entry:
            low, high = entry[key]
            return entry["name"], low * 1000.0, high * 1000.0
    raise TableError(f"port {port}: no {direction} budget for func")


# FLAT RUN
def read_summary(folder):
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    summary = {}
    for line in path.read_text().splitlines():
        if match := re.match(r"(setup|hold) (WNS|TNS) (-?[\d.]+) ps$", line):
            summary[f"{match[1]} {match[2]}"] = float(match[3])
        elif match := re.match(r"(mode|corner|partition|top|clocks) (\S+)$", line):
            summary[match[1]] = match[2]
        elif match := re.match(r"reference (\w+) (\S+)$", line):
            summary.setdefault("references", {})[match[1]] = match[2]
        elif match := re.match(r"(unconstrained endpoints|unclocked registers|unannotated nets) (\d+)$", line):
            summary[match[1]] = int(match[2])
        elif match := re.match(r"unconstrained endpoint (\S+) (unbounded|bounded by a path delay from (\S+), "
                               r"slack (-?[\d.]+) ps)$", line):
            summary.setdefault("endpoints", []).append((match[1], match[3], match[4]))
        elif match := re.match(r"boundary (into|out_of) (setup|hold) (none|(-?[\d.]+) ps from (\S+) to (\S+))$", line):
            summary[f"boundary {match[1]} {match[2]}"] = match[3]
        else:
            raise TableError(f"{path}: line not understood: {line}")
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)}")
    named = len(summary.get("endpoints", []))
    if named != summary["unconstrained endpoints"]:
        raise TableError(f"{path}: {summary['unconstrained endpoints']} unconstrained endpoints, {named} named")
    return summary


def read_ports(folder):
    path = Path(folder) / "ports.txt"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8 or fields[2] not in ("input", "output"):
            raise TableError(f"{path}: line not understood: {line}")
        partition, port, direction = fields[:3]
        numbers = [None if value == "-" else float(value) for value in fields[3:]]
        if numbers[0] is None:
            raise TableError(f"{path}: no mean clock arrival for {partition}")
        rows.append((partition, port, direction, *numbers))
    if not rows:
        raise TableError(f"{path} has no port")
    return rows


# TABLE
def judge(args):
    delays, clock = read_sdc(args.sdc)
    entries = read_budgets(args.budgets)
    sessions = {folder: read_summary(folder) for folder in args.sessions}
    slow = read_summary(args.slow)
    fast = read_summary(args.fast)
    if (slow["mode"], slow["corner"], fast["mode"], fast["corner"]) != ("func", "slow", "func", "fast"):
        raise TableError("the budget table needs the func sessions at the slow and the fast corner")
    if any(slow[key] != fast[key] for key in ("partition", "top", "clocks")):
        raise TableError("the slow and fast sessions were run on different inputs")

    groups = {}
    for corner, folder in (("slow", args.slow), ("fast", args.fast)):
        for partition, port, direction, mean, arrival_max, required_max, arrival_min, required_min in read_ports(folder):
            if port.split("[")[0] in EXEMPT:
                continue
            name, low, high = budget_for(entries, port, direction)
            side = "max" if corner == "slow" else "min"
            constraint = sdc_delay(delays, direction, side, port)
            if constraint != (high if side == "max" else low):
                raise TableError(f"port {port}: the SDC's -{side} {constraint:g} ps differs from the budget file's")
            group = groups.setdefault((name, direction), {
                "low": low, "high": high, "pins": set(), "late": None, "early": None, "untimed": set()})
            group["pins"].add(port)
            if corner == "slow":
                if direction == "input":
                    figure = None if arrival_max is None else arrival_max - mean
                else:
                    figure = None if required_max is None else clock["period"] - clock["setup"] + mean - required_max
                key, worse = "late", max
            else:
                if direction == "input":
                    figure = None if arrival_min is None else arrival_min - mean
                else:
                    figure = None if required_min is None else mean + clock["hold"] - required_min
                key, worse = "early", min
            if figure is None:
                group["untimed"].add((port, partition, corner))
                continue
            if group[key] is None or worse(figure, group[key][0]) != group[key][0]:
                group[key] = (figure, f"{partition}/{port}")

    misses = []
    for (name, direction), group in groups.items():
        if group["late"] is None or group["early"] is None:
            misses.append(f"`{name}` {direction}: no timed path")
            group["result"] = "no path"
            continue
        over = group["late"][0] > group["high"]
        under = group["early"][0] < group["low"]
        group["result"] = "over budget" if over or under else "within"
        if over:
            misses.append(f"`{name}` {direction}: {group['late'][0]:.1f} ps against {group['high']:g} ps")
        if under:
            misses.append(f"`{name}` {direction}: earliest {group['early'][0]:.1f} ps against {group['low']:g} ps")
    return groups, sessions, slow, fast, misses


# DOCUMENT
def port_order(port):
    match = re.match(r"(\w+)\[(\d+)\]$", port)
    return (match[1], int(match[2])) if match else (port, -1)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_document(path, groups, sessions, slow, fast, misses):
    views = {"final": "its final netlist and extracted parasitics"}
    source = (f"The partition was read from {views.get(slow['partition'], 'its checkpoint ' + slow['partition'])} "
              f"and the top from {views.get(slow['top'], 'its checkpoint ' + slow['top'])}, with the partition's "
              "parasitics read once for each of the eight instances.")
    if slow["partition"] != "final" or slow["top"] != "final":
        source += (" A level read from a checkpoint is not finished, so these are development figures and not "
                   "sign-off figures.")
    if slow["clocks"] == "ideal":
        source += (" The top had no clock tree yet, so every clock was timed ideal and the mean clock arrival is "
                   "zero. Clock skew between the levels is not in these figures.")
    lines = [
        ".. Generated by scripts/flat_timing/budget_table.py from the flat timing run (make budget-table).",
        "",
        "Port budgets",
        "============",
        "",
        "One partition SDC and one budget serve all eight partition instances. Each port group's budget is an "
        "input or output delay that counts from the mean clock arrival at the partition's registers, as set in "
        "the specification (Budgets). This table holds every group against the worst figure that the flat "
        "timing run finds over the eight instances.",
        "",
        "- For an input, the figure is the latest arrival at the pin less the mean clock arrival at that "
        "instance's registers, which is what the input delay stands for.",
        "- For an output, the figure is the time from the pin to the capturing register, with that register's "
        "setup and its skew to the partition's mean. The clock uncertainty is left out, because the partition's "
        "own check already takes it from the output delay.",
        "- Late figures are from the slow corner (SS) and early figures from the fast corner (FF), both in the "
        "func mode. The early figure must not fall below the group's minimum delay.",
        "- Each figure is taken at the cell that faces the pin inside the partition (the first load of an "
        "input, the driver of an output), so the short wire between pin and cell is counted outside as well.",
        "",
        source,
        "",
        "The top's port delays of each clock count from a reference register, the spine register nearest the mean "
        "clock arrival when the top is read with the partition's Liberty. The flat sessions take the register that "
        "the top's own timing takes at the same corner:",
        "",
    ]
    clocks = sorted(set(slow["references"]) | set(fast["references"]))
    lines += list_table(["clock", "reference at SS", "reference at FF"],
                        [[f"`{clock}`"] + [f"`{summary['references'].get(clock, 'none')}`" for summary in (slow, fast)]
                         for clock in clocks])
    lines += ["Budgets", "-------", ""]
    rows = []
    for (name, direction), group in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        late = "none" if group["late"] is None else f"{group['late'][0]:.1f}"
        early = "none" if group["early"] is None else f"{group['early'][0]:.1f}"
        where = "" if group["late"] is None else f"`{group['late'][1]}`"
        rows.append([f"`{name}`", direction, str(len(group["pins"])), f"{group['high']:g}", late, where,
                     f"{group['low']:g}", early, group["result"]])
    lines += list_table(["group", "direction", "pins", "budget (ps)", "latest (ps)", "latest at",
                         "minimum (ps)", "earliest (ps)", "result"], rows)
    untimed = {}
    for group in groups.values():
        for port, partition, corner in group["untimed"]:
            untimed.setdefault(port, set()).add((partition, corner))
    everywhere = sorted((port for port, places in untimed.items() if len(places) == 16), key=port_order)
    somewhere = sorted((port for port, places in untimed.items() if len(places) < 16), key=port_order)
    if everywhere:
        lines += ["These pins have no timed path in any instance and are left out: " + ", ".join(f"`{port}`" for port in everywhere) + ".", ""]
    if somewhere:
        lines += ["These pins have no timed path in some instances or at one corner, and those figures are left "
                  "out: " + ", ".join(f"`{port}`" for port in somewhere) + ".", ""]
    if misses:
        lines += ["Groups that miss their budget:", ""] + [f"- {miss}" for miss in misses] + [""]
    else:
        lines += ["Every group is within its budget.", ""]

    lines += ["Flat timing", "-----------", "",
              "Both levels are read as one netlist with the top's SDC of each mode, one corner per session, so "
              "the partitions' registers are timed as ordinary registers of the top. The SRAMs have a typical "
              "view only, derated by 10%, so every figure on a path through an SRAM is an estimate.",
              "",
              "In shift, the clock gates' SE pins are held at 0 in the flat session, because OpenSTA passes no "
              "clock edge through a gate whose SE pin is held at 1 and would leave the gated registers untimed. "
              "The gate passes the clock either way.", ""]
    rows = []
    for summary in sessions.values():
        rows.append([summary["mode"], summary["corner"], f"{summary['setup WNS']:.1f}",
                     f"{summary['setup TNS']:.1f}", f"{summary['hold WNS']:.1f}", f"{summary['hold TNS']:.1f}",
                     str(summary["unconstrained endpoints"])])
    lines += list_table(["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)",
                         "hold TNS (ps)", "unconstrained endpoints"], rows)

    # ENDPOINTS WITHOUT A CLOCKED CHECK
    endpoints = {}
    for summary in sessions.values():
        for name, start, slack in summary.get("endpoints", []):
            entry = endpoints.setdefault((name, summary["mode"]), {"from": start or "none"})
            entry[summary["corner"]] = f"{slack} ps" if start else "unbounded"
    if endpoints:
        text = ("OpenSTA lists an endpoint as unconstrained when no clocked check reaches it, even where a path delay "
                "bounds it. These are the endpoints listed, with the path delay that times them.")
        if all("_reset_sync.first_stage" in name for name, _ in endpoints):
            text += (" The reset inputs are asynchronous, so in func the first stage of each reset synchronizer is "
                     "timed only by its port's `set_max_delay` of one core period (the top's SDC, Reset inputs). In "
                     "shift both resets have input delays and are timed as ordinary inputs.")
        lines += [text, ""]
        lines += list_table(["endpoint", "mode", "path delay from", "slack at slow", "slack at fast"],
                            [[f"`{name}`", mode, f"`{entry['from']}`", entry.get("slow", "-"), entry.get("fast", "-")]
                             for (name, mode), entry in endpoints.items()])
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        groups, sessions, slow, fast, misses = judge(args)
    except (TableError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"budget table: {error}", file=sys.stderr)
        return 1
    write_document(args.output, groups, sessions, slow, fast, misses)
    for miss in misses:
        print(f"budget table: {miss}", file=sys.stderr)
    print(f"budget table: {len(groups)} groups, {len(misses)} over budget, written to {args.output}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
