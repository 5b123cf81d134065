#!/usr/bin/env python3
"""Compare the flow's slack with sign-off's at sign-off's worst endpoints."""

import argparse
import statistics
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}


def read_signoff(path, delay):
    if not path.is_file():
        sys.exit(f"correlate_slack: {path} is missing")
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) != 7:
            sys.exit(f"correlate_slack: {path}:{number} has {len(fields)} fields, 7 expected")
        try:
            slack = float(fields[4])
        except ValueError:
            sys.exit(f"correlate_slack: {path}:{number} has no slack: {fields[4]!r}")
        pin = fields[5]
        if pin not in worst or slack < worst[pin][0]:
            worst[pin] = (slack, fields[2], fields[6])
    if not worst:
        sys.exit(f"correlate_slack: {path} has no {delay} slack")
    return worst


def signoff_endpoints(args):
    rows = []
    for corner, folder, delay in ((args.slow, args.slow_folder, "max"), (args.fast, args.fast_folder, "min")):
        worst = read_signoff(args.signoff / folder / "sta.tsv", delay)
        ranked = sorted(worst.items(), key=lambda item: item[1][0])[: args.count]
        if len(ranked) < args.count:
            sys.exit(f"correlate_slack: {folder} has only {len(ranked)} {delay} endpoints")
        for pin, (slack, check, start) in ranked:
            rows.append((corner, delay, pin, slack, check, start))
    return rows


def write_endpoints(args):
    rows = signoff_endpoints(args)
    with open(args.endpoints, "w") as output:
        for corner, delay, pin, *_ in rows:
            output.write(f"{corner}\t{delay}\t{pin}\n")
    print(f"correlate_slack: {len(rows)} endpoints written to {args.endpoints}")


def read_flow(path):
    if not path.is_file():
        sys.exit(f"correlate_slack: {path} is missing")
    flow = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"correlate_slack: {path}:{number} has {len(fields)} fields, 6 expected")
        name, factor, corner, delay, pin, slack = fields
        try:
            flow[(name, corner, delay, pin)] = (float(factor), float(slack))
        except ValueError:
            sys.exit(f"correlate_slack: {path}:{number} is not a number")
    return flow


def compare(args):
    rows = signoff_endpoints(args)
    flow = read_flow(args.flow)
    table = []
    fits = {}
    for corner, delay, pin, signoff, check, start in rows:
        try:
            factor_nominal, nominal = flow[("nominal", corner, delay, pin)]
            factor_scaled, scaled = flow[("scaled", corner, delay, pin)]
        except KeyError:
            sys.exit(f"correlate_slack: no flow slack for {pin} at {corner}")
        # Solve for the wire scale at which the flow's slack would equal
        # sign-off's, taking slack as linear in the scale.
        change = scaled - nominal
        fit = None
        if abs(change) >= 0.002:
            fit = factor_nominal + (signoff - nominal) * (factor_scaled - factor_nominal) / change
            fits.setdefault(corner, []).append(fit)
        table.append((corner, CHECKS[delay], pin, signoff, nominal, scaled, factor_scaled, fit))

    print(f"{'corner':6} {'check':5} {'endpoint':58} {'signoff':>8} {'nominal':>8} {'scaled':>8} {'diff':>7} {'fit':>6}")
    for corner, check, pin, signoff, nominal, scaled, factor, fit in table:
        fit_text = f"{fit:6.3f}" if fit is not None else "     -"
        print(f"{corner:6} {check:5} {pin[:58]:58} {signoff:8.3f} {nominal:8.3f} {scaled:8.3f} "
              f"{scaled - signoff:7.3f} {fit_text}")

    print()
    for corner in (args.slow, args.fast):
        differences = [scaled - signoff for c, _, _, signoff, _, scaled, _, _ in table if c == corner]
        factor = next(f for c, *_, f, _ in table if c == corner)
        line = (f"correlate_slack: {corner} at x{factor:.3f}: flow minus sign-off mean {statistics.mean(differences):+.3f} ns, "
                f"from {min(differences):+.3f} to {max(differences):+.3f} ns")
        if fits.get(corner):
            line += (f"; fitted scale median {statistics.median(fits[corner]):.3f} over {len(fits[corner])} endpoints, "
                     f"from {min(fits[corner]):.3f} to {max(fits[corner]):.3f}")
        else:
            line += "; no endpoint's slack moved with the wire scale, so no fit"
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["endpoints", "compare"])
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off timing folder of one mode")
    parser.add_argument("--slow", default="slow")
    parser.add_argument("--fast", default="fast")
    parser.add_argument("--slow-folder", default="slow_1p08V_125C")
    parser.add_argument("--fast-folder", default="fast_1p32V_m40C")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--endpoints", type=Path, required=True)
    parser.add_argument("--flow", type=Path, help="flow slack written by correlate_slack.tcl")
    args = parser.parse_args()
    if args.command == "endpoints":
        write_endpoints(args)
    else:
        if args.flow is None:
            sys.exit("correlate_slack: compare needs --flow")
        compare(args)


if __name__ == "__main__":
    main()
