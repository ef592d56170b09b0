#!/usr/bin/env python3
"""design.json of a patched copy of the sources, with its RTL and testbench paths in the copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    prefix = args.copy.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
