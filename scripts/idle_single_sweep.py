#!/usr/bin/env python3
"""Run the testbench's idle_single run from many random starts and tabulate its third-iteration frames."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time

ROUNDS = re.compile(r"^bench: idle_single: random rounds made (\d+) third-iteration frames$")
MATCH = re.compile(r"^bench: idle_single: third-iteration match in frame (\d+) \(cycle (\d+)\): (.*)$")


# a start seeds the bench's draws and the random values of uninitialised state, as in gate simulation
def run(bench, period, start, seconds):
    command = [bench, "+test=idle_single", f"+period_ns={period}", "+verilator+rand+reset+2",
               f"+verilator+seed+{start}"]
    began = time.monotonic()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
        lines = (done.stdout + done.stderr).splitlines()
    except subprocess.TimeoutExpired:
        lines = [f"time-out after {seconds} s"]
    elapsed = time.monotonic() - began
    result = {"period": period, "start": start, "seconds": elapsed, "rounds": None, "match": None,
              "verdict": "no verdict", "error": None}
    verdicts = [line for line in lines if not line.startswith("- ")]
    if verdicts:
        result["verdict"] = verdicts[-1]
    for line in lines:
        found = ROUNDS.match(line)
        if found:
            result["rounds"] = int(found.group(1))
        found = MATCH.match(line)
        if found:
            result["match"] = (int(found.group(1)), int(found.group(2)), found.group(3))
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            result["error"] = result["error"] or line
    return result


def failure(result):
    if result["verdict"] != "BENCH PASS":
        return result["error"] or result["verdict"]
    if result["error"]:
        return result["error"]
    if result["rounds"] is None or result["match"] is None:
        return "an idle_single line is missing"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--periods", nargs="+", default=["1.111", "1"])
    parser.add_argument("--starts", nargs="+", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=60)
    parser.add_argument("--summary")
    args = parser.parse_args()

    cases = [(period, start) for period in args.periods for start in args.starts]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda case: run(args.bench, case[0], case[1], args.seconds), cases))

    lines = []
    failed = 0
    for result in results:
        reason = failure(result)
        if reason:
            failed += 1
            lines.append(f"FAIL period {result['period']} ns start {result['start']}: {reason}")
        elif len(results) <= 4:
            frame, cycle, pairs = result["match"]
            lines.append(f"pass period {result['period']} ns start {result['start']}: random rounds made "
                         f"{result['rounds']} third-iteration frames; planned frame {frame} (cycle {cycle}): {pairs}")

    table = ["", "======  ======  ======  ==========================  ===========  ===========",
             "period  starts  passed  starts without a random     random       longest",
             "(ns)                    third-iteration frame       frames       run (s)",
             "======  ======  ======  ==========================  ===========  ==========="]
    for period in args.periods:
        mine = [result for result in results if result["period"] == period]
        passed = [result for result in mine if failure(result) is None]
        counts = [result["rounds"] for result in passed]
        spread = f"{min(counts)} to {max(counts)}" if counts else "none"
        none = ", ".join(str(result["start"]) for result in passed if result["rounds"] == 0) or "none"
        longest = max(result["seconds"] for result in mine)
        table.append(f"{period:<6}  {len(mine):<6}  {len(passed):<6}  {none:<26}  {spread:<11}  {longest:.2f}")
    table.append(table[1])
    lines.extend(table)
    lines.append("")
    lines.append(f"every passing start needed the three random rounds and one planned frame; {failed} of "
                 f"{len(results)} runs failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
