#!/usr/bin/env python3
"""Four-state check: after the first release of both resets, no control output of the core is unknown."""

import argparse
import sys

from results import run_problem

BENCH = "xbar_tb"
RESETS = ("rst_n", "apb_rst_n")
CONTROL_OUTPUTS = ("ig_frame", "ig_grant_valid", "ig_grant_port", "eg_valid", "eg_first", "core_ready",
                   "apb_pready", "apb_pslverr", "apb_prdata")

# eg_data is held at zero from the core reset until the first cell, so it is checked as well: it is
# the only output that the tiles drive.
HELD_OUTPUTS = ("eg_data",)


class VcdError(Exception):
    pass


# The bench writes no files, so a module of its own, simulated beside it, dumps the bench's top level.
def write_dump_module(path, vcd):
    with open(path, "w") as handle:
        handle.write("module checks_dump;\n")
        handle.write("  initial begin\n")
        handle.write(f"    $dumpfile(\"{vcd}\");\n")
        handle.write(f"    $dumpvars(1, {BENCH});\n")
        handle.write("  end\n")
        handle.write("endmodule\n")


def read_header(handle, wanted):
    codes = {}
    widths = {}
    scope = []
    timescale_ps = None
    pending_timescale = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if pending_timescale:
            timescale_ps = parse_timescale(" ".join(words).replace("$end", ""))
            pending_timescale = False
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if text:
                timescale_ps = parse_timescale(text)
            else:
                pending_timescale = True
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = words[4]
            if scope == [BENCH] and name in wanted:
                codes.setdefault(words[3], []).append(name)
                widths[name] = int(words[2])
        elif words[0] == "$enddefinitions":
            if timescale_ps is None:
                raise VcdError("no timescale in the VCD header")
            return codes, widths, timescale_ps
    raise VcdError("the VCD header does not end")


def parse_timescale(text):
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
    text = text.replace(" ", "")
    for unit in sorted(units, key=len, reverse=True):
        if text.endswith(unit):
            return float(text[:-len(unit)]) * units[unit]
    raise VcdError(f"timescale '{text}' not understood")


def unknown_bits(value, width):
    bits = value.rjust(width, value[0] if value[0] in "xz" else "0")
    return [width - 1 - k for k, bit in enumerate(bits) if bit in "xzXZ"]


def scan_run(vcd_path):
    wanted = set(RESETS) | set(CONTROL_OUTPUTS) | set(HELD_OUTPUTS) | {"clk"}
    with open(vcd_path) as handle:
        codes, widths, scale = read_header(handle, wanted)
        missing = sorted(wanted - set(widths))
        if missing:
            raise VcdError(f"{vcd_path} lacks {', '.join(missing)} in scope {BENCH}")

        values = {name: "x" for name in widths}
        risen = {name: None for name in RESETS}
        released = None
        time = 0
        cycles = 0
        findings = {}
        first = None

        def judge(name):
            nonlocal first
            if name not in CONTROL_OUTPUTS and name not in HELD_OUTPUTS:
                return
            bits = unknown_bits(values[name], widths[name])
            if bits:
                entry = findings.setdefault(name, set())
                entry.update(bits)
                if first is None:
                    first = (time * scale / 1000.0, name, bits[0])

        # The release is judged at the end of its time step, since outputs that change in the same
        # step may follow the reset in the file.
        settling = False
        for line in handle:
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                if settling:
                    released = time
                    settling = False
                    for name in widths:
                        judge(name)
                time = int(line[1:])
                continue
            if head in "bBrR":
                value, code = line[1:].split()
            elif head in "01xzXZ":
                value, code = head, line[1:].strip()
            else:
                continue
            names = codes.get(code)
            if not names:
                continue
            for name in names:
                values[name] = value.lower()
                if name in RESETS and value == "1" and risen[name] is None:
                    risen[name] = time
                if name == "clk" and value == "1" and released is not None:
                    cycles += 1
                if released is not None:
                    judge(name)
            if released is None and all(risen[name] is not None for name in RESETS):
                settling = True
        if settling:
            released = time
            for name in widths:
                judge(name)
        if released is None:
            raise VcdError(f"{vcd_path}: the resets never both rise")
        return {
            "released_ns": released * scale / 1000.0,
            "end_ns": time * scale / 1000.0,
            "cycles": cycles,
            "findings": findings,
            "first": first,
        }


def bench_verdict(log_path):
    try:
        with open(log_path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        return f"no log ({error.strerror})"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "bench failed"
    if "BENCH PASS" not in lines:
        return "run did not finish"
    return None


def judge_runs(label, runs):
    problems = []
    unknown = []
    cycles = 0
    for spec in runs:
        name, vcd, log = spec.split(":")
        problem = run_problem(log, allowed=(0, 1))
        if problem:
            problems.append(f"{name}: {problem}")
        verdict = bench_verdict(log)
        if verdict:
            problems.append(f"{name}: {verdict}")
        try:
            result = scan_run(vcd)
        except (OSError, VcdError, ValueError, IndexError) as error:
            problems.append(f"{name}: VCD not read ({error})")
            continue
        cycles += result["cycles"]
        if result["findings"]:
            time_ns, signal, bit = result["first"]
            count = sum(len(bits) for bits in result["findings"].values())
            unknown.append(f"{name}: {count} output bits unknown after the resets, first {signal}[{bit}] "
                           f"at {time_ns:.1f} ns (released at {result['released_ns']:.1f} ns)")
    if unknown or problems:
        print(f"XSTATE FAIL {label}: " + "; ".join(unknown + problems))
        return 1
    print(f"XSTATE PASS {label}: no control output or eg_data bit unknown after the resets, "
          f"{cycles} clk cycles in runs {', '.join(spec.split(':')[0] for spec in runs)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write the dump module")
    dump.add_argument("--out", required=True)
    dump.add_argument("--vcd", required=True)
    judge = commands.add_parser("judge", help="judge the runs")
    judge.add_argument("--label", required=True)
    judge.add_argument("runs", nargs="+", help="NAME:VCD:LOG")
    args = parser.parse_args()

    if args.command == "dump":
        write_dump_module(args.out, args.vcd)
        return 0
    return judge_runs(args.label, args.runs)


if __name__ == "__main__":
    sys.exit(main())
