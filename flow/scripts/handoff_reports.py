#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shutil
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from handoff_manifest import sha256

# levels, modes and views
LEVELS = ("cre_chan", "cre_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
VIEWS = ("cre_chan.lef", "cre_chan_slow.lib", "cre_chan_typical.lib", "cre_chan_fast.lib")


def fail(message):
    sys.exit(f"handoff: {message}")


# file read with check
def read(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


# settings with includes
def merge(settings, added):
    for key, value in added.items():
        if isinstance(value, dict) and isinstance(settings.get(key), dict):
            merge(settings[key], value)
        else:
            settings[key] = value


def configuration(root, level):
    settings = tomllib.loads(read(root / "signoff" / f"{level}.toml"))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(settings, tomllib.loads(read(root / name)))
    return settings


# inputs judged by sign-off
def judged_name(report, ending):
    names = [name for name in report["inputs"] if name.endswith(ending)]
    if len(names) != 1:
        fail(f"sign-off of {report['name']} names {len(names)} inputs ending in {ending}")
    return names[0]


def judged_input(report, ending):
    return report["inputs"][judged_name(report, ending)]


# order-free Liberty compare
def liberty_groups(path):
    stack = [[]]
    for line in read(path).splitlines():
        line = line.strip()
        if line.endswith("{"):
            stack.append([line])
        elif line == "}":
            group = stack.pop()
            stack[-1].append((group[0], sorted(group[1:], key=repr)))
        elif line:
            stack[-1].append(line)
    if len(stack) != 1:
        fail(f"{path} has unbalanced groups")
    return sorted(stack[0], key=repr)


# unchanged inputs and layouts
def check_inputs(root, reports):
    for level, report in reports.items():
        for name, digest in report["inputs"].items():
            if not (root / name).is_file() or sha256(root / name) != digest:
                fail(f"{name} is not the file that sign-off of {level} judged")


def check_layouts(root, build, output, reports):
    # layouts and GDS
    for level, report in reports.items():
        if sha256(build / level / "results" / "6_final.odb") != judged_input(report, f"/{level}/results/6_final.odb"):
            fail(f"{build / level}/results/6_final.odb is not the layout that sign-off judged")
        if sha256(output / level / f"{level}.gds") != judged_input(report, f"/{level}/results/6_final.gds"):
            fail(f"{level}.gds is not the GDS that sign-off judged")

    # compare the Liberty views group by group, since write_timing_model orders a pin's timing
    # groups differently each session
    for view in VIEWS:
        judged = root / judged_name(reports["cre_top"], f"/{view}")
        written = output / "cre_chan" / view
        if view.endswith(".lib"):
            same = liberty_groups(written) == liberty_groups(judged)
        else:
            same = sha256(written) == sha256(judged)
        if not same:
            fail(f"the hand-off's {view} differs from the view that cre_top was signed off with")


def slack_items(report):
    return {item["name"]: item for item in report["checks"]["slack"]["items"]}


def write_timing(signoff, output, level, report):
    folder = output / level / "timing"
    folder.mkdir()
    items = slack_items(report)
    # copy each timing report
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                source = signoff / level / "timing" / mode / corner / f"{kind}.rpt"
                if not source.is_file() or source.stat().st_size == 0:
                    fail(f"no {kind} report {source}")
                shutil.copyfile(source, folder / f"{mode}_{corner}_{kind}.rpt")
                if f"{kind}/{mode}/{corner}" not in items:
                    fail(f"sign-off of {level} gives no {kind} slack for {mode} at {corner}")

    # summary file
    lines = [f"{level} timing at sign-off (verdict {report['verdict']}), times in ns", ""]
    for name in ("corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions"):
        check = report["checks"][name]
        lines.append(f"{name:<12} {check['status']}")
        lines += [f"  note: {note}" for note in check["notes"]]
    lines.append("")
    lines.append(f"{'item':<28} {'status':<7} result")
    lines += [f"{name:<28} {item['status']:<7} {item['text']}" for name, item in items.items()]
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")


# IR report lines
def ir_report(log):
    lines = read(log).splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("########## IR report")), None)
    if start is None:
        fail(f"{log} holds no IR report")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith("#####")), None)
    if end is None:
        fail(f"{log} holds an unfinished IR report")
    return lines[start + 1:end]


