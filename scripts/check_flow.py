#!/usr/bin/env python3
"""Holds a flow stage's timing report to zero negative slack, unless signoff/pending lists the miss."""
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        keys.add(line.split()[0])
    return keys


def clock_rows(report):
    rows = {}
    table = False
    for line in report.read_text().splitlines():
        if re.match(r"^clock\s+WNS \(ps\)\s+TNS \(ps\)\s+failing", line):
            table = True
            continue
        if table:
            if not line.strip():
                break
            match = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s*$", line)
            if not match:
                raise ValueError(f"{report}: unparsed line in the clock table: {line!r}")
            rows[match.group(1)] = float(match.group(2))
    if not rows:
        raise ValueError(f"{report}: no clock table")
    return rows


def main():
    if len(sys.argv) < 4:
        print("usage: check_flow.py LEVEL PENDING REPORT...")
        return 2
    level, pending = sys.argv[1], sys.argv[2]
    keys = pending_keys(pending)
    failed = False
    for name in sys.argv[3:]:
        report = Path(name)
        stage = report.stem.split("_", 1)[-1]
        try:
            rows = clock_rows(report)
        except (OSError, ValueError) as error:
            print(f"FAIL {level} {stage}: {error}")
            failed = True
            continue
        for clock, wns in sorted(rows.items()):
            key = f"flow_{level}_{stage}_setup_{clock}"
            if wns >= 0:
                print(f"PASS {level} {stage} {clock} WNS {wns:+.1f} ps")
            elif key in keys:
                print(f"OPEN {level} {stage} {clock} WNS {wns:+.1f} ps, listed as {key}")
            else:
                print(f"FAIL {level} {stage} {clock} WNS {wns:+.1f} ps, not listed in {pending} as {key}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
