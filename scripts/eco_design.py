#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def moved(path, folders, prefix):
    first = Path(path).parts[0]
    return f"{prefix}/{path}" if first in folders else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="the patched copy of design.json")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project root")
    parser.add_argument("--folder", action="append", required=True, help="a copied folder")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    folders = set(args.folder)
    design["files"] = [moved(path, folders, args.prefix) for path in design["files"]]
    design["inc"] = [moved(path, folders, args.prefix) for path in design.get("inc", [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path, folders, args.prefix) for path in bench[key]]
    # The bench runs from the project's root, so it is told where the copy's cases lie.
    if "data" in bench:
        cases = next(path for path in bench["data"] if path.endswith("tests/cases"))
        bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench.get("plusargs", [])]
    if "model" in design:
        design["model"] = moved(design["model"], folders, args.prefix)
    args.design.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
