#!/usr/bin/env python3
# Timing summary of the hand-off

import argparse
import json
import os
import re
import sys

from report_common import file_hash, paragraph, reporter, table, wrap, write_page

MODES = ("func", "shift", "capture")
CHECKS = (("setup", "SS", "max"), ("hold", "SS", "min"), ("hold", "FF", "min"))
FLAT_CORNERS = {"SS": "slow", "FF": "fast"}
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")
CHECK_LINE = re.compile(r"library (setup|hold|recovery|removal) time|output external delay|max_delay|min_delay")

say, error, errors = reporter("timing_summary")


def read_text(path):
    if not os.path.isfile(path):
        error(f"missing {path}")
        return None
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# Check that a sign-off report was made from the database that the build holds now
def signoff_database(folder):
    text = read_text(os.path.join(folder, "report.json"))
    if text is None:
        return None
    try:
        report = json.loads(text)
    except ValueError:
        error(f"{folder}/report.json is not JSON")
        return None
    databases = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
    if len(databases) != 1:
        error(f"{folder}/report.json names {len(databases)} databases among its inputs, expected 1")
        return None
    database = databases[0]
    if not os.path.isfile(database):
        error(f"{folder}/report.json was made from {database}, which is missing")
        return None
    if file_hash(database) != report["inputs"][database]:
        error(f"{folder}/report.json was made from another {database} than the one in the build")
        return None
    say(f"{folder}/report.json is of {database} ({report['inputs'][database][:12]}), verdict {report.get('verdict')}")
    verdict = report.get("verdict")
    if not verdict:
        error(f"{folder}/report.json gives no verdict")
        return None
    return database, report["inputs"][database][:12], report.get("version", "?"), verdict


# Say whether sign-off signed the level off, since the figures of a level
# that it did not come from a routed database that is not signed off
def signed_off_sentence(level, verdict):
    if verdict == "PASS":
        return f"Sign-off's verdict is SIGNOFF PASS: ``{level}`` is signed off."
    return (f"Sign-off's verdict is SIGNOFF {verdict}: ``{level}`` is not signed off, and these figures are those "
            f"of its routed database as it stands.")


# Split a report_checks listing into paths
def read_paths(path, text):
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.rstrip("\n").split("\n")
        start = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack = next((SLACK_LINE.match(line) for line in lines if SLACK_LINE.match(line)), None)
        kind = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Type:")), None)
        times = [any(label in line for line in lines) for label in ("data arrival time", "data required time")]
        if end_line is None or slack is None or kind is None or not all(times):
            error(f"{path}: a path from {start} lacks its endpoint, path type, arrival, required time or slack")
            continue
        paths.append({"start": start, "end": end_line.split()[1], "slack": float(slack.group(1)),
                      "kind": kind, "lines": lines})
    return paths


# Take the header, the two ends, the arrival, the check and the slack of a path
def excerpt(path):
    lines = path["lines"]
    kept = []
    body = 0
    for number, line in enumerate(lines):
        if line.startswith("Startpoint: ") or line.startswith("Endpoint: "):
            kept.append(number)
            if number + 1 < len(lines) and lines[number + 1].startswith(" ") and "(" in lines[number + 1]:
                kept.append(number + 1)
        if line.startswith("---") and not body:
            body = number
    arrival = next(n for n, line in enumerate(lines) if "data arrival time" in line)
    start_pin = next((n for n in range(body, arrival)
                      if re.search(re.escape(path["start"]) + r"(/\w+| \(in\))", lines[n])), None)
    if start_pin is not None:
        kept.append(start_pin)
    kept.append(arrival - 1)
    kept.append(arrival)
    check = next((n for n in range(arrival + 1, len(lines)) if CHECK_LINE.search(lines[n])), None)
    if check is not None:
        kept.append(check)
    kept.append(next(n for n in range(arrival + 1, len(lines)) if "data required time" in lines[n]))
    kept.append(next(n for n, line in enumerate(lines) if SLACK_LINE.match(line)))
    return [lines[n].rstrip() for n in sorted(set(kept))]


