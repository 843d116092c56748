#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

from budget_table import TableError, read_summary

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
TABLE_FIELDS = 11


class ExcerptError(Exception):
    pass


# PORT GROUPS
# Entries are kept in file order, because sign-off binds each port to the first entry that matches it.
def port_groups(args):
    lines = []
    for mode in args.modes:
        for level, files in (("top", args.top), ("partition", args.partition)):
            for path in files:
                entries = tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])
                for entry in entries:
                    if mode not in entry.get("modes", [mode]):
                        continue
                    for direction in ("input", "output"):
                        if f"{direction}_ns" in entry or f"{direction}_pct" in entry:
                            lines.append(f"{mode} {level} {entry['name']} {direction}")
    for mode in args.modes:
        if not any(line.startswith(f"{mode} ") for line in lines):
            raise ExcerptError(f"no port group for {mode}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"port groups: {len(lines)} written to {args.output}")


# FLAT RUN
def read_lines(folder, name):
    path = folder / name
    if not path.is_file():
        raise ExcerptError(f"{path} is missing")
    return path, path.read_text().splitlines()


def read_worst(folder):
    path, lines = read_lines(folder, "worst_paths.txt")
    rows = []
    for line in lines:
        if line.startswith("#"):
            continue
        # Each line is a Tcl list, whose braces shield names with brackets.
        fields = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]
        if len(fields) == 5 and fields[4] == "none":
            rows.append(dict(zip(("check", "kind", "group", "direction"), fields), slack=None))
            continue
        if len(fields) != TABLE_FIELDS or fields[0] not in ("setup", "hold"):
            raise ExcerptError(f"{path}: line not understood: {line}")
        check, kind, group, direction, slack, start, end, launch, capture, partitions, sram = fields
        try:
            slack = float(slack)
        except ValueError:
            raise ExcerptError(f"{path}: slack not understood: {line}") from None
        rows.append({"check": check, "kind": kind, "group": group, "direction": direction, "slack": slack,
                     "start": start, "end": end, "launch": launch, "capture": capture,
                     "partitions": partitions, "sram": sram == "sram"})
    if not rows:
        raise ExcerptError(f"{path} has no path")
    return rows


def read_reports(folder):
    _, lines = read_lines(folder, "worst_paths.rpt")
    reports = {}
    key = None
    for line in lines:
        if match := re.match(r"WORST (setup|hold), (\S+) (\S+) (\S+)$", line):
            key = match.groups()
            reports[key] = []
        elif key:
            reports[key].append(line)
    return reports


