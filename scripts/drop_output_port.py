#!/usr/bin/env python3
"""Usage: drop_output_port.py PORT IN.v OUT.v

Copies a flat gate netlist with the output PORT of its module turned into an inner wire, so that an
equivalence check can leave that output out.
"""
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: the declaration of {port} was not found once")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
