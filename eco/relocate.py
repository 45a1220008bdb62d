#!/usr/bin/env python3
"""Write a design description that names the patched copy's files."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--source", required=True, help="the copy's design description")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # files present in the copy are read from it, all others from the project
    def place(path):
        copied = os.path.join(args.copy, path)
        return copied if os.path.exists(copied) else path

    for key in ("files", "inc"):
        design[key] = [place(path) for path in design[key]]
    design["model"] = place(design["model"])
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [place(path) for path in bench[key]]
    bench["data"] = bench["data"] + [place(path) for path in bench["data"] if place(path) != path]

    # The testbench opens tests/cases/NAME.txt, so a run reaches the copy's
    # case file through a relative name.
    cases = os.path.relpath(os.path.join(args.copy, "tests", "cases"), os.path.join("tests", "cases"))
    runs = []
    for plusargs in bench["plusargs"]:
        words = []
        for word in plusargs.split():
            if word.startswith("+test="):
                word = "+test=" + os.path.join(cases, word[len("+test="):])
            words.append(word)
        runs.append(" ".join(words))
    bench["plusargs"] = runs

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
