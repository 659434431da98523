#!/usr/bin/env python3
"""Write the correlation record of a run from its check-rc and check-margins logs."""

import argparse
import os
import re
import subprocess
import sys
import textwrap

NUMBER = r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?"
SIGNED = r"[-+]?[0-9.]+"
STAGE_NAMES = {
    "synth": "synthesis",
    "floorplan": "floorplan",
    "place": "placement",
    "cts": "clock tree",
    "grt": "global route",
}
QUANTITY_UNITS = {"R": "kohm/um", "C": "fF/um"}


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


def settings_value(path, pattern):
    for line in read_lines(path):
        match = re.match(pattern, line.strip())
        if match:
            return match.group(1)
    raise Failure(f"{path} has no line matching {pattern}")


def judged_layers(settings_dir, level):
    path = os.path.join(settings_dir, f"{level}.tcl")
    low = settings_value(path, r"^set settings\(min_layer\) M(\d+)$")
    high = settings_value(path, r"^set settings\(max_layer\) M(\d+)$")
    return [f"M{index}" for index in range(int(low), int(high) + 1)]


def written_margins(settings_dir):
    path = os.path.join(settings_dir, "margins.tcl")
    margins = {}
    for line in read_lines(path):
        match = re.match(r"^set margin\((\w+)\) (" + NUMBER + r")$", line.strip())
        if match:
            margins[match.group(1)] = float(match.group(2))
    if not margins:
        raise Failure(f"{path} sets no margin")
    return margins


def own_line(line, words):
    """A line of the check itself; the layout tool's own messages are skipped."""
    return re.match(r"^(PASS|FAIL|OPEN) ", line) or line.split(" ", 1)[0] in words


# check_rc
COMPARED = (
    r"(?P<file>\S+) (?P<estimate>" + NUMBER + r"), extraction (?P<extracted>" + NUMBER
    + r") (?P<unit>kohm/um|fF/um), (?P<deviation>" + SIGNED + r")%, fit error (?P<error>" + NUMBER + r")%"
)
RC_BODIES = [
    ("within", r"^" + COMPARED + r", (?P<nets>\d+) nets \(limit [0-9.]+% with twice the fit error\)$"),
    ("outside", r"^" + COMPARED + r", (?P<nets>\d+) nets \(limit [0-9.]+%\)(?:, listed as (?P<key>\S+))?$"),
    ("undecided", r"^undecided, within the limit only without twice the fit error, " + COMPARED
     + r", (?P<nets>\d+) nets \(limit [0-9.]+% with twice the fit error\)(?:, listed as (?P<key>\S+))?$"),
    ("too few nets", r"^too few nets to judge, " + COMPARED
     + r", (?P<nets>\d+) nets \(limit [0-9.]+% with twice the fit error\)$"),
    ("too few nets", r"^too few nets to judge, (?P<nets>\d+) with [0-9.]+ um or more \(at least \d+\), " + COMPARED + r"$"),
]
RC_NO_FIGURE = [
    r"^too few nets to judge, none with wire on \S+ \(at least \d+\)$",
    r"^\S+ has no figure for \S+$",
]


