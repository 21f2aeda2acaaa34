#!/usr/bin/env python3
"""Restate a released change on another netlist of the same design for the spare reach check.

The change's registers and forms come from its own patch. The other netlist already holds the change, so
a derivation from it back to the released RTL gives the same registers under that netlist's names, and
the existing nets that it proves for the side terms there. The result keeps the change's forms and
cells with those names and nets.
"""

import argparse
import json
import sys


def fail(message):
    print(f"REACH PATCH FAIL: {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="the released change's patch")
    parser.add_argument("--derived", required=True, help="the derivation on the other netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    change = load(args.change)
    derived = load(args.derived)
    forms = {entry["register"]: entry.get("form") for entry in change.get("patches") or []}
    found = {entry["register"]: entry for entry in derived.get("patches") or []}
    if not forms:
        fail(f"{args.change} lists no patches")
    if set(forms) != set(found):
        missing = sorted(set(forms) - set(found))
        extra = sorted(set(found) - set(forms))
        fail(f"registers differ: {len(missing)} of the change not derived ({missing[:3]}), "
             f"{len(extra)} derived not in the change ({extra[:3]})")
    for register, entry in found.items():
        if not entry.get("proved"):
            fail(f"the derivation did not prove the patch of {register}")

    patches = []
    for register in sorted(forms):
        entry = found[register]
        patches.append({"register": register, "instance": entry["instance"], "form": forms[register],
                        "sides": entry.get("sides") or []})
    result = {"registers": derived.get("registers"), "changed": len(patches), "buffers": derived.get("buffers") or {},
              "patches": patches, "cells": change.get("cells") or {}}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    sides = sorted({side for entry in patches for side in entry["sides"]})
    print(f"REACH PATCH: {len(patches)} registers, side nets {', '.join(sides)}")


if __name__ == "__main__":
    main()
