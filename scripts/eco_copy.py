#!/usr/bin/env python3
"""Write the patched copy of a revision: the RTL and bench that design.json
names, with the revision's patches applied by patch -p1, and a design JSON
whose paths point into the copy.

The frozen sources stay as they are. The copy's design JSON keeps the
specification, the flow settings and the constraints of the repository,
which describe every revision.

    eco_copy.py --design design.json --patch eco/rtl.patch --patch eco/bench.patch --out build/eco1/src

A patch that does not apply whole (a rejected or offset-only hunk, or one
that is already applied) fails the copy.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys


def fail(text):
    print(f"eco_copy: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the frozen design JSON")
    parser.add_argument("--patch", action="append", default=[], help="a patch for patch -p1, in order")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    sources = list(design["files"]) + list(design["bench"]["files"])
    if design.get("model") and design["model"] not in sources:
        sources.append(design["model"])
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path}, named by {args.design}, does not exist")

    out = args.out.rstrip("/")
    if os.path.isabs(out):
        fail("--out must be relative to the project's root, as sign-off reads paths")
    shutil.rmtree(out, ignore_errors=True)
    for path in sources:
        os.makedirs(os.path.join(out, os.path.dirname(path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(out, path))

    for patch in args.patch:
        if not os.path.isfile(patch):
            fail(f"patch {patch} does not exist")
        # --fuzz=0 and a check for offsets: the patch must fit the frozen
        # text exactly, or it was written against another version
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
             "-d", out, "-i", os.path.abspath(patch)],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "FAILED" in result.stdout:
            print(result.stderr, end="")
            fail(f"{patch} does not apply whole to the frozen sources")
        touched = [line.split()[-1] for line in result.stdout.splitlines() if line.startswith("patching file")]
        for path in touched:
            if path not in sources:
                fail(f"{patch} touches {path}, which design.json does not name")

    def moved(path):
        return f"{out}/{path}"

    copy = dict(design)
    copy["files"] = [moved(path) for path in design["files"]]
    copy["bench"] = dict(design["bench"])
    copy["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        copy["model"] = moved(design["model"])
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(copy, handle, indent=2)
        handle.write("\n")

    print(f"eco_copy: {len(sources)} files copied to {out}, {len(args.patch)} patches applied")


if __name__ == "__main__":
    main()
