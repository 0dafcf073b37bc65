#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ["rtl", "tb", "model", "tests", "formal", "design.json"]


def main():
    parser = argparse.ArgumentParser(description="patched copy of the sources for an ECO")
    parser.add_argument("eco", help="folder under eco/ that holds the patches")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the root")
    args = parser.parse_args()

    # An ECO whose folder names a start ECO applies that one's patches first.
    chain = [args.eco]
    while os.path.isfile(os.path.join(ROOT, "eco", chain[0], "start")):
        with open(os.path.join(ROOT, "eco", chain[0], "start")) as handle:
            start = handle.read().strip()
        if start in chain or not os.path.isdir(os.path.join(ROOT, "eco", start)):
            sys.exit(f"eco/{chain[0]}/start names {start!r}, which is no other ECO")
        chain.insert(0, start)
    patches = []
    for eco in chain:
        own = sorted(glob.glob(os.path.join(ROOT, "eco", eco, "*.patch")))
        if not own:
            sys.exit(f"eco/{eco} holds no patch")
        patches += own

    # FRESH COPY
    out = os.path.join(ROOT, args.out)
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for name in COPIED:
        source = os.path.join(ROOT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(out, name))
        else:
            shutil.copy2(source, os.path.join(out, name))

    # PATCHES
    # Each patch must apply exactly, since a fuzzy hunk would change code that
    # the review did not see.
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", out, "-i", patch], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"{os.path.relpath(patch, ROOT)} does not apply")

    # DESIGN DESCRIPTION
    # signoff reads paths from the project's root, so the copy's own files are
    # named through its folder. The specification and the flow stay the base's.
    path = os.path.join(out, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    prefix = args.out.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]
    design["model"] = prefix + design["model"]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.out}: {len(patches)} patches applied")


if __name__ == "__main__":
    main()
