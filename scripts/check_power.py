#!/usr/bin/env python3
"""Judge the power of the idle and 25% load runs against the full-load run, seed by seed, and give the
power and toggle rates of each run by unit and by kind."""

import argparse
import json
import re
import sys

from netlist import NetlistError
from power_units import CLOCK_UNITS, SPARE_UNITS, UNITS, Classifier, UnitError
from results import ResultError, read_result, run_problem

LIMITS = {"idle": 15.0, "load25": 40.0}
FIGURES = ("full", "idle", "load25")
ANNOTATED_SHARE = 0.95
KINDS = ("internal", "switching", "leakage")
GROUPS = ("Sequential", "Combinational", "Clock")

# The instance table is written with seven digits and the report's groups with five, so their sums may
# differ from the session's totals by rounding alone.
SUM_TOLERANCE = 1e-3
GROUP_TOLERANCE = 5e-4


def window(log):
    """The measured window that the bench prints, in ns, and whether the run passed."""
    figures = {}
    passed = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = words[2]
            if line.strip() == "BENCH PASS":
                passed = True
    if "window_from_ns" not in figures or "window_to_ns" not in figures:
        raise ResultError(f"{log}: no measured window")
    return float(figures["window_from_ns"]), float(figures["window_to_ns"]), passed


def activity_duration(saif):
    with open(saif) as handle:
        for line in handle:
            match = re.match(r"\(DURATION\s+(\d+)\)", line.strip())
            if match:
                return int(match.group(1)) / 1000.0
            if line.startswith("(INSTANCE"):
                break
    raise ResultError(f"{saif}: no duration")


def read_instances(path, classifier):
    """Internal, switching and leakage power in mW, output transitions per second and output count,
    summed by unit."""
    units = {unit: [0.0, 0.0, 0.0, 0.0, 0] for unit in UNITS}
    cells = 0
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise ResultError(f"{path}: incomplete")
    for number, words in enumerate(lines[1:-1], 2):
        if len(words) != 6:
            raise ResultError(f"{path}:{number}: line not understood: {' '.join(words)}")
        try:
            values = [float(word) for word in words[1:5]] + [int(words[5])]
        except ValueError:
            raise ResultError(f"{path}:{number}: line not understood: {' '.join(words)}")
        try:
            sums = units[classifier.unit(words[0])]
        except UnitError as error:
            raise ResultError(f"{path}:{number}: {error}")
        for k in range(3):
            sums[k] += values[k] * 1e3
        sums[3] += values[3]
        sums[4] += values[4]
        cells += 1
    return units, cells