def read_rc(path, level, layers):
    figures = {}
    problems = []
    header = None
    closed = False
    for number, line in enumerate(read_lines(path), 1):
        if not own_line(line, ("rc", "check_rc", "fit")):
            continue
        where = f"{path} line {number}"
        match = re.match(r"^(PASS|FAIL|OPEN) rc (\S+) (M\d+) ([RC]): (.*)$", line)
        if match:
            result, line_level, layer, quantity, body = match.groups()
            if line_level != level:
                raise Failure(f"{where} is for {line_level}, not {level}: {line}")
            for kind, pattern in RC_BODIES:
                found = re.match(pattern, body)
                if found:
                    break
            else:
                if any(re.match(pattern, body) for pattern in RC_NO_FIGURE):
                    problems.append(f"{layer} {quantity}: {body}")
                    continue
                raise Failure(f"{where} not understood: {line}")
            if found.group("unit") != QUANTITY_UNITS[quantity]:
                raise Failure(f"{where} gives {quantity} in {found.group('unit')}: {line}")
            if kind == "too few nets":
                verdict = "too few nets"
            elif kind == "undecided":
                verdict = "undecided, open" if result == "OPEN" else "undecided"
            else:
                verdict = result.lower()
            figures[(layer, quantity)] = {
                "file": found.group("file"),
                "estimate": found.group("estimate"),
                "extracted": found.group("extracted"),
                "deviation": found.group("deviation"),
                "error": found.group("error"),
                "nets": int(found.group("nets")),
                "verdict": verdict,
            }
            continue
        match = re.match(r"^(PASS|FAIL|OPEN) rc (\S+)( [RC])?: (.*)$", line)
        if match and match.group(2) == level:
            problems.append(match.group(4))
            continue
        match = re.match(r"^rc (\S+): (\d+) routed nets of (\S+) extracted with (\S+), (\d+) with a non-default rule left out$", line)
        if match and match.group(1) == level:
            header = {"nets": int(match.group(2)), "database": match.group(3), "rules": match.group(4)}
            continue
        match = re.match(r"^rc (\S+) V\d+: extraction " + NUMBER + r" kohm per cut(?:, \S+ " + NUMBER + r")?$", line)
        if match and match.group(1) == level:
            continue
        match = re.match(r"^check_rc (\S+): \d+ pass, \d+ fail, \d+ open$", line)
        if match and match.group(1) == level:
            closed = True
            continue
        raise Failure(f"{where} not understood: {line}")

    if not closed:
        raise Failure(f"{path} has no closing line of check_rc {level}, so the check did not finish")
    if header is None:
        problems.append("no line with the routed nets and the database")
    missing = [f"{layer} {quantity}" for layer in layers for quantity in ("R", "C") if (layer, quantity) not in figures]
    if missing:
        problems.append("no figure for " + ", ".join(missing))
    if problems:
        raise Failure(f"{path}: " + "; ".join(problems))
    return header, figures


# check_margins
MARGIN_LINE = (
    r"^(?P<result>PASS|FAIL|OPEN) margin (?P<level>\S+) (?P<stage>\w+): worst (?P<worst>" + NUMBER
    + r") ps over the (?P<origin>extracted|placement estimate) \(" + NUMBER + r" against " + NUMBER
    + r"\) at (?P<endpoint>\S+), mean " + NUMBER + r", margin (?P<margin>" + NUMBER
    + r") ps, (?P<over>\d+) of (?P<count>\d+) endpoints outside(?:, listed as (?P<key>\S+))?$"
)


def read_margins(path, level, margins):
    stages = {}
    notes = {}
    problems = []
    closed = False
    for number, line in enumerate(read_lines(path), 1):
        if not own_line(line, ("margin", "check_margins")):
            continue
        where = f"{path} line {number}"
        match = re.match(MARGIN_LINE, line)
        if match:
            if match.group("level") != level:
                raise Failure(f"{where} is for {match.group('level')}, not {level}: {line}")
            stage = match.group("stage")
            if match.group("origin") != "extracted":
                raise Failure(f"{where} compares with the {match.group('origin')}, not with extraction: {line}")
            if stage not in margins or float(match.group("margin")) != margins[stage]:
                raise Failure(f"{where} has margin {match.group('margin')} ps for {stage}, "
                              f"but flow/settings/margins.tcl has {margins.get(stage, 'none')}")
            stages[stage] = {
                "worst": float(match.group("worst")),
                "endpoint": match.group("endpoint"),
                "over": int(match.group("over")),
                "count": int(match.group("count")),
                "verdict": match.group("result").lower(),
            }
            continue
        match = re.match(r"^(PASS|FAIL|OPEN) margin (\S+) (\w+): (.*)$", line)
        if match and match.group(2) == level:
            notes.setdefault(match.group(3), []).append(match.group(4))
            continue
        match = re.match(r"^(PASS|FAIL|OPEN) margin (\S+): (.*)$", line)
        if match and match.group(2) == level:
            problems.append(match.group(3))
            continue
        match = re.match(r"^check_margins (\S+): \d+ pass, \d+ fail, \d+ open$", line)
        if match and match.group(1) == level:
            closed = True
            continue
        raise Failure(f"{where} not understood: {line}")

    if not closed:
        raise Failure(f"{path} has no closing line of check_margins {level}, so the check did not finish")
    for stage in margins:
        if stage not in stages:
            problems.append(f"{stage} has no figure" + (f" ({'; '.join(notes[stage])})" if stage in notes else ""))
        elif stage in notes:
            # a stage with a figure and a failure beside it, such as endpoints without slack
            stages[stage]["verdict"] = "fail"
            stages[stage]["notes"] = notes[stage]
    if problems:
        raise Failure(f"{path}: " + "; ".join(problems))
    return stages


