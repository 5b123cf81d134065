#!/usr/bin/env python3
"""Brno-IST worst setup endpoints from a sign-off timing folder"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="sta.tsv of one mode and corner from signoff's timing folder")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--check", default="setup")
    arguments = parser.parse_args()

    # Read every endpoint's slack
    rows = []
    with open(arguments.tsv, newline="") as stream:
        for fields in csv.reader(stream, delimiter="\t"):
            if fields and fields[0] == "slack" and fields[2] == arguments.check:
                if len(fields) < 7:
                    print(f"path_list: FAIL unparsed slack line {fields}")
                    sys.exit(1)
                rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        print(f"path_list: FAIL no {arguments.check} slack in {arguments.tsv}")
        sys.exit(1)

    # Report the summary and the worst endpoints
    rows.sort()
    failing = [row for row in rows if row[0] < 0]
    print(f"path_list: {len(rows)} {arguments.check} endpoints, WNS {rows[0][0]:.3f} ns, "
          f"TNS {sum(row[0] for row in failing):.3f} ns, {len(failing)} failing")
    for slack, endpoint, startpoint in rows[:arguments.count]:
        print(f"{slack:8.3f}  {startpoint}  ->  {endpoint}")


if __name__ == "__main__":
    main()
