#!/usr/bin/env python3
# Timing summary of the mode and corner reports

import argparse
import os
import re
import sys

COLUMNS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_failing", "hold_failing")


def fail(message):
    print(f"timing_summary: error: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return re.fullmatch(r"-?\d+(\.\d+)?", text) is not None


def read_report(path):
    print(f"timing_summary: reading {path}", flush=True)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()

    header = {}
    for line in lines[:12]:
        match = re.match(r"(Mode|Corner)\s+(\S+)", line)
        if match:
            header[match.group(1)] = match.group(2)
    if set(header) != {"Mode", "Corner"}:
        fail(f"{path} has no mode and corner in its header")

    # rows between the column titles and the next blank line, one per path group and check
    if "== Summary" not in lines:
        fail(f"{path} has no summary")
    start = lines.index("== Summary") + 1
    while start < len(lines) and not lines[start].startswith("Group"):
        start += 1
    groups = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ("setup", "hold") or not all(number(field) for field in fields[2:]):
            fail(f"{path}: can't read the summary row '{line}'")
        group, check, _, wns, tns, failing = fields
        values = groups.setdefault(group, dict.fromkeys(COLUMNS, "-"))
        values.update({f"{check}_wns": wns, f"{check}_tns": tns, f"{check}_failing": failing})
    if "design" not in groups or "-" in groups["design"].values():
        fail(f"{path} has no design totals for setup and hold in its summary")
    rows = [[group] + [values[column] for column in COLUMNS] for group, values in groups.items()]
    return header["Mode"], header["Corner"].lower(), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    table = []
    seen = set()
    for path in args.reports:
        mode, corner, rows = read_report(path)
        if (mode, corner) in seen:
            fail(f"{path} repeats mode {mode} at {corner}")
        seen.add((mode, corner))
        for row in rows:
            table.append([mode, corner] + row)

    # write to a temporary file first, so that make never sees half a summary
    line_format = "{:<6} {:<6} {:<12} {:>10} {:>10} {:>10} {:>10} {:>13} {:>12}"
    with open(args.output + ".tmp", "w") as handle:
        print(line_format.format("mode", "corner", "group", *COLUMNS), file=handle)
        for row in table:
            print(line_format.format(*row), file=handle)
    os.replace(args.output + ".tmp", args.output)
    print(f"timing_summary: {len(args.reports)} reports, {len(table)} rows in {args.output}")


if __name__ == "__main__":
    main()
