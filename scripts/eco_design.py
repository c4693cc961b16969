#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description inside the copy")
    parser.add_argument("copy", help="the copy's folder, from the project's root")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    # A file that the patches left as it is keeps its own path, so that
    # sign-off sees the slice's RTL as the slice's own run does.
    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"eco_design: {copied} is missing from the copy")
        with open(path, "rb") as original, open(copied, "rb") as patched:
            if original.read() == patched.read():
                return path
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
