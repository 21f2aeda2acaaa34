#!/usr/bin/env python3
"""Judge the power of the idle and 25% load runs against the full-load run."""

import argparse
import re
import sys

from results import ResultError, read_result, run_problem

LIMITS = {"idle": 15.0, "load25": 40.0}
ANNOTATED_SHARE = 0.95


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


def read_run(spec, problems):
    """Power of one run, from FOLDER:SIMULATION:SESSION.

    The simulation left SIMULATION_full.log (the whole run), SIMULATION_window.log and SIMULATION.saif
    (the measured window), and SIMULATION_pins.log; the power session left SESSION.txt and
    SESSION_power.log.
    """
    folder, simulation, session = spec.split(":")
    name = simulation if simulation == session else f"{session} from {simulation}"
    base = f"{folder}/{simulation}"
    full_log = base + "_full.log"
    saif = base + ".saif"
    result = f"{folder}/{session}.txt"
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
        values = read_result(result, ("total_mw", "blocks_mw", "leakage_mw", "annotated_pins",
                                      "unannotated_pins"))
    except (OSError, ResultError) as error:
        problems.append(str(error))
        return None
    pins = values["annotated_pins"] + values["unannotated_pins"]
    if values["annotated_pins"] < ANNOTATED_SHARE * pins:
        problems.append(f"{name}: activity on {values['annotated_pins']:.0f} of {pins:.0f} pins")
    values["window"] = (start, end)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--load25", required=True)
    args = parser.parse_args()

    problems = []
    runs = {name: read_run(getattr(args, name), problems) for name in ("full", "idle", "load25")}
    for name, run in runs.items():
        if run:
            print(f"power: {name:6s} {run['total_mw']:8.3f} mW, tiles {run['blocks_mw']:8.3f} mW, leakage "
                  f"{run['leakage_mw']:6.3f} mW, window {run['window'][0]:.0f} to {run['window'][1]:.0f} ns")
    if not all(runs.values()):
        print(f"POWER FAIL {args.label}: " + "; ".join(problems))
        return 1

    full = runs["full"]["total_mw"]
    if full <= 0:
        problems.append("no full-load power")
        full = float("nan")
    ratios = {name: 100.0 * runs[name]["total_mw"] / full for name in LIMITS}
    for name, limit in LIMITS.items():
        if not ratios[name] <= limit:
            problems.append(f"{name} is {ratios[name]:.1f}% of full load, limit {limit:.0f}%")
    basis = (f"parasitics: top {runs['full']['parasitics_top']}, tiles {runs['full']['parasitics_block']}")
    if "none" in (runs["full"]["parasitics_top"], runs["full"]["parasitics_block"]):
        basis += "; placed estimate"
    figure = (f"full {full:.2f} mW, idle {runs['idle']['total_mw']:.2f} mW ({ratios['idle']:.1f}%, limit 15%), "
              f"load25 {runs['load25']['total_mw']:.2f} mW ({ratios['load25']:.1f}%, limit 40%) at SS 0.63 V "
              f"100 C; {basis}")
    if problems:
        print(f"POWER FAIL {args.label}: " + "; ".join(problems) + f" [{figure}]")
        return 1
    print(f"POWER PASS {args.label}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
