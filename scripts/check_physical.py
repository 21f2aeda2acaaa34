#!/usr/bin/env python3
"""Judge the SLVT share of the instances, and give utilization, insertion delay and skew of each level."""

import argparse
import sys

from results import ResultError, read_result, run_problem

SLVT_LIMIT = 25.0


def insertion(text):
    """Registers, least, mean and largest insertion delay of a clock, from its result line."""
    words = text.split()
    if len(words) != 4:
        raise ResultError(f"insertion '{text}' not understood")
    try:
        return int(words[0]), float(words[1]), float(words[2]), float(words[3])
    except ValueError:
        raise ResultError(f"insertion '{text}' not understood")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--block-count", type=int, required=True)
    parser.add_argument("--top", required=True, help="RESULT:LOG of the top")
    parser.add_argument("--block", required=True, help="RESULT:LOG of the block")
    args = parser.parse_args()

    problems = []
    levels = {}
    for name, spec in (("tile", args.block), ("top", args.top)):
        path, log = spec.split(":")
        problem = run_problem(log)
        if problem:
            problems.append(problem)
            continue
        try:
            levels[name] = read_result(path, ("cells", "slvt", "macros", "utilization_pct", "tree_cells"))
        except ResultError as error:
            problems.append(str(error))

    figures = []
    for name, level in levels.items():
        share = 100.0 * level["slvt"] / level["cells"] if level["cells"] else float("nan")
        text = (f"{name} ({level['stage']}): {level['cells']:.0f} cells, SLVT {share:.1f}%, "
                f"utilization {level['utilization_pct']:.1f}%")
        if not share <= SLVT_LIMIT:
            problems.append(f"{name}: SLVT {share:.1f}% of the instances, limit {SLVT_LIMIT:.0f}%")
        if level["tree_cells"] == 0:
            problems.append(f"{name}: no clock tree in the {level['stage']} database, so no insertion delay or skew")
        else:
            clocks = [key for key in sorted(level) if key.startswith("insertion_")]
            if not clocks:
                problems.append(f"{name}: no register clock pin has an arrival")
            for key in clocks:
                clock = key[len("insertion_"):]
                try:
                    registers, least, mean, largest = insertion(level[key])
                except ResultError as error:
                    problems.append(f"{name} {clock}: {error}")
                    continue
                text += (f", {clock} insertion {least:.0f} to {largest:.0f} ps (mean {mean:.0f}) over "
                         f"{registers} registers, skew {largest - least:.0f} ps")
        figures.append(text)
        print(f"physical: {text}")

    if "tile" in levels and "top" in levels:
        tile = levels["tile"]
        top = levels["top"]
        cells = top["cells"] + args.block_count * tile["cells"]
        slvt = top["slvt"] + args.block_count * tile["slvt"]
        share = 100.0 * slvt / cells
        figures.insert(0, f"SLVT {share:.1f}% of {cells:.0f} instances with {args.block_count} tiles "
                          f"(limit {SLVT_LIMIT:.0f}%)")
        if share > SLVT_LIMIT:
            problems.append(f"SLVT {share:.1f}% of all instances, limit {SLVT_LIMIT:.0f}%")
    if problems:
        print(f"PHYSICAL FAIL {args.label}: " + "; ".join(problems) + (f" [{figures[0]}]" if figures else ""))
        return 1
    print(f"PHYSICAL PASS {args.label}: " + "; ".join(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