# Read one sign-off session: every endpoint's slack and the worst paths
def signoff_session(folder, mode, corner, side):
    session = os.path.join(folder, "timing", mode, corner)
    facts = os.path.join(session, "sta.tsv")
    report = os.path.join(session, "setup.rpt" if side == "max" else "hold.rpt")
    text = read_text(facts)
    listing = read_text(report)
    if text is None or listing is None:
        return None
    slacks = []
    worst = []
    for number, line in enumerate(text.split("\n"), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            try:
                slacks.append((float(fields[4]), fields[5], fields[6]))
            except (IndexError, ValueError):
                error(f"{facts} line {number}: unparsed slack line")
        elif fields[0] == "worst" and fields[1] == side:
            worst.append(float(fields[2]))
    if not slacks or len(worst) != 1:
        error(f"{facts}: {len(slacks)} {side} endpoints and {len(worst)} worst lines, expected some and one")
        return None
    least = min(value for value, _, _ in slacks)
    if abs(least - worst[0]) > 1e-6:
        error(f"{facts}: the worst {side} slack {worst[0]} ns is not the least endpoint slack {least} ns")
    paths = [path for path in read_paths(report, listing) if path["kind"] == side]
    if not paths:
        error(f"{report}: no path of type {side}")
        return None
    path = min(paths, key=lambda item: item["slack"])
    if abs(path["slack"] - least) > 6e-5:
        error(f"{report}: worst path slack {path['slack']} ns, but the endpoints' least is {least} ns")
        return None
    failing = [value for value, _, _ in slacks if value < 0]
    say(f"{session} {side}: {len(slacks)} endpoints, worst {least * 1000:.1f} ps, {len(failing)} failing")
    return {"wns": least * 1000, "tns": sum(failing) * 1000, "failing": len(failing), "endpoints": len(slacks),
            "start": path["start"], "end": path["end"], "excerpt": excerpt(path), "source": report}


# Read one flat session of the whole block
def flat_session(folder, rows, mode, corner, side):
    flat_corner = FLAT_CORNERS[corner]
    name = f"{mode}_{flat_corner}"
    report = os.path.join(folder, f"{name}.rpt")
    row = rows.get((mode, flat_corner))
    text = read_text(report)
    if text is None or row is None:
        if row is None:
            error(f"{folder}/summary.tsv has no block row for {mode} {flat_corner}")
        return None
    figures = re.search(r"^worst setup slack (\S+) ps \(total (\S+) ps\), worst hold slack (\S+) ps$", text, re.M)
    if not figures:
        error(f"{report}: no line of worst setup and hold slack")
        return None
    setup, total, hold = figures.groups()
    section = re.search(r"^== Worst setup and hold paths\n(.*?)(?=^== |\Z)", text, re.M | re.S)
    if not section:
        error(f"{report}: no section of worst setup and hold paths")
        return None
    paths = [path for path in read_paths(report, section.group(1)) if path["kind"] == side]
    if not paths:
        error(f"{report}: no path of type {side}")
        return None
    path = min(paths, key=lambda item: item["slack"])
    try:
        wns = float(setup if side == "max" else hold)
        tns = float(total) if side == "max" else None
    except ValueError:
        error(f"{report}: unparsed slack figures {setup}, {total}, {hold}")
        return None
    listed = row["setup_ps" if side == "max" else "hold_ps"]
    if abs(path["slack"] - wns) > 0.05 or listed != f"{wns:.1f}":
        error(f"{report}: worst path {path['slack']} ps, session {wns} ps, summary {listed} ps disagree")
        return None
    say(f"{report} {side}: worst {wns:.1f} ps, verdict {row['verdict']}")
    return {"wns": wns, "tns": tns, "failing": None, "endpoints": None, "start": path["start"],
            "end": path["end"], "excerpt": excerpt(path), "source": report, "crossing": row}


def read_flat(folder):
    text = read_text(os.path.join(folder, "summary.tsv"))
    if text is None:
        return {}
    lines = [line.split("\t") for line in text.strip("\n").split("\n")]
    header = lines[0]
    needed = ("scope", "mode", "corner", "verdict", "setup_ps", "hold_ps", "crossing_setup_ps", "crossing_hold_ps")
    if any(column not in header for column in needed):
        error(f"{folder}/summary.tsv lacks a column of {', '.join(needed)}")
        return {}
    rows = {}
    for fields in lines[1:]:
        row = dict(zip(header, fields))
        if row.get("scope") == "block":
            rows[(row["mode"], row["corner"])] = row
    return rows


def flat_is_current(folder, netlists):
    for name in (f"{mode}_{corner}.result" for mode in MODES for corner in FLAT_CORNERS.values()):
        result = os.path.join(folder, name)
        if not os.path.isfile(result):
            error(f"missing {result}")
            continue
        for netlist in netlists:
            if os.path.isfile(netlist) and os.path.getmtime(netlist) > os.path.getmtime(result):
                error(f"{result} is older than {netlist}: run make flat-timing again")


def ps(value, digits=1):
    return "" if value is None else f"{value:,.{digits}f}"


def code(name):
    return f"``{name}``"


def summary_rows(results, flat=False):
    rows = []
    for mode in MODES:
        for check, corner, _ in CHECKS:
            result = results[(mode, check, corner)]
            failing = "not recorded" if flat else f"{result['failing']:,} of {result['endpoints']:,}"
            digits = 1 if flat else 2
            tns = "not recorded" if result["tns"] is None else ps(result["tns"], digits)
            rows.append([code(mode), f"{check} {corner}", ps(result["wns"], digits), tns, failing,
                         code(result["start"]), code(result["end"])])
    return rows


# Give each distinct worst path once, with the sessions in which it is the worst
def path_sections(title, results, underline):
    seen = {}
    for mode in MODES:
        for check, corner, _ in CHECKS:
            result = results[(mode, check, corner)]
            key = (result["start"], result["end"], round(result["wns"], 1))
            seen.setdefault(key, [result["excerpt"], []])[1].append(f"{mode} {check} at {corner}")
    text = [title, underline * len(title), ""]
    for lines, sessions in seen.values():
        text += wrap(f"Worst in {', '.join(sessions)}:") + ["", "::", ""]
        text += [f"  {line}" for line in lines] + [""]
    return text


def main():
    parser = argparse.ArgumentParser(description="Timing summary of the hand-off")
    parser.add_argument("--top", default="build/signoff/zfe")
    parser.add_argument("--partition", default="build/signoff/zfe_partition")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--flat-netlists", nargs="*", default=["build/zfe/final/zfe.v",
                        "build/zfe/final/zfe.spef", "build/zfe_partition/final/zfe_partition.v",
                        "build/zfe_partition/final/zfe_partition.spef"])
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--out", default="doc/timing_summary.rst")
    arguments = parser.parse_args()

    # Read both levels' sign-off sessions
    levels = {}
    databases = {}
    for level, folder in (("zfe_partition", arguments.partition), ("zfe", arguments.top)):
        databases[level] = signoff_database(folder)
        levels[level] = {(mode, check, corner): signoff_session(folder, mode, corner, side)
                         for mode in MODES for check, corner, side in CHECKS}

    # Read the flat sessions of the whole block
    flat_is_current(arguments.flat, arguments.flat_netlists)
    rows = read_flat(arguments.flat)
    flat = {(mode, check, corner): flat_session(arguments.flat, rows, mode, corner, side)
            for mode in MODES for check, corner, side in CHECKS}

    missing = [f"{level} {' '.join(key)}" for level, results in list(levels.items()) + [("flat", flat)]
               for key, result in results.items() if result is None]
    if missing or errors:
        for item in missing:
            say(f"ERROR no figures for {item}")
        say(f"FAIL, {len(errors) + len(missing)} errors, {arguments.out} not written")
        return 1

    # Write the page
    top_run = arguments.top_run
    partition_run = arguments.partition_run
    columns = ["Mode", "Check", "WNS (ps)", "TNS (ps)", "Failing endpoints", "Worst path from", "Worst path to"]
    text = ["Timing summary", "==============", ""]
    text += paragraph(
        f"This page is generated by ``make reports`` (``scripts/timing_summary.py``) from the timing outputs "
        f"of sign-off on run ``{partition_run}`` (partition) and run ``{top_run}`` (top), and from "
        f"``make flat-timing`` on run ``{top_run}``. Edit the generator, not this page.")
    text += paragraph(
        "Every figure is sign-off's own or the flat sessions' own. Setup covers every late check (setup, "
        "recovery and output setup) and hold every early check (hold, removal and output hold). The WNS is "
        "the least slack, the TNS the sum of the negative endpoint slacks, and an endpoint fails when its "
        "slack is negative. Sign-off times each level on its extracted parasitics with propagated clocks, "
        "25 ps of setup and 10 ps of hold uncertainty and 5% derates, and times the top with the partition's "
        "Liberty views. Flat timing reads the netlists and parasitics of both levels together. Paths through "
        "an SRAM macro rest on its typical-only timing view with a 10% derate, so their figures are estimates.")
    for level, run, folder in (("zfe_partition", partition_run, arguments.partition), ("zfe", top_run, arguments.top)):
        database, digest, version, verdict = databases[level]
        title = f"Sign-off of ``{level}``, run ``{run}``"
        text += [title, "-" * len(title), ""]
        text += paragraph(f"From ``{folder}/timing``, written by signoff {version} on ``{database}`` "
                          f"(SHA-256 ``{digest}``). {signed_off_sentence(level, verdict)}")
        text += table(summary_rows(levels[level]), columns)
        text += path_sections(f"Worst paths of ``{level}``", levels[level], "~")

    title = f"Flat timing of the whole block, run ``{top_run}``"
    text += [title, "-" * len(title), ""]
    text += paragraph(
        f"From ``{arguments.flat}``, written by ``make flat-timing`` on the final netlists and parasitics of "
        f"both levels. Its sessions record the worst slack of each side and the total negative setup slack, "
        f"but no count of failing endpoints and no total of hold slack, so those cells read \"not recorded\". "
        f"The slow corner is SS and the fast corner FF.")
    text += table(summary_rows(flat, flat=True), columns)
    crossings = []
    for mode in MODES:
        for corner in FLAT_CORNERS:
            row = flat[(mode, "hold", corner)]["crossing"]
            crossings.append([code(mode), corner, row["crossing_setup_ps"], row["crossing_hold_ps"], row["verdict"]])
    text += paragraph("The flat sessions also time the paths through the partition pins on their own.")
    text += table(crossings, ["Mode", "Corner", "Worst setup across (ps)", "Worst hold across (ps)",
                              "Session verdict"])
    text += path_sections("Worst flat paths", flat, "~")

    write_page(arguments.out, text)
    say(f"PASS, {arguments.out} written from runs {partition_run} and {top_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
