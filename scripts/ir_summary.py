#!/usr/bin/env python3
# Static drop summary of the hand-off

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

import numpy

from report_common import file_hash, paragraph, reporter, table, write_page

LEVELS = ("zfe_partition", "zfe")
RAILS = ("VDD", "VSS")
SCALE = 1.25
WORKLOAD_NAMES = {"cues": "back-to-back cues in all partitions", "shift": "continuous shift with random data"}
ITEM = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$")

say, error, errors = reporter("ir_summary")


def read_json(path):
    if not os.path.isfile(path):
        error(f"missing {path}")
        return None
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except ValueError:
        error(f"{path} is not JSON")
        return None


# Check that a sign-off report was made from the database that the build holds now
def check_database(folder, report):
    databases = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
    if len(databases) != 1 or not os.path.isfile(databases[0]):
        error(f"{folder}/report.json names no database that the build holds")
        return None
    if file_hash(databases[0]) != report["inputs"][databases[0]]:
        error(f"{folder}/report.json was made from another {databases[0]} than the one in the build")
        return None
    return databases[0], report["inputs"][databases[0]][:12]


# Find the worst node of a rail in sign-off's per-instance voltages
def worst_node(path, rail, supply):
    if not os.path.isfile(path):
        error(f"missing {path}")
        return None
    worst = None
    partitions = {}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            error(f"{path}: unexpected header {header}")
            return None
        for fields in reader:
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                error(f"{path} line {rows + 2}: unparsed")
                return None
            rows += 1
            fields[0] = fields[0].replace("\\", "")
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0][0] + 1e-12:
                worst = [(drop, fields[0], fields[2], x, y)]
            elif drop > worst[0][0] - 1e-12:
                worst.append((drop, fields[0], fields[2], x, y))
            if re.fullmatch(r"u_partition_\d+", fields[0]):
                partitions[fields[0]] = drop * 1000
    if worst is None:
        error(f"{path}: no nodes")
        return None
    return {"drop_mv": worst[0][0] * 1000, "ties": worst, "nodes": rows, "partitions": partitions}


# Read one level's drop analysis at one workload
def read_level(workload, level, folder):
    report = read_json(os.path.join(folder, "report.json"))
    if report is None:
        return None
    if report.get("top") != level:
        error(f"{folder}/report.json is a report of {report.get('top')}, not {level}")
        return None
    database = check_database(folder, report)
    checks = report.get("checks", {})
    if checks.get("ir", {}).get("status") not in ("pass", "fail", "open") or "power" not in checks:
        error(f"{folder}/report.json has no power and ir checks that ran")
        return None
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        error(f"{folder}/report.json has no figure power_mw or macro_power_mw")
        return None
    if not report.get("verdict"):
        error(f"{folder}/report.json gives no verdict")
        return None
    result = {"folder": folder, "database": database, "verdict": report["verdict"], "power_mw": figures["power_mw"],
              "macro_mw": figures["macro_power_mw"], "status": checks["ir"]["status"],
              "notes": checks["ir"].get("notes", []) + checks["power"].get("notes", []),
              "workload": next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), ""),
              "rails": {}}
    # Take the supply from the VDD log, since the VSS log gives 0 V
    supply_path = os.path.join(folder, "ir", "VDD.log")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", open(supply_path).read(), re.M) \
        if os.path.isfile(supply_path) else None
    if supply is None or float(supply.group(1)) <= 0:
        error(f"{supply_path}: no supply voltage line")
        return None
    supply = float(supply.group(1))
    for rail in RAILS:
        item = next((item for item in checks["ir"]["items"] if item["name"] == f"drop/{rail}"), None)
        parsed = ITEM.match(item["text"]) if item else None
        if not parsed:
            error(f"{folder}/report.json: no item drop/{rail} of the form 'P % (at most L), D mV at NAME (X, Y)'")
            continue
        percent, bar, millivolts, instance, x, y = parsed.groups()

        # Take the worst drop from the tool's own log too
        log_path = os.path.join(folder, "ir", f"{rail}.log")
        log = open(log_path).read() if os.path.isfile(log_path) else ""
        logged = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", log, re.M)
        if not logged:
            error(f"{log_path}: no worst IR drop line")
            continue
        node = worst_node(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail, supply)
        if node is None:
            continue

        # Allow for the report and the log rounding to three digits
        percent_of_node = node["drop_mv"] / supply / 10
        if abs(percent_of_node - float(percent)) > 0.0002 or \
                abs(float(logged.group(1)) * 1000 - node["drop_mv"]) > 0.006 * node["drop_mv"] or \
                abs(float(millivolts) - node["drop_mv"]) > 0.006 * node["drop_mv"]:
            error(f"{folder} {rail}: the report's {millivolts} mV, the log's {logged.group(1)} V and the "
                  f"voltages' worst {node['drop_mv']:.3f} mV disagree")
            continue

        # Take the place that sign-off names among the nodes of the worst drop
        named = [tie for tie in node["ties"] if tie[1] == instance and abs(tie[3] - float(x)) < 0.001
                 and abs(tie[4] - float(y)) < 0.001]
        if not named:
            error(f"{folder} {rail}: sign-off's worst instance {instance} is not among the worst nodes")
            continue
        node.update({"percent": float(percent), "bar": float(bar), "instance": instance, "layer": named[0][2],
                     "x": named[0][3], "y": named[0][4], "supply": supply})
        result["rails"][rail] = node
        say(f"{workload} {level} {rail}: {float(percent):.3f}% ({node['drop_mv']:.2f} mV) at {instance} "
            f"({x}, {y}), {node['nodes']} nodes")
    if len(result["rails"]) != len(RAILS):
        return None
    return result