def read_groups(path):
    """Power of the report's cell groups by kind, in mW."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise ResultError(f"{path}: {error}")
    groups = {}
    for group in GROUPS + ("Total",):
        if group not in report:
            raise ResultError(f"{path}: no group {group}")
        try:
            groups[group] = {kind: float(report[group][kind]) * 1e3 for kind in KINDS + ("total",)}
        except (KeyError, TypeError, ValueError):
            raise ResultError(f"{path}: group {group} not understood")
    return groups


def read_run(spec, classifier, problems):
    """Power of one run, from FOLDER:SIMULATION:SESSION.

    The simulation left SIMULATION_full.log (the whole run), SIMULATION_window.log and SIMULATION.saif
    (the measured window), and SIMULATION_pins.log; the power session left SESSION.txt,
    SESSION_instances.txt, SESSION_report.json and SESSION_power.log. A simulation named RUN_SEED ran
    with that seed.
    """
    folder, simulation, session = spec.split(":")
    name = simulation if simulation == session else f"{session} from {simulation}"
    base = f"{folder}/{simulation}"
    full_log = base + "_full.log"
    saif = base + ".saif"
    logs = ((full_log, (0,)), (base + "_window.log", (0, 1)), (base + "_pins.log", (0,)),
            (f"{folder}/{session}_power.log", (0,)))
    for log, allowed in logs:
        problem = run_problem(log, allowed)
        if problem:
            problems.append(problem)
            return None
    try:
        start, end, passed = window(full_log)
        if not passed:
            problems.append(f"{name}: the bench did not pass on the netlists")
        duration = activity_duration(saif)
        if abs(duration - (end - start)) > 2.0:
            problems.append(f"{name}: activity covers {duration:.0f} ns, the window {end - start:.0f} ns")
        values = read_result(f"{folder}/{session}.txt", ("total_mw", "internal_mw", "switching_mw", "leakage_mw",
                                                         "blocks_mw", "annotated_pins", "unannotated_pins",
                                                         "cells"))
        units, cells = read_instances(f"{folder}/{session}_instances.txt", classifier)
        groups = read_groups(f"{folder}/{session}_report.json")
    except (OSError, ResultError) as error:
        problems.append(str(error))
        return None
    pins = values["annotated_pins"] + values["unannotated_pins"]
    if values["annotated_pins"] < ANNOTATED_SHARE * pins:
        problems.append(f"{name}: activity on {values['annotated_pins']:.0f} of {pins:.0f} pins")

    # the units must add up to the session's totals and to the report's groups
    total = values["total_mw"]
    unit_total = sum(sum(sums[:3]) for sums in units.values())
    clock_total = sum(sum(units[unit][:3]) for unit in CLOCK_UNITS)
    if cells != values["cells"]:
        problems.append(f"{name}: {cells} cells in the instance table, {values['cells']:.0f} in the session")
    if abs(unit_total - total) > SUM_TOLERANCE * total + 1e-3:
        problems.append(f"{name}: units add up to {unit_total:.3f} mW, the session to {total:.3f} mW")
    if abs(groups["Total"]["total"] - total) > GROUP_TOLERANCE * total + 1e-3:
        problems.append(f"{name}: report total {groups['Total']['total']:.3f} mW, the session {total:.3f} mW")
    if abs(groups["Clock"]["total"] - clock_total) > GROUP_TOLERANCE * total + 1e-3:
        problems.append(f"{name}: clock cells by name {clock_total:.3f} mW, the report's clock group "
                        f"{groups['Clock']['total']:.3f} mW")

    seed = re.search(r"_(\d+)$", simulation)
    values.update(name=simulation, seed=seed.group(1) if seed else "-", window=(start, end), units=units,
                  groups=groups)
    return values


def unit_table(run, period_ns):
    rows = []
    for unit in UNITS:
        internal, switching, leakage, transitions, outputs = run["units"][unit]
        # levels without spares keep their table
        if unit in SPARE_UNITS and not any(run["units"][unit]):
            continue
        rate = transitions * period_ns * 1e-9 / outputs if outputs else 0.0
        rows.append([unit, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{internal + switching + leakage:.3f}", f"{rate:.3f}"])
    rows.append(["total", f"{run['internal_mw']:.3f}", f"{run['switching_mw']:.3f}", f"{run['leakage_mw']:.3f}",
                 f"{run['total_mw']:.3f}", ""])
    return rows


def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_summary(path, label, sets, ratios, period_ns):
    parts = [f"Power of {label} at SS, 0.63 V, 100 C, written by scripts/check_power.py", ""]
    rows = []
    for index, runs in enumerate(sets):
        for figure in FIGURES:
            run = runs[figure]
            start, end = run["window"]
            ratio = f"{ratios[index][figure]:.1f}" if figure in LIMITS else ""
            rows.append([figure, run["name"], run["seed"], f"{start:.0f} to {end:.0f}", f"{(end - start) / 1e3:.2f}",
                         f"{run['total_mw']:.3f}", ratio])
    parts += [rst_table(["Figure", "Run", "Seed", "Window (ns)", "Length (us)", "Power (mW)", "Of full load (%)"],
                        rows), ""]
    for figure in FIGURES:
        run = sets[0][figure]
        parts += [f"{figure}, run {run['name']}, seed {run['seed']}, by unit (mW; toggle rate in transitions "
                  "per output pin and clk cycle)", ""]
        parts += [rst_table(["Unit", "Internal", "Switching", "Leakage", "Total", "Toggle rate"],
                            unit_table(run, period_ns)), ""]
    rows = []
    for group in GROUPS + ("Total",):
        for figure in FIGURES:
            values = sets[0][figure]["groups"][group]
            rows.append([group.lower(), figure] + [f"{values[kind]:.3f}" for kind in KINDS + ("total",)])
    parts += ["Report groups of the first seed (mW)", ""]
    parts += [rst_table(["Group", "Figure", "Internal", "Switching", "Leakage", "Total"], rows), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(parts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--full", action="append", required=True, help="FOLDER:SIMULATION:SESSION, once a seed")
    parser.add_argument("--idle", action="append", required=True)
    parser.add_argument("--load25", action="append", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-module", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--min-seeds", type=int, default=1)
    parser.add_argument("--summary")
    args = parser.parse_args()

    problems = []
    if not len(args.full) == len(args.idle) == len(args.load25):
        print(f"POWER FAIL {args.label}: {len(args.full)} full-load, {len(args.idle)} idle and "
              f"{len(args.load25)} 25% load runs do not pair up")
        return 1
    if len(args.full) < args.min_seeds:
        problems.append(f"{len(args.full)} seeds, at least {args.min_seeds} needed for the spread")
    try:
        classifier = Classifier(args.block_netlist, args.block_module, args.cell_models)
    except (OSError, NetlistError, UnitError) as error:
        print(f"POWER FAIL {args.label}: units: {error}")
        return 1

    sets = []
    for specs in zip(args.full, args.idle, args.load25):
        runs = {figure: read_run(spec, classifier, problems) for figure, spec in zip(FIGURES, specs)}
        for figure, run in runs.items():
            if run:
                print(f"power: {figure:6s} {run['name']:12s} {run['total_mw']:8.3f} mW, tiles {run['blocks_mw']:8.3f} "
                      f"mW, clock {run['groups']['Clock']['total']:7.3f} mW, leakage {run['leakage_mw']:6.3f} mW, "
                      f"window {run['window'][0]:.0f} to {run['window'][1]:.0f} ns")
        sets.append(runs)
    if not all(all(runs.values()) for runs in sets):
        print(f"POWER FAIL {args.label}: " + "; ".join(problems))
        return 1

    ratios = []
    for runs in sets:
        full = runs["full"]["total_mw"]
        if full <= 0:
            problems.append(f"{runs['full']['name']}: no full-load power")
            full = float("nan")
        ratio = {name: 100.0 * runs[name]["total_mw"] / full for name in LIMITS}
        for name, limit in LIMITS.items():
            if not ratio[name] <= limit:
                problems.append(f"{runs[name]['name']}: {name} is {ratio[name]:.1f}% of full load "
                                f"({runs['full']['name']}), limit {limit:.0f}%")
        ratios.append(ratio)

    first = sets[0]
    basis = (f"parasitics: top {first['full']['parasitics_top']}, tiles {first['full']['parasitics_block']}")
    if "none" in (first["full"]["parasitics_top"], first["full"]["parasitics_block"]):
        basis += "; placed estimate"
    figure = (f"full {first['full']['total_mw']:.2f} mW, idle {first['idle']['total_mw']:.2f} mW "
              f"({ratios[0]['idle']:.1f}%, limit 15%), load25 {first['load25']['total_mw']:.2f} mW "
              f"({ratios[0]['load25']:.1f}%, limit 40%), seed {first['full']['seed']}")
    if len(sets) > 1:
        seeds = " ".join(runs["full"]["seed"] for runs in sets)
        spread = ", ".join(f"{name} {min(r[name] for r in ratios):.1f} to {max(r[name] for r in ratios):.1f}%"
                           for name in LIMITS)
        figure += f"; over seeds {seeds}: {spread}"
    figure += f"; at SS 0.63 V 100 C; {basis}"
    if args.summary:
        write_summary(args.summary, args.label, sets, ratios, args.period_ns)
    if problems:
        print(f"POWER FAIL {args.label}: " + "; ".join(problems) + f" [{figure}]")
        return 1
    print(f"POWER PASS {args.label}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
