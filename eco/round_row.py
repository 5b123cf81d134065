"""Brno-IST ECO round table row."""

import argparse
import csv
import datetime
import json
import os
import re
import subprocess
import sys

COLUMNS = ["round", "date", "commit", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns",
           "added", "removed", "resized", "moved", "rewired", "touched", "budget", "equiv", "verdict"]
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def fail(message):
    print(f"round_row: FAIL {message}", flush=True)
    sys.exit(1)


def read_check(path):
    figures = {}
    for line in open(path):
        key, _, value = line.strip().partition("=")
        if not value:
            fail(f"{path}: unparsed line '{line.strip()}'")
        figures[key] = value
    return figures


def slack_items(report, kinds, corner):
    # Take every item of the kinds at the corner, in every mode
    items = report["checks"].get("slack", {}).get("items", [])
    return [item for item in items
            if item["name"].split("/")[0] in kinds and item["name"].endswith("/" + corner)]


def worst_and_total(items, what):
    if not items:
        fail(f"sign-off's report has no {what} items")
    worst = None
    total = 0.0
    for item in items:
        match = re.match(r"(-?[0-9.eE+-]+) ns", item["text"])
        if not match:
            fail(f"{item['name']}: unparsed slack '{item['text']}'")
        slack = float(match.group(1))
        worst = slack if worst is None else min(worst, slack)
        if slack < 0:
            missed = re.search(r"by ([0-9.eE+-]+) ns in all", item["text"])
            if not missed:
                fail(f"{item['name']}: negative slack without a total '{item['text']}'")
            total -= float(missed.group(1))
    return worst, total


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("+edits" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--round", required=True)
    parser.add_argument("--check", required=True, help="figures written by scripts/check_eco.py")
    parser.add_argument("--report", required=True, help="report.json of the revision's sign-off run")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    for path in (args.check, args.report):
        if not os.path.isfile(path):
            fail(f"{path} missing")
    check = read_check(args.check)
    report = json.load(open(args.report))

    # Read slack at the corners where it binds
    setup_wns, setup_tns = worst_and_total(slack_items(report, {"setup", "output_setup"}, SLOW), "slow setup")
    hold_wns, hold_tns = worst_and_total(slack_items(report, {"hold", "output_hold"}, FAST), "fast hold")
    print(f"round_row: setup {setup_wns:.3f} ns ({setup_tns:.3f} in all), hold {hold_wns:.3f} ns ({hold_tns:.3f} in all)",
          flush=True)

    equiv = report["checks"].get("equiv", {}).get("status", "not run")
    row = {
        "round": args.round,
        "date": datetime.date.today().isoformat(),
        "commit": commit(),
        "setup_wns_ns": f"{setup_wns:.3f}",
        "setup_tns_ns": f"{setup_tns:.3f}",
        "hold_wns_ns": f"{hold_wns:.3f}",
        "hold_tns_ns": f"{hold_tns:.3f}",
        "equiv": equiv,
        "verdict": report.get("verdict", "none"),
    }
    for key in ("added", "removed", "resized", "moved", "rewired", "touched", "budget"):
        if key not in check:
            fail(f"{args.check} has no {key}")
        row[key] = check[key]

    # Replace the round's row, or add it
    rows = []
    if os.path.isfile(args.csv):
        with open(args.csv, newline="") as existing:
            rows = [old for old in csv.DictReader(existing) if old["round"] != args.round]
    rows.append(row)
    rows.sort(key=lambda entry: int(entry["round"]))
    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"round_row: round {args.round} written to {args.csv}", flush=True)


if __name__ == "__main__":
    main()
