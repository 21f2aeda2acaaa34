#!/usr/bin/env python3
"""Write the kit's behavioural cell models once for each threshold flavour that the netlists use."""

import argparse
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="the kit's model files, written for the R flavour")
    args = parser.parse_args()

    # The kit's files hold the R flavour alone. The other flavours share its logic, so each module is
    # repeated under their names. The primitives are guarded by ifdef in the kit's files and are
    # therefore defined once.
    texts = []
    for path in args.models:
        with open(path) as handle:
            texts.append(handle.read())
    source = "\n".join(texts)
    modules = re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b", source, re.M)
    if not modules:
        print(f"cell models: no cell module found in {' '.join(args.models)}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        for flavour in FLAVOURS:
            if flavour == "R":
                out.write(source)
            else:
                out.write(re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", source))
            out.write("\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
