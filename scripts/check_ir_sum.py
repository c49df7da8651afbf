#!/usr/bin/env python3
# Static IR drop of both levels together

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


class Missing(Exception):
    pass


def level_drops(path):
    """Give the drop of each rail in one level's sign-off report."""
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise Missing(f"no report ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Missing(f"report not readable ({error})")
    if "ir" in report.get("not_run", []):
        raise Missing(f"the report's run left out the ir check (verdict {report.get('verdict')})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing("the report has no ir check")
    if check.get("status") == "error":
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise Missing(f"the ir check could not run: {texts}")

    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    # Newer reports give a check's figure as a table with its value
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise Missing("the report has no figure ir_drop_pct")

    # Take each rail's drop from its item where the item gives one
    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").split("/")[-1]
        if rail not in RAILS:
            continue
        value = item.get("figures", {}).get("ir_drop_pct")
        if value is None:
            match = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
            if not match:
                raise Missing(f"item {item.get('name')} gives no drop in '{item.get('text', '')}'")
            value = float(match.group(1))
        drops[rail] = float(value)

    # A level's worst drop stands for every rail it does not give apart
    for rail in RAILS:
        drops.setdefault(rail, float(figure))
    return drops, float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
    arguments = parser.parse_args()

    print(f"ir-sum: static IR drop of the levels added per rail, limit {LIMIT_PCT:.1f}% of the supply")
    totals = {rail: 0.0 for rail in RAILS}
    failures = 0
    for entry in arguments.reports:
        level, _, path = entry.partition("=")
        try:
            drops, figure = level_drops(path)
        except Missing as reason:
            print(f"ir-sum: FAIL  {level} ({path}): {reason}")
            failures += 1
            continue
        listed = ", ".join(f"{rail} {drops[rail]:.3f}%" for rail in RAILS)
        print(f"ir-sum: {level}: ir_drop_pct {figure:.3f}% ({listed})")
        for rail in RAILS:
            totals[rail] += drops[rail]

    if failures:
        print(f"ir-sum: FAIL  {failures} of {len(arguments.reports)} reports give no drop, so no sum")
        return 1
    for rail in RAILS:
        verdict = "pass" if totals[rail] <= LIMIT_PCT else "FAIL"
        print(f"ir-sum: {verdict}  {rail} {totals[rail]:.3f}% over all levels, limit {LIMIT_PCT:.1f}%")
        if verdict != "pass":
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
