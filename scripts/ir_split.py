#!/usr/bin/env python3
"""Static IR drop of each level against its share, and of the levels together against the rail's limit."""
import json
import re
import sys

RAIL_LIMIT_PCT = 2.5
SHARES_PCT = {"deposit": 0.5, "greywacke": 2.0}
RAILS = ("VDD", "VSS")


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["ir"]["items"]
    result = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        value = re.match(r"([0-9.]+) %", item["text"])
        if not value:
            raise ValueError(f"{path}: unparsed IR line: {item['text']}")
        result[match.group(1)] = float(value.group(1))
    return result


def main(arguments):
    if len(arguments) != 2:
        print("usage: ir_split.py DEPOSIT_REPORT GREYWACKE_REPORT")
        return 2
    failed = False
    levels = {}
    for level, path in zip(SHARES_PCT, arguments):
        try:
            levels[level] = drops(path)
        except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            print(f"IR SPLIT FAIL: {level}: no IR result ({error})")
            return 1
    for rail in RAILS:
        total = 0.0
        for level, share in SHARES_PCT.items():
            if rail not in levels[level]:
                print(f"IR SPLIT FAIL: {level}: no drop for {rail}")
                return 1
            value = levels[level][rail]
            total += value
            verdict = "pass" if value <= share else "fail"
            failed |= value > share
            print(f"{rail} {level} {value:.3f}% against its share of {share}%: {verdict}")
        verdict = "pass" if total <= RAIL_LIMIT_PCT else "fail"
        failed |= total > RAIL_LIMIT_PCT
        print(f"{rail} both levels {total:.3f}% against {RAIL_LIMIT_PCT}%: {verdict}")
    print("IR SPLIT FAIL" if failed else "IR SPLIT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