# document
def paragraph(text):
    # literals stay on one line
    glued = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(glued, width=78, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def verdict_text(parts):
    if all(verdict == "pass" for _, verdict in parts):
        return "pass"
    return ", ".join(f"{label} {verdict}" for label, verdict in parts if verdict != "pass")


def level_section(level, layers, header, figures, stages, margins):
    rc_file = figures[(layers[0], "R")]["file"]
    lines = [level, "-" * len(level), ""]
    lines += paragraph(
        f"The wire figures of ``{rc_file}`` against extraction of ``{header['database']}`` "
        f"({header['nets']:,} routed nets, {header['rules']}), from {layers[0]} to the level's "
        f"top routing layer {layers[-1]}. The limit is 5%."
    )
    rows = []
    for layer in layers:
        resistance = figures[(layer, "R")]
        capacitance = figures[(layer, "C")]
        rows.append([
            layer,
            resistance["estimate"], resistance["extracted"], f"{resistance['deviation']}%",
            capacitance["estimate"], capacitance["extracted"], f"{capacitance['deviation']}%",
            verdict_text([("R", resistance["verdict"]), ("C", capacitance["verdict"])]),
        ])
    lines += table(
        ["layer", "R before extraction (kohm/um)", "R extracted (kohm/um)", "R difference",
         "C before extraction (fF/um)", "C extracted (fF/um)", "C difference", "result"],
        rows,
    )
    lines += paragraph(
        "Each stage's slack against the extracted slack of the routed level, on the stage's "
        "1,000 worst setup endpoints. The excess is the stage's slack minus the extracted slack."
    )
    rows = []
    for stage, margin in margins.items():
        figure = stages[stage]
        result = figure["verdict"]
        if figure.get("notes"):
            result += " (" + "; ".join(figure["notes"]) + ")"
        rows.append([
            STAGE_NAMES.get(stage, stage), f"{margin:g}", f"{figure['worst']:.1f}",
            f"{figure['over']:,} of {figure['count']:,}", result,
        ])
    lines += table(["stage", "margin (ps)", "worst excess (ps)", "endpoints over the margin", "result"], rows)
    return lines


def current_commit(out):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"the commit cannot be read from git ({error}); give it with --commit")
    changed = [line for line in changed if line[3:] != out]
    return commit + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run whose checks are recorded")
    parser.add_argument("--commit", help="commit of the run (default: the checkout's)")
    parser.add_argument("--out", default="doc/correlation.rst")
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DIR",
                        help="a level and the folder of its check_rc.log and check_margins.log")
    arguments = parser.parse_args()

    try:
        commit = arguments.commit or current_commit(arguments.out)
        margins = written_margins(arguments.settings)
        sections = []
        for item in arguments.levels:
            level, separator, folder = item.partition("=")
            if not separator or not level or not folder:
                raise Failure(f"{item} is not LEVEL=DIR")
            layers = judged_layers(arguments.settings, level)
            header, figures = read_rc(os.path.join(folder, "check_rc.log"), level, layers)
            stages = read_margins(os.path.join(folder, "check_margins.log"), level, margins)
            sections.append(level_section(level, layers, header, figures, stages, margins))
    except Failure as failure:
        print(f"correlation: {failure}", file=sys.stderr)
        print(f"correlation: {arguments.out} not written", file=sys.stderr)
        return 1

    title = "Estimate correlation"
    lines = [
        ".. Generated by scripts/correlation.py; run make correlation again rather than edit it.",
        "",
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        "Before extraction the layout stages time the wires with per-layer figures, and each "
        "stage from synthesis to global route judges its slack within a margin of the routed "
        f"result. This record holds both against extraction of the routed levels of run {arguments.run} "
        f"(commit {commit}). It was generated by ``scripts/correlation.py`` from the logs of "
        "``make check-rc`` and ``make check-margins`` of each level (``doc/checks.rst``). "
        "A result whose miss ``signoff/pending`` lists reads open."
    )
    for section in sections:
        lines += section
    part = arguments.out + ".part"
    with open(part, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(part, arguments.out)
    print(f"correlation: wrote {arguments.out} for run {arguments.run}, levels "
          + ", ".join(item.partition("=")[0] for item in arguments.levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
