#!/usr/bin/env python3
"""Write the design description of the patched copy, with its paths counted from the project root."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("prefix", help="the copy's folder, from the project root")
    parser.add_argument("out", help="design description to write")
    args = parser.parse_args()

    prefix = args.prefix.rstrip("/") + "/"
    design = json.load(open(args.design))
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    # the bench reads its case files from the copy
    cases = prefix + "tests/cases/"
    bench["plusargs"] = [f"{arguments} +cases_dir={cases}" for arguments in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
