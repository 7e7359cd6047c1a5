#!/usr/bin/env python3
# Patched copy of the design for an ECO

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def prefixed(path, prefix):
    # Point a path of the design file at the copy, where the copy holds it
    if path.split("/")[0] in COPIED:
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="copy the design and apply an ECO's patches to the copy")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
    args = parser.parse_args()

    out = ROOT / args.out
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)

    # Copy the release sources
    for name in COPIED:
        origin = ROOT / name
        if origin.is_dir():
            shutil.copytree(origin, source / name)
        else:
            shutil.copy2(origin, source / name)
    print(f"eco source: copied {', '.join(COPIED)} to {args.out}/src")

    # Apply the patches, failing on any hunk that does not apply exactly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0",
                                 "-i", str(ROOT / patch)], cwd=source, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            print(f"eco source: {patch} does not apply", file=sys.stderr)
            return 1
        print(f"eco source: applied {patch}")

    # Write the design file of the copy, with paths from the project's root
    design = json.loads((source / "design.json").read_text())
    prefix = f"{args.out}/src"
    design["files"] = [prefixed(path, prefix) for path in design["files"]]
    design["inc"] = [prefixed(path, prefix) for path in design.get("inc", [])]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [prefixed(path, prefix) for path in bench[key]]
    if design.get("model"):
        design["model"] = prefixed(design["model"], prefix)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (out / "rtl.f").write_text("\n".join(design["files"]) + "\n")
    print(f"eco source: wrote {args.out}/design.json and {args.out}/rtl.f, {len(design['files'])} RTL files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
