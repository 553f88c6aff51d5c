#!/usr/bin/env python3
"""Copy the released sources into a build folder, apply one or more ECO patches there in order and point a design file at the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, action="append", help="applied in the order given")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the repository root")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    shutil.copy(args.design, out / "design.json")

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")
        if list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
            sys.exit(f"eco_sources: {patch} left rejects")

    # DESIGN FILE OF THE COPY
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())

    def moved(path):
        return str(out / path) if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {', '.join(args.patch)} applied to a copy in {out}")


if __name__ == "__main__":
    main()
