#!/usr/bin/env python3
"""Hold a hand-off SDC to plain SDC commands, so that any timer reads it without the project's helpers."""

import argparse
import re
import sys

COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition", "set_load",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_model", "set_wire_load_mode",
}


def statements(text):
    """Whole commands, with continued lines joined and comments dropped."""
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def problems(text):
    found = []
    count = 0
    for number, line in statements(text):
        count += 1
        line = re.sub(r"\{[^{}]*\}", "{}", line)
        words = re.findall(r"(?:^|\[)\s*([A-Za-z_][A-Za-z0-9_:]*)", line)
        for word in words:
            if word not in COMMANDS:
                found.append(f"line {number}: {word} is no SDC command")
        if "$" in line or "{*}" in line:
            found.append(f"line {number}: variable or expansion")
    if count == 0:
        found.append("no command")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.sdc:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"SDC FAIL {path}: {error}")
            status = 1
            continue
        found = problems(text)
        if found:
            print(f"SDC FAIL {path}: " + "; ".join(found[:5]) + (f"; {len(found) - 5} more" if len(found) > 5 else ""))
            status = 1
        else:
            print(f"SDC PASS {path}")
    sys.exit(status)


if __name__ == "__main__":
    main()
