#!/usr/bin/env python3
"""Builds the release 1.1 sources: a copy of the released ones with eco/*.patch applied."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests/cases", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/r11/src")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for item in COPIED:
        source = ROOT / item
        if source.is_dir():
            shutil.copytree(source, out / item, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        else:
            (out / item).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / item)

    # Patches in name order, each for patch -p1 from the project's root
    patches = sorted((ROOT / "eco").glob("*.patch"))
    if not patches:
        sys.exit("apply: no patch under eco/")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"apply: {patch.name} does not apply")
        print(f"apply: {patch.name}")

    # The copy's design description names the copied sources
    prefix = out.as_posix().rstrip("/") + "/"
    design = json.loads((out / "design.json").read_text())

    def moved(path):
        return prefix + path if any(path.startswith(item) for item in COPIED[:-1]) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [line.replace("+case=tests/cases/", f"+case={prefix}tests/cases/")
                         for line in bench["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"apply: sources in {out}")


if __name__ == "__main__":
    main()