# top-layer pin shapes
def pin_shapes(lef, rail):
    text = read(lef)
    block = re.search(rf"^\s*PIN {rail}\b(.*?)^\s*END {rail}\b", text, re.S | re.M)
    if not block:
        fail(f"{lef} has no pin {rail}")
    shapes = []
    layer = None
    for line in block.group(1).splitlines():
        if match := re.match(r"\s*LAYER (\S+) ;", line):
            layer = match.group(1)
        elif match := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
            shapes.append((layer, *map(float, match.groups())))
    if not shapes:
        fail(f"{lef} gives pin {rail} no shapes")
    top = max({shape[0] for shape in shapes}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    return [shape for shape in shapes if shape[0] == top]


# SRAM power rows
def macro_power(signoff, level, settings):
    added = settings.get("power", {}).get("macro_mw", {})
    if not added:
        return []
    liberty = defaultdict(list)
    for row in csv.DictReader(read(signoff / level / "power" / "instances.tsv").splitlines(), delimiter="\t"):
        if row["cell"] in added:
            liberty[row["cell"]].append(1e3 * float(row["total_w"]))
    lines = [f"{'macro':<18} {'count':>5} {'Liberty mW':>11} {'assumed mW':>11} {'total mW':>9}"]
    for cell, assumed in sorted(added.items()):
        if not liberty[cell]:
            fail(f"the power report of {level} has no instance of {cell}")
        mean = sum(liberty[cell]) / len(liberty[cell])
        lines.append(f"{cell:<18} {len(liberty[cell]):>5} {mean:>11.3f} {assumed:>11.3f} {mean + assumed:>9.3f}")
    return lines


def write_ir(signoff, output, level, report, settings):
    check = report["checks"]["ir"]
    items = {item["name"]: item for item in check["items"]}
    sources = settings.get("power", {}).get("sources", {})
    lines = [f"{level} static IR drop at sign-off ({check['status']})", ""]
    lines += [f"note: {note}" for note in check["notes"]]
    # drop and feeds per rail
    for rail in RAILS:
        if f"drop/{rail}" not in items:
            fail(f"sign-off of {level} gives no IR drop for {rail}")
        lines += ["", f"{rail}: {items[f'drop/{rail}']['text']}"]
        lines += ["  " + line for line in ir_report(signoff / level / "ir" / f"{rail}.log")]
        if rail in sources:
            lines.append(f"  feed points, {len(sources[rail])} from power.sources in signoff/{level}.toml (layer, x um, y um):")
            lines += [f"    {layer} {x:.3f} {y:.3f}" for layer, x, y in sources[rail]]
        else:
            shapes = pin_shapes(output / level / f"{level}.lef", rail)
            lines.append(f"  feed points, the {len(shapes)} pin shapes of {level}.lef on its top layer (layer, x1 y1 x2 y2 um):")
            lines += [f"    {layer} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}" for layer, x1, y1, x2, y2 in shapes]
    # SRAM power table
    assumed = macro_power(signoff, level, settings)
    if assumed:
        lines += ["", "SRAM power in the IR drop and the power report, each instance on the workload, with the",
                  "assumed full-rate figure (power.macro_mw in signoff/) added to Liberty's:", ""]
        lines += assumed
    (output / level / "ir.txt").write_text("\n".join(lines) + "\n")


def write_power(signoff, output, level, report, settings):
    check = report["checks"]["power"]
    lines = [f"{level} power at sign-off ({check['status']})", ""]
    lines += [f"{item['name']:<20} {item['text']}" for item in check["items"]]
    lines += [f"note: {note}" for note in check["notes"]]
    lines.append("")
    # power figures
    for name, value in report["figures"].items():
        if name.endswith("power_mw"):
            lines.append(f"{name:<24} {value:10.3f}")
    assumed = macro_power(signoff, level, settings)
    if assumed:
        lines += [""] + assumed
    (output / level / "power.txt").write_text("\n".join(lines) + "\n")


# flat timing summary
def write_flat_timing(build, measure, output):
    layouts = [build / level / "results" / f"6_final.{suffix}" for level in LEVELS for suffix in ("v", "spef")]
    newest = max(path.stat().st_mtime for path in layouts)
    lines = ["Flat timing of the top with the four partitions, from make measure", ""]
    for mode in MODES:
        for corner in ("SS", "FF"):
            log = measure / f"flat_{mode}_{corner}.log"
            figures = [line for line in read(log).splitlines() if re.match(r"(cre_|flat/| {10})", line)]
            if log.stat().st_mtime < newest:
                fail(f"{log} is older than the layouts; run make measure again")
            if not any("worst hold slack" in line for line in figures):
                fail(f"{log} gives no worst hold slack")
            lines += figures + [""]
    (output / "flat_timing.txt").write_text("\n".join(lines))


def write_skew(root, build, output):
    measured = {}
    # measured rows by level
    for level in LEVELS:
        for view in ("func", "shift.SS", "shift.FF"):
            for row in csv.DictReader(read(build / level / "handoff" / f"skew.{view}.tsv").splitlines(), delimiter="\t"):
                measured[level, row["pins"], view] = row
    columns = ["level", "clock", "pins", "target_ps", "achieved_ss_ps", "within_20_ps", "reason", "path", "sinks",
               "affected_inputs", "hold_func_ss_ps", "hold_func_ff_ps", "hold_shift_ss_ps", "hold_shift_ff_ps"]
    rows = []
    # planned rows with figures
    for planned in csv.DictReader(read(root / "flow" / "skew_schedule.csv").splitlines()):
        level, pins = planned["level"], planned["pins"]
        figures = {view: measured.get((level, pins, view)) for view in ("func", "shift.SS", "shift.FF")}
        missing = [view for view, row in figures.items() if row is None]
        if missing:
            fail(f"no figures for the skew schedule row {level} {pins} in {', '.join(missing)}")
        achieved = [row["achieved_ps"] for row in figures.values() if row["clock"] == planned["clock"] and row["achieved_ps"] != "-"]
        if not achieved:
            fail(f"no mode gives {planned['clock']} at {level} {pins}")
        offset = float(achieved[0])
        rows.append({
            "level": level, "clock": planned["clock"], "pins": pins, "target_ps": planned["offset_ps"],
            "achieved_ss_ps": f"{offset:.1f}",
            "within_20_ps": "yes" if abs(offset - float(planned["offset_ps"])) <= 20 else "no",
            "reason": planned["reason"], "path": planned["path"], "sinks": figures["func"]["sinks"],
            "affected_inputs": figures["func"]["affected_pins"],
            "hold_func_ss_ps": figures["func"]["hold_slow_ps"], "hold_func_ff_ps": figures["func"]["hold_fast_ps"],
            "hold_shift_ss_ps": figures["shift.SS"]["hold_slow_ps"], "hold_shift_ff_ps": figures["shift.FF"]["hold_fast_ps"],
        })
    if not rows:
        fail("flow/skew_schedule.csv lists no offset")
    # write the table
    with open(output / "skew_schedule.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)


# open items list
def open_items(root):
    items = []
    for line in read(root / "signoff" / "pending").splitlines():
        if not line.strip():
            continue
        key, _, text = line.strip().partition(" ")
        summary = re.split(r" \(|\. ", text.strip())[0]
        items.append(f"- {key}: {summary}")
    return items


def write_readme(root, output, reports, arguments):
    verdicts = ", ".join(f"{level} {report['verdict']}" for level, report in reports.items())
    drops = {level: report["figures"]["ir_drop_pct"] for level, report in reports.items()}
    signed_off = all(report["verdict"] == "PASS" for report in reports.values())
    # README text
    lines = [
        f"Tonasket-CRE hand-off of run {arguments.run}, commit {arguments.commit}",
        "",
        "This folder holds the routed partition cre_chan, which the top places four times, and the",
        "top cre_top, each with the views and constraints for chip integration and the reports of",
        "its sign-off. MANIFEST.tsv lists every file with its size and SHA-256.",
        "",
        f"Sign-off verdicts: {verdicts}."
        + ("" if signed_off else " The design is not signed off."),
        "",
        "Each level's folder holds its GDS, LEF, final netlist and SPEF, Liberty views at the ASAP7",
        "SS (slow), TT (typical) and FF (fast) corners, the SDC of the functional (func) mode, and",
        "one SDC of the scan shift (shift) mode for each corner (LEVEL.shift.SS.sdc, .TT.sdc and",
        ".FF.sdc), since the shift budgets of the partition's clock pins differ by corner. The SDCs",
        "were written by OpenSTA from the project's constraints",
        "on the final layout with its SPEF, as sign-off reads them (scan_en held, clocks propagated).",
        "Times are in ps and capacitances in fF. Most port delays count from a register's clock pin",
        "(-reference_pin) near the clock's mean arrival, so each SDC needs its level's netlist.",
        "timing/ holds sign-off's worst setup and hold paths for each mode and corner (in ns) and a",
        "summary, ir.txt the static IR drop of each rail with its feed points, and power.txt the",
        "power on the bench's workload. The top's netlist and SPEF hold the partitions as",
        "instances of cre_chan, whose own netlist and SPEF go under each instance for flat timing.",
        "",
        "skew_schedule.csv lists each intentional clock offset with its target, the offset achieved",
        "at SS on the final layout and the worst hold slack at the inputs that it moves, in both",
        "modes at SS and FF. flat_timing.txt gives the timing of the top and the partitions together.",
        f"The worst static IR drops, {drops['cre_top']:.2f} % at the top and {drops['cre_chan']:.2f} % in the partition,",
        f"add to {sum(drops.values()):.2f} % of the supply.",
        "",
        "Estimates",
        "",
        "The SRAMs (fakeram_256x64, fakeram7_128x64) have a typical view only, which serves every",
        "corner with twice the derate, and the top sees cre_chan through its abstract Liberty.",
        "The figures that rest on them are estimates: the top's timing reports and Liberty views,",
        "every path into or out of an SRAM, the SRAM offset of the skew schedule and its hold slack,",
        "and the top's power and IR drop, in which each SRAM counts with its Liberty power and an",
        "assumed full-rate figure (ir.txt) and each partition with the power of its own run.",
    ]
    items = open_items(root)
    if items:
        lines += ["", "Open items", "", "These misses stand in the project's list of open items:", ""] + items
    (output / "README.txt").write_text("\n".join(lines) + "\n")


# command line
def main():
    parser = argparse.ArgumentParser(description="Write the hand-off's reports from sign-off and measurement outputs.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True, help="the flow's build folder")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder")
    parser.add_argument("--measure", type=Path, required=True, help="make measure's output folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--inputs-only", action="store_true", help="only check that sign-off's inputs are unchanged")
    arguments = parser.parse_args()

    # reports and input check
    reports = {level: json.loads(read(arguments.signoff / level / "report.json")) for level in LEVELS}
    check_inputs(arguments.root, reports)
    if arguments.inputs_only:
        return
    check_layouts(arguments.root, arguments.build, arguments.output, reports)
    # per-level reports
    for level, report in reports.items():
        settings = configuration(arguments.root, level)
        write_timing(arguments.signoff, arguments.output, level, report)
        write_ir(arguments.signoff, arguments.output, level, report, settings)
        write_power(arguments.signoff, arguments.output, level, report, settings)
    write_flat_timing(arguments.build, arguments.measure, arguments.output)
    write_skew(arguments.root, arguments.build, arguments.output)
    write_readme(arguments.root, arguments.output, reports, arguments)


if __name__ == "__main__":
    main()
