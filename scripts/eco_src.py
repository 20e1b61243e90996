#!/usr/bin/env python3
"""ECO source tree: a copy of the frozen sources with the ECO patches applied."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# Patches of each level, in order: ECO B is built on ECO A
LEVELS = {
    "eco_a": ["eco/eco_a"],
    "eco_b": ["eco/eco_a", "eco/eco_b"],
}

COPIED = ["rtl", "tb", "model", "macros", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--out", default=None, help="default build/src/LEVEL")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out) if args.out else Path("build/src") / args.level
    print(f"eco-src: {args.level} into {out}")

    # Copy the frozen sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # Apply each patch in name order
    count = 0
    for folder in LEVELS[args.level]:
        patches = sorted((root / folder).glob("*.patch"))
        if not patches:
            sys.exit(f"eco-src: no patch in {folder}")
        for patch in patches:
            print(f"eco-src: applying {patch.relative_to(root)}")
            result = subprocess.run(
                ["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(out), "-i", str(patch)],
                capture_output=True, text=True)
            sys.stdout.write(result.stdout)
            if result.returncode != 0:
                sys.stderr.write(result.stderr)
                sys.exit(f"eco-src: {patch.name} does not apply")
            count += 1

    # Point the design's file lists at the copy
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    for key in ("spec", "model"):
        if design.get(key) and (out / design[key]).exists() and design[key].startswith("model/"):
            design[key] = prefix + design[key]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-src: {count} patches applied, design in {design_path}")


if __name__ == "__main__":
    main()
