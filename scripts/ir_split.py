#!/usr/bin/env python3
"""Static IR drop of both levels against the shared limit, from each level's sign-off report."""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT = "ir_drop_sum_pct"

# The drops of the bank and the top add, so the specification's 3% per rail is
# shared out between the levels
TOTAL_LIMIT_PCT = 3.0

LEVELS = ("disp_bank", "disp_top")


class CheckError(Exception):
    pass


def shown(path):
    return os.path.relpath(path, REPOSITORY)


def level_share(level):
    path = os.path.join(REPOSITORY, "signoff", f"{level}.limits.toml")
    try:
        with open(path, "rb") as limits:
            return float(tomllib.load(limits)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no ir_drop_pct in {shown(path)}: {error}")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_drops(level, folder):
    """Drop of each rail in percent, from the ir check of one sign-off run."""
    path = os.path.join(REPOSITORY, folder, "report.json")
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise CheckError(f"no sign-off report of {level}: {error}")
    if report.get("name") != level:
        raise CheckError(f"{shown(path)} is a report of {report.get('name')}, not of {level}")

    # The run must have judged the database that is there now
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".odb"):
            database = os.path.join(REPOSITORY, name)
            if not os.path.exists(database):
                raise CheckError(f"{shown(path)} was run on {name}, which is gone")
            if file_hash(database) != digest:
                raise CheckError(f"{shown(path)} was run on an older {name}")

    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "not run"
        raise CheckError(f"the ir check of {level} has no result ({status}) in {shown(path)}")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        found = re.match(r"^(-?[0-9.]+) %", item.get("text", ""))
        if not name.startswith("drop/") or not found:
            raise CheckError(f"cannot read the ir item '{name}: {item.get('text', '')}' in {shown(path)}")
        drops[name[len("drop/"):]] = float(found.group(1))
    if not drops:
        raise CheckError(f"the ir check of {level} names no rail in {shown(path)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default="build/signoff/disp_bank", help="the bank's sign-off folder")
    parser.add_argument("--top", default="build/signoff/disp_top", help="the top's sign-off folder")
    arguments = parser.parse_args()

    try:
        shares = {level: level_share(level) for level in LEVELS}
        if sum(shares.values()) > TOTAL_LIMIT_PCT:
            raise CheckError(f"the levels' shares {shares} add up to more than {TOTAL_LIMIT_PCT}%")
        drops = {"disp_bank": level_drops("disp_bank", arguments.bank),
                 "disp_top": level_drops("disp_top", arguments.top)}
        rails = sorted(set(drops["disp_bank"]) | set(drops["disp_top"]))
        for rail in rails:
            for level in LEVELS:
                if rail not in drops[level]:
                    raise CheckError(f"{level} has no drop on {rail}")
    except CheckError as error:
        print(f"{RESULT} none limit {TOTAL_LIMIT_PCT:.0f} FAIL ({error})")
        return 2

    misses = 0
    for rail in rails:
        bank = drops["disp_bank"][rail]
        top = drops["disp_top"][rail]
        total = bank + top
        over = [f"{level} over its {shares[level]:g}%" for level, drop in (("disp_bank", bank), ("disp_top", top))
                if drop > shares[level]]
        verdict = "PASS" if total <= TOTAL_LIMIT_PCT and not over else "FAIL"
        misses += verdict == "FAIL"
        detail = f"bank {bank:.3f}% of its {shares['disp_bank']:g}%, top {top:.3f}% of its {shares['disp_top']:g}%"
        if over:
            detail += "; " + ", ".join(over)
        print(f"{RESULT}/{rail} {total:.3f} limit {TOTAL_LIMIT_PCT:.0f} {verdict} ({detail})")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{RESULT} none limit {TOTAL_LIMIT_PCT:.0f} FAIL ({type(error).__name__}: {error})")
        sys.exit(2)