# Read the 1.25 times figures of make targets and check them against the reports
def read_targets(tsv, log, levels):
    if not os.path.isfile(tsv) or not os.path.isfile(log):
        error(f"missing {tsv} or {log}: run make targets first")
        return None
    figures = {}
    for line in open(tsv).read().strip().split("\n"):
        fields = line.split("\t")
        if len(fields) != 5:
            error(f"{tsv}: unparsed line '{line}'")
            return None
        figures[fields[0]] = {"figure": float(fields[1]), "limit": float(fields[2]), "verdict": fields[3],
                              "source": fields[4].split()}
    read = set(re.findall(r"^ir: \S+ read (\S+), ", open(log).read(), re.M))
    for workload, by_level in levels.items():
        drops = {level: max(rail["percent"] for rail in by_level[level]["rails"].values()) for level in LEVELS}
        expected = {f"{workload}/{level}_ir_drop_pct": SCALE * drops[level] for level in LEVELS}
        expected[f"{workload}/ir_drop_pct"] = SCALE * sum(drops.values())
        for name, value in expected.items():
            if name not in figures:
                error(f"{tsv} has no row {name}")
            elif abs(figures[name]["figure"] - value) > 0.002:
                error(f"{tsv}: {name} is {figures[name]['figure']}, but 1.25 times the reports give {value:.3f}")
        for level in LEVELS:
            path = os.path.join(by_level[level]["folder"], "report.json")
            if path not in read:
                error(f"{log} did not read {path}")
            elif os.path.getmtime(path) > os.path.getmtime(tsv):
                error(f"{path} is newer than {tsv}: run make targets again")
    say(f"{tsv}: the 1.25 times figures agree with the reports")
    return figures


