#!/usr/bin/env python3
"""Static IR drop of the engine and the top against their shares of the specification's 3%."""

import argparse
import json
import sys
from pathlib import Path

# The drops of the two levels add, so the 3% per rail is shared out
ENGINE_LIMIT_PCT = 1.0
TOP_LIMIT_PCT = 2.0
TOTAL_LIMIT_PCT = 3.0


def ir_drop_pct(path):
    """The level's worst static drop, from the sign-off report's ir check."""
    report = json.loads(path.read_text())
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise ValueError("the ir check did not run")
    value = ir.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ValueError("no ir_drop_pct figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("engine", metavar="ENGINE=REPORT", help="the engine's name and sign-off report")
    parser.add_argument("top", metavar="TOP=REPORT", help="the top's name and sign-off report")
    args = parser.parse_args()

    levels = []
    for entry, limit in ((args.engine, ENGINE_LIMIT_PCT), (args.top, TOP_LIMIT_PCT)):
        level, _, name = entry.partition("=")
        if not level or not name:
            print(f"ir_split FAIL: {entry} is not LEVEL=REPORT")
            return 1
        levels.append((level, Path(name), limit))

    drops = {}
    problems = []
    for level, path, limit in levels:
        try:
            drops[level] = ir_drop_pct(path)
        except OSError as error:
            problems.append(f"{level} report missing ({path}: {error.strerror})")
            continue
        except ValueError as error:
            problems.append(f"{level} {error} ({path})")
            continue
        if drops[level] > limit:
            problems.append(f"{level} {drops[level]:.2f}% over {limit:.0f}%")

    if len(drops) == 2 and sum(drops.values()) > TOTAL_LIMIT_PCT:
        problems.append(f"sum {sum(drops.values()):.2f}% over {TOTAL_LIMIT_PCT:.0f}%")

    figures = ", ".join(f"{level} {drop:.2f}%" for level, drop in drops.items()) or "no figures"
    if len(drops) == 2:
        figures += f", sum {sum(drops.values()):.2f}%"
    if problems:
        print(f"ir_split FAIL: {'; '.join(problems)} ({figures})")
        return 1
    print(f"ir_split PASS: {figures}, limits {ENGINE_LIMIT_PCT:.0f}%, {TOP_LIMIT_PCT:.0f}% and {TOTAL_LIMIT_PCT:.0f}% together")
    return 0


if __name__ == "__main__":
    sys.exit(main())
