#!/usr/bin/env python3
"""Writes the revision B design files, which name the patched copy's sources."""

import json
import shutil
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model")
ROOT = Path(__file__).resolve().parent.parent


def moved(path, prefix):
    if path.split("/", 1)[0] in COPIED:
        return f"{prefix}/{path}"
    return path


def main():
    prefix = sys.argv[1]
    folder = Path(prefix) / "designs"

    for name in ("me_engine", "seacliff_me", "me_engine_64", "seacliff_me_64"):
        design = json.loads((folder / f"{name}.json").read_text())

        for key in ("files", "inc"):
            design[key] = [moved(path, prefix) for path in design[key]]
        for key in ("files", "inc", "data"):
            if key in design["bench"]:
                design["bench"][key] = [moved(path, prefix) for path in design["bench"][key]]
        design["model"] = moved(design["model"], prefix)

        # Both revisions read the same ID, so every run names its revision
        design["bench"]["plusargs"] = [f"{args} +revision=b" for args in design["bench"]["plusargs"]]

        (folder / f"{name}_revb.json").write_text(json.dumps(design, indent=2) + "\n")

    # The unit bench of the bank arbitration runs on both revisions
    unchanged = Path(prefix) / "rev_a" / "rtl"
    unchanged.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(ROOT / "rtl" / "me_bank_arb.sv", unchanged / "me_bank_arb.sv")


if __name__ == "__main__":
    main()