def run_commit(runs, run, level):
    with open(runs, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["run"] == run:
                if row["level"] != level:
                    raise ExcerptError(f"run {run} in {runs} built {row['level']}, not {level}")
                return row["commit"]
    raise ExcerptError(f"run {run} is not in {runs}")


def input_hashes(stamp):
    if not stamp.is_file():
        raise ExcerptError(f"{stamp} is missing")
    lines = stamp.read_text().splitlines()
    if not lines or lines[0] != "partition final, top final":
        raise ExcerptError(f"{stamp}: the flat run did not read the final views of both levels")
    hashes = {}
    for line in lines[1:]:
        digest, name = line.split()
        hashes[f"{Path(name).parent.name}/{Path(name).name}"] = digest[:12]
    return hashes


# DOCUMENT
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def slack_cell(row):
    if row["slack"] is None:
        return "no path"
    return f"{row['slack']:.1f}" + (" (est.)" if row["sram"] else "")


# The session's worst slack is an estimate when a path at that slack starts or ends at an SRAM.
def wns_cell(value, rows, check):
    estimated = any(row["check"] == check and row["slack"] is not None and row["sram"]
                    and abs(row["slack"] - value) < 0.05 for row in rows)
    return f"{value:.1f}" + (" (est.)" if estimated else "")


def group_name(row):
    if row["kind"] == "clock":
        return f"clock ``{row['group']}``"
    if row["kind"] == "macro":
        return f"pins of every ``{row['group']}``"
    return f"{row['kind']} ``{row['group']}`` {row['direction']}"


def excerpts(args):
    flat = Path(args.flat)
    partition_commit = run_commit(args.runs, args.partition_run, "ccb_partition")
    top_commit = run_commit(args.runs, args.top_run, "kearsarge_ccb")
    hashes = input_hashes(flat / "inputs.stamp")
    sessions = []
    for mode, corner in SESSIONS:
        folder = flat / f"{mode}_{corner}"
        summary = read_summary(folder)
        if (summary["mode"], summary["corner"], summary["partition"], summary["top"]) != (mode, corner, "final", "final"):
            raise ExcerptError(f"{folder}: not the {mode} {corner} session on the final views")
        sessions.append((mode, corner, summary, read_worst(folder), read_reports(folder)))

    lines = [".. Generated by scripts/flat_timing/worst_paths.py from the flat timing run (make flat-excerpts).", "",
             "Flat timing excerpts", "====================", "",
             "Flat timing reads both levels as one netlist, with extracted parasitics and the top's SDC of each "
             "mode, one corner in each session (SS for slow, FF for fast), with clocks propagated. These excerpts "
             "give the worst setup and hold path of each session for every clock, counted at the clock that "
             "captures the path, at the pins of every SRAM, and for every port group. A port of the top joins the first [[timing.port]] group "
             "of its mode that matches it in the top's limits, and a partition pin the first group of the "
             "partition's limits and port budgets, over all eight instances. Each path names the partition "
             "instances that it passes through, or none where it stays in the spine. The flat run's own "
             "worst_paths.txt and worst_paths.rpt name the ends of every path.", "",
             "The SRAM has a typical view only, derated by 10%. A slack marked (est.) is on a path that starts "
             "or ends at an SRAM, so it is an estimate.", "",
             f"The sessions read the partition of run {args.partition_run} (commit {partition_commit}) and the "
             f"top of run {args.top_run} (commit {top_commit}), through these files:", ""]
    lines += list_table(["File", "SHA-256 (first 12 digits)"],
                        [[f"``{name}``", f"``{digest}``"] for name, digest in hashes.items()], [60, 40])

    for mode, corner, summary, rows, reports in sessions:
        title = f"{mode} at {KIT_CORNERS[corner]}"
        worst = {check: wns_cell(summary[f"{check} WNS"], rows, check) for check in ("setup", "hold")}
        lines += [title, "-" * len(title), "", f"Setup WNS {worst['setup']} ps, hold WNS {worst['hold']} ps.", ""]
        table = {}
        for row in rows:
            cells = table.setdefault(group_name(row), {})
            crossed = "none" if row["slack"] is None or row["partitions"] == "-" else row["partitions"].replace(",", ", ")
            cells[row["check"]] = [slack_cell(row), crossed]
        lines += list_table(["Group", "Setup slack (ps)", "Partitions", "Hold slack (ps)", "Partitions"],
                            [[name] + cells["setup"] + cells["hold"] for name, cells in table.items()],
                            [34, 14, 19, 14, 19])
        misses = [row for row in rows if row["slack"] is not None and row["slack"] < 0]
        if misses:
            lines += ["Paths that miss:", ""]
            lines += [f"- {group_name(row)}, {row['check']} {slack_cell(row)} ps, from ``{row['start']}`` "
                      f"to ``{row['end']}``" for row in misses]
            lines += [""]

    # The worst setup path at SS and the worst hold path at FF of each mode, as the timer reports them.
    for mode, corner, check in (("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"),
                                ("shift", "fast", "hold")):
        _, _, summary, rows, reports = next(session for session in sessions if session[:2] == (mode, corner))
        timed = [row for row in rows if row["check"] == check and row["kind"] == "clock" and row["slack"] is not None]
        if not timed:
            raise ExcerptError(f"{mode} {corner}: no {check} path on any clock")
        worst = min(timed, key=lambda row: row["slack"])
        report = reports.get((check, "clock", worst["group"], "-"))
        if not report:
            raise ExcerptError(f"{mode} {corner}: no report of the worst {check} path")
        # The ends of the report and its closing sum, without the expanded clock and data paths.
        body = [line for line in report if line.strip()]
        header = [line for line in body[:8] if re.match(r"^(Startpoint|Endpoint|Path Group|Path Type|\s+\()", line)]
        closing = re.match(r"^\s+(-?[\d.]+)\s+slack", body[-1]) if body else None
        if len(header) < 4 or sum(line.startswith("Startpoint") for line in body) != 1 or not closing \
                or abs(float(closing[1]) - worst["slack"]) > 0.05:
            raise ExcerptError(f"{mode} {corner}: the report of the worst {check} path is not understood")
        title = f"Worst {check} path in {mode} at {KIT_CORNERS[corner]}"
        lines += [title, "-" * len(title), "", "::", ""] + [f"   {line}" for line in header + body[-5:]] + [""]

    Path(args.output).write_text("\n".join(lines).rstrip() + "\n")
    print(f"flat excerpts: written to {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups")
    groups.add_argument("--top", nargs="+", required=True)
    groups.add_argument("--partition", nargs="+", required=True)
    groups.add_argument("--modes", nargs="+", default=["func", "shift"])
    groups.add_argument("--output", required=True)
    document = commands.add_parser("excerpts")
    document.add_argument("--flat", required=True)
    document.add_argument("--partition-run", required=True)
    document.add_argument("--top-run", required=True)
    document.add_argument("--runs", required=True)
    document.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "groups":
            port_groups(args)
        else:
            excerpts(args)
    except (ExcerptError, TableError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"{args.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