# Read the partition outlines and the die from the top's DEF and the partition's abstract
def read_floorplan(def_path, lef_path):
    if not os.path.isfile(def_path) or not os.path.isfile(lef_path):
        error(f"missing {def_path} or {lef_path}")
        return None
    lef = open(lef_path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
    units = die = None
    places = {}
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            else:
                placed = re.match(r"\s*- (u_partition_\d+) zfe_partition \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
                if placed:
                    places[placed.group(1)] = (float(placed.group(2)), float(placed.group(3)))
    if size is None or units is None or die is None or len(places) != 6:
        error(f"{def_path}: no units, die area, partition size or six partitions")
        return None
    width, height = float(size.group(1)), float(size.group(2))
    outlines = {name: (x / units, y / units, x / units + width, y / units + height) for name, (x, y) in places.items()}
    return {"width": die[2] / units, "height": die[3] / units, "partitions": outlines}


def read_bumps(path, report):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    bumps = {}
    for rail in RAILS:
        points = sources.get(rail, [])
        counted = re.search(rf"{rail} at the (\d+) points of power.sources", " ".join(report["notes"]))
        if not counted or int(counted.group(1)) != len(points):
            error(f"{path} holds {len(points)} {rail} feed points, which is not what sign-off read")
        # Round each feed point to the bump centre on the 50 um grid
        bumps[rail] = sorted({(25 + 50 * round((x - 25) / 50), 25 + 50 * round((y - 25) / 50)) for _, x, y in points})
    return bumps


COLOURS = numpy.array([[48, 18, 59], [65, 105, 225], [30, 180, 200], [80, 200, 90], [240, 220, 40],
                       [245, 130, 30], [200, 20, 20]], dtype=float)


def colour(values):
    position = numpy.clip(values, 0, 1) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction


# Draw one rail's drop over the die, with the partitions at their supply node's drop
def panel(path, rail, supply, floorplan, bumps, worst, top_mv, pixels):
    width = int(round(floorplan["width"] * pixels))
    height = int(round(floorplan["height"] * pixels))
    grid = numpy.full((height, width), -1.0)
    data = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    names = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(0,), dtype=str)
    drops = (supply - data[:, 2] if rail == "VDD" else data[:, 2]) * 1000
    cells = ~numpy.char.startswith(names, "u_partition_")
    columns = numpy.clip((data[cells, 0] * pixels).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (data[cells, 1] * pixels).astype(int), 0, height - 1)
    numpy.maximum.at(grid, (rows, columns), drops[cells])

    # Fill the gaps between cell origins from their neighbours
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(grid < 0, neighbours, grid)

    image = numpy.full((height, width, 3), 225.0)
    for name, (x1, y1, x2, y2) in floorplan["partitions"].items():
        row1, row2 = height - int(y2 * pixels), height - int(y1 * pixels)
        column1, column2 = int(x1 * pixels), int(x2 * pixels)
        grid[row1:row2, column1:column2] = worst["partitions"][name]
    known = grid >= 0
    image[known] = colour(grid[known] / top_mv)
    for name, (x1, y1, x2, y2) in floorplan["partitions"].items():
        row1, row2 = height - int(y2 * pixels), height - int(y1 * pixels) - 1
        column1, column2 = int(x1 * pixels), int(x2 * pixels) - 1
        image[[row1, row2], column1:column2 + 1] = 0
        image[row1:row2 + 1, [column1, column2]] = 0

    # Mark the bump pads of the rail and the worst node
    half = int(8 * pixels)
    for x, y in bumps:
        column, row = int(x * pixels), height - int(y * pixels)
        for edge in (row - half, row + half):
            if 0 <= edge < height:
                image[edge, max(column - half, 0):min(column + half + 1, width)] = 255
        for edge in (column - half, column + half):
            if 0 <= edge < width:
                image[max(row - half, 0):min(row + half + 1, height), edge] = 255
    column, row = int(worst["x"] * pixels), height - int(worst["y"] * pixels)
    rows, columns = numpy.ogrid[:height, :width]
    distance = numpy.hypot(rows - row, columns - column)
    image[(distance > 7) & (distance < 10)] = 0
    return image


def draw_map(out, workload, run, level, floorplan, bumps, top_mv, pixels):
    margin, gap, bar = 40, 50, 24
    panels = [panel(os.path.join(level["folder"], "ir", f"{rail}.voltage.csv"), rail, level["rails"][rail]["supply"],
                    floorplan, bumps[rail], level["rails"][rail], top_mv, pixels) for rail in RAILS]
    height, width, _ = panels[0].shape
    canvas = numpy.full((2 * margin + 2 * height + gap, width + 2 * margin + 110, 3), 255.0)
    for index, image in enumerate(panels):
        top = margin + index * (height + gap)
        canvas[top:top + height, margin:margin + width] = image
    scale_top, scale_height = margin, 2 * height + gap
    levels = numpy.linspace(1, 0, scale_height)[:, None]
    canvas[scale_top:scale_top + scale_height, width + margin + 20:width + margin + 20 + bar] = colour(levels)

    ppm = out + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
        handle.write(canvas.astype(numpy.uint8).tobytes())

    # Label the panels and the scale
    labels = [(margin, margin - 10, f"{workload} workload, run {run}, {level['power_mw']:.1f} mW: VDD drop, "
               f"worst {level['rails']['VDD']['drop_mv']:.2f} mV (circled)"),
              (margin, margin + height + gap - 10, f"VSS rise, worst {level['rails']['VSS']['drop_mv']:.2f} mV "
               f"(circled); white squares are the bump pads of each rail")]
    for index, rail in enumerate(RAILS):
        for name, (x1, y1, x2, y2) in floorplan["partitions"].items():
            labels.append((margin + int(x1 * pixels) + 6, margin + index * (height + gap) + height
                           - int(y2 * pixels) + 18, f"{name}: {level['rails'][rail]['partitions'][name]:.2f} mV"))
    for fraction in (0, 0.25, 0.5, 0.75, 1):
        labels.append((width + margin + 20 + bar + 6, int(scale_top + (1 - fraction) * scale_height) + 5,
                       f"{fraction * top_mv:.1f} mV"))
    command = ["convert", ppm, "-font", "DejaVu-Sans", "-pointsize", "14", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    command += ["+dither", "-colors", "255", "-strip", out]
    try:
        subprocess.run(command, check=True, capture_output=True)
    except (OSError, subprocess.CalledProcessError) as failure:
        error(f"convert failed on {out}: {failure}")
    os.remove(ppm)
    say(f"drew {out}")


def place(rail):
    layer = f", {rail['layer']}" if rail["layer"] else ""
    return f"``{rail['instance']}`` ({rail['x']:.2f}, {rail['y']:.2f}{layer})"


def main():
    parser = argparse.ArgumentParser(description="Static drop summary of the hand-off")
    parser.add_argument("--cues", nargs=2, default=["build/signoff/zfe_partition", "build/signoff/zfe"],
                        metavar=("PARTITION", "TOP"))
    parser.add_argument("--shift", nargs=2, default=["build/signoff/zfe_partition_shift", "build/signoff/zfe_shift"],
                        metavar=("PARTITION", "TOP"))
    parser.add_argument("--targets", default="build/targets/runs/ir.tsv")
    parser.add_argument("--def", dest="def_path", default="build/zfe/final/zfe.def")
    parser.add_argument("--lef", default="build/zfe_partition/abstract/zfe_partition.lef")
    parser.add_argument("--bumps", default="signoff/zfe.power.toml")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--out", default="doc/ir_summary.rst")
    parser.add_argument("--images", default="doc/images")
    parser.add_argument("--pixels", type=float, default=1.6, help="pixels a micron")
    arguments = parser.parse_args()

    # Read both levels at both workloads
    folders = {"cues": arguments.cues, "shift": arguments.shift}
    levels = {workload: {level: read_level(workload, level, folder) for level, folder in zip(LEVELS, pair)}
              for workload, pair in folders.items()}
    missing = [f"{workload} {level}" for workload, by_level in levels.items()
               for level, result in by_level.items() if result is None]
    if missing:
        error(f"no drop figures for {', '.join(missing)}")
        say(f"FAIL, {len(errors)} errors, nothing written")
        return 1
    targets = read_targets(arguments.targets, os.path.splitext(arguments.targets)[0] + ".log", levels)
    floorplan = read_floorplan(arguments.def_path, arguments.lef)
    bumps = read_bumps(arguments.bumps, levels["cues"]["zfe"])
    if errors or targets is None or floorplan is None:
        say(f"FAIL, {len(errors)} errors, nothing written")
        return 1

    # Draw the top's maps on one scale
    top_mv = max(rail["drop_mv"] for by_level in levels.values() for rail in by_level["zfe"]["rails"].values())
    top_mv = max(1.0, numpy.ceil(top_mv))
    images = {}
    for workload in levels:
        images[workload] = os.path.join(arguments.images, f"zfe_ir_{workload}.png")
        draw_map(images[workload], workload, arguments.top_run, levels[workload]["zfe"], floorplan, bumps, top_mv,
                 arguments.pixels)
    if errors:
        say(f"FAIL, {len(errors)} errors")
        return 1

    # Write the page
    runs = {"zfe_partition": arguments.partition_run, "zfe": arguments.top_run}
    text = ["Static drop summary", "===================", ""]
    text += paragraph(
        f"This page is generated by ``make reports`` (``scripts/ir_summary.py``) from the drop analyses "
        f"of sign-off on run ``{runs['zfe_partition']}`` (partition) and run ``{runs['zfe']}`` (top) and "
        f"from ``make targets`` on the same reports. Edit the generator, not this page.")
    text += paragraph(
        "Sign-off analyses each level's static drop at its workload's power, with ideal supplies at the "
        "level's feed points, and reports the worst instance of each rail. VSS figures are the rise of "
        "the ground. The drops of the two levels add along the supply path, so the whole block's figure "
        "is the sum of the two levels' worst drops, which can lie in different places, and is an upper "
        "bound. Static drop is linear in the current, so the 1.25 times figures are 1.25 times the "
        "analysed ones, as ``make targets`` takes them. The SRAM power in every figure rests on the "
        "macro's abstract model and is an estimate.")

    # Say which level the whole sign-off signed off; the cue workload's
    # folders hold each level's whole sign-off, the shift workload's only
    # its power and ir checks
    for level in LEVELS:
        verdict = levels["cues"][level]["verdict"]
        if verdict == "PASS":
            text += paragraph(f"The whole sign-off of ``{level}`` on run ``{runs[level]}`` gives SIGNOFF PASS: "
                              f"the level is signed off.")
        else:
            text += paragraph(f"The whole sign-off of ``{level}`` on run ``{runs[level]}`` gives SIGNOFF {verdict}: "
                              f"the level is not signed off, and its figures here are those of its routed "
                              f"database as it stands.")

    # List each workload's runs
    rows = []
    for workload, by_level in levels.items():
        for level in LEVELS:
            result = by_level[level]
            database, digest = result["database"]
            rows.append([WORKLOAD_NAMES[workload], f"``{level}``, run ``{runs[level]}``", f"``{result['folder']}``",
                         f"``{database}`` (``{digest}``)", result["workload"]])
    text += ["Analyses", "--------", ""]
    text += table(rows, ["Workload", "Level", "Sign-off folder", "Database (SHA-256)", "Power run"])

    # Tabulate power and drops at both scales
    for workload, by_level in levels.items():
        title = f"Workload: {WORKLOAD_NAMES[workload]}"
        text += [title, "-" * len(title), ""]
        rows = []
        for scale in (1.0, SCALE):
            for level in LEVELS:
                result = by_level[level]
                for rail in RAILS:
                    node = result["rails"][rail]
                    rows.append([f"{scale:.2f}", f"``{level}``", f"{scale * result['power_mw']:.2f}", rail,
                                 f"{scale * node['percent']:.3f}", f"{scale * node['drop_mv']:.2f}", place(node)])
            for rail in RAILS:
                drop = sum(by_level[level]["rails"][rail]["percent"] for level in LEVELS)
                millivolts = sum(by_level[level]["rails"][rail]["drop_mv"] for level in LEVELS)
                rows.append([f"{scale:.2f}", "whole block", f"{scale * by_level['zfe']['power_mw']:.2f}", rail,
                             f"{scale * drop:.3f}", f"{scale * millivolts:.2f}", "sum of the two levels' worst"])
        text += table(rows, ["Scale", "Level", "Power (mW)", "Rail", "Worst drop (%)", "Worst drop (mV)",
                             "Worst instance (x, y in um of the level, layer)"])
        top = by_level["zfe"]
        own = top["power_mw"] - top["macro_mw"]
        counted = [note for note in top["notes"] if "counts with" in note]
        text += paragraph(
            f"The top's power includes its six partitions at {top['macro_mw']:.2f} mW together, "
            f"and its own logic takes {own:.2f} mW. Sign-off's note: {'; '.join(counted) or 'none'}.")
        if workload == "shift":
            partition = by_level["zfe_partition"]["power_mw"]
            text += paragraph(
                f"The top's analysis of this workload therefore counts each partition at its cue "
                f"workload's power rather than at its own shift power of {partition:.2f} mW, so the "
                f"top's shift drop is an upper bound. With the partitions at their shift power the "
                f"whole block takes about {own + 6 * partition:.1f} mW in shift.")
        text += [f".. image:: images/{os.path.basename(images[workload])}", ""]
        text += paragraph(
            f"The top's drop map at this workload, drawn from sign-off's per-instance voltages "
            f"(``{top['folder']}/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``). The top's analysis "
            f"draws each partition's current at one node near its centre, so each partition is drawn "
            f"in that node's colour. The white squares are the bump pads that feed the rail, and the "
            f"circle marks the worst instance.")

    # Judge each level against its share of the limit
    rows = []
    for workload in levels:
        for name, label in ((f"{workload}/zfe_partition_ir_drop_pct", "``zfe_partition``"),
                            (f"{workload}/zfe_ir_drop_pct", "``zfe``"), (f"{workload}/ir_drop_pct", "whole block")):
            row = targets[name]
            rows.append([WORKLOAD_NAMES[workload], label, f"{row['figure']:.3f}", f"{row['limit']:.1f}",
                         f"{100 * row['figure'] / row['limit']:.0f}%", row["verdict"]])
    text += ["Shares of the limit", "-------------------", ""]
    text += paragraph(
        "The Honeyeater-ZFE specification (Power grid and static IR drop) allows 3% on each rail at "
        "1.25 times the power of each workload, shared as 0.5% to the partition and 2.5% to the top, "
        "or 0.4% and 2.0% at the workload's own power, which sign-off's ir check holds each level to. "
        "The table gives the worse rail of each level at 1.25 times, as ``make targets`` reports it in "
        f"``{arguments.targets}``.")
    text += table(rows, ["Workload", "Level", "Drop at 1.25 times (%)", "Limit (%)", "Share used", "Verdict"])

    write_page(arguments.out, text)
    say(f"PASS, {arguments.out} written from runs {runs['zfe_partition']} and {runs['zfe']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
