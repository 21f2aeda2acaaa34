#!/usr/bin/env python3
"""Judge the flat timing runs of the top with its blocks: setup and hold slack in every mode and corner."""

import argparse
import sys

from check_physical import insertion
from results import ResultError, read_result, run_problem

NUMBERS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "nets", "unannotated_drivers", "partial_drivers")

# Once every level has extracted parasitics, nearly every driver must have them. The top's input
# ports and tie cells drive nets without wires in some extractions, hence the allowance.
UNANNOTATED_SHARE = 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("results", nargs="+", help="RESULT:LOG for each mode and corner")
    args = parser.parse_args()

    problems = []
    runs = []
    for spec in args.results:
        path, log = spec.split(":")
        problem = run_problem(log)
        if problem:
            problems.append(problem)
            continue
        try:
            runs.append(read_result(path, NUMBERS))
        except ResultError as error:
            problems.append(str(error))

    for run in runs:
        name = f"{run['mode']} {run['corner']}"
        print(f"timing: {name:9s} setup WNS {run['setup_wns']:8.1f} ps TNS {run['setup_tns']:9.1f} ps, "
              f"hold WNS {run['hold_wns']:8.1f} ps TNS {run['hold_tns']:9.1f} ps")
        for side in ("setup", "hold"):
            if run[f"{side}_wns"] < 0 or run[f"{side}_tns"] < 0:
                problems.append(f"{side} WNS {run[f'{side}_wns']:.1f} ps, TNS {run[f'{side}_tns']:.1f} ps in {name}")
        if "insertion_clk" in run:
            try:
                registers, least, mean, largest = insertion(run["insertion_clk"])
                run["tree"] = (f"clk insertion {least:.0f} to {largest:.0f} ps over {registers} registers, "
                               f"skew {largest - least:.0f} ps")
                print(f"timing: {name:9s} {run['tree']}")
            except ResultError as error:
                problems.append(f"{name}: {error}")
        extracted = run["parasitics_top"] == "extracted" and run["parasitics_block"] == "extracted"
        missing = run["unannotated_drivers"] + run["partial_drivers"]
        if extracted and missing > UNANNOTATED_SHARE * run["nets"]:
            problems.append(f"{missing:.0f} of {run['nets']:.0f} nets lack parasitics in {name}")

    if not runs:
        print(f"FLAT TIMING FAIL {args.label}: " + "; ".join(problems))
        return 1
    setup = min(runs, key=lambda run: run["setup_wns"])
    hold = min(runs, key=lambda run: run["hold_wns"])
    basis = (f"parasitics: top {runs[0]['parasitics_top']}, tiles {runs[0]['parasitics_block']}; "
             f"clocks {runs[0]['clocks']}")
    if "tree" in runs[0]:
        basis += f"; {runs[0]['tree']} at {runs[0]['mode']} {runs[0]['corner']}"
    if float(runs[0].get("spare_open_outputs", 0)):
        basis += f"; {float(runs[0]['spare_open_outputs']):.0f} open spare outputs without parasitics"
    if runs[0]["parasitics_top"] != "extracted" or runs[0]["parasitics_block"] != "extracted":
        basis += "; an estimate before the final layouts"
    figure = (f"setup WNS {setup['setup_wns']:.1f} ps ({setup['mode']} {setup['corner']}), "
              f"TNS {sum(run['setup_tns'] for run in runs):.1f} ps; hold WNS {hold['hold_wns']:.1f} ps "
              f"({hold['mode']} {hold['corner']}), TNS {sum(run['hold_tns'] for run in runs):.1f} ps; "
              f"{len(runs)} runs; {basis}")
    if problems:
        print(f"FLAT TIMING FAIL {args.label}: " + "; ".join(problems) + f" [{figure}]")
        return 1
    print(f"FLAT TIMING PASS {args.label}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
