#!/usr/bin/env python3
"""Build the patched copy of the design that an ECO is made from.

Copies the RTL, the bench, the tests and design.json into a folder, applies
each patch there with patch -p1, and rewrites the copy's design.json so that
its files, include folders, bench files and bench data name the copy (paths
in design.json are relative to the project's root). The specification, the
model and the flow entries keep naming the project's own files.

    eco_source.py --out build/eco1/source eco/rtl.patch eco/tests.patch
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "tests", "design.json"]


def prefixed(out, paths):
    return [str(out / path) for path in paths]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path, help="folder of the copy, emptied first")
    parser.add_argument("patches", nargs="+", type=Path)
    args = parser.parse_args()

    out = args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch} does not apply cleanly")
        print(f"eco_source: applied {patch}")

    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = prefixed(out, design["files"])
    design["inc"] = prefixed(out, design["inc"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = prefixed(out, bench[key])
    for path in design["files"] + bench["files"] + bench["data"]:
        if not Path(path).is_file():
            sys.exit(f"eco_source: {design_file} names {path}, which the copy lacks")
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {design_file} names the copy's files")


if __name__ == "__main__":
    main()
