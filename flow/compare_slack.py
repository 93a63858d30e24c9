#!/usr/bin/env python3
"""Compare the slack of the hand-off constraints with sign-off's."""

import argparse
import json
import sys

TOLERANCE_NS = 0.0005


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line.rstrip()}'")
            figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--reference", required=True, help="figures with the project's constraints")
    parser.add_argument("--handoff", required=True, help="figures with the hand-off constraints")
    args = parser.parse_args()

    with open(args.report) as handle:
        signoff = json.load(handle).get("figures", {})
    reference = read_figures(args.reference)
    handoff = read_figures(args.handoff)

    # Sign-off's own worst slack of this mode and corner
    pairs = []
    for side in ("setup", "hold"):
        key = f"{side}_slack_{args.mode}_{args.corner}_ns"
        if key not in signoff:
            print(f"FAIL {key}: not in {args.report}")
            pairs.append(None)
            continue
        pairs.append((f"{side} against sign-off", f"{float(signoff[key]):.6f}", handoff.get(side)))

    # Every figure against the session with the project's constraints
    for name in sorted(reference):
        pairs.append((f"{name} against the project's constraints", reference[name], handoff.get(name)))

    failed = pairs.count(None)
    for pair in pairs:
        if pair is None:
            continue
        name, expected, measured = pair
        try:
            same = abs(float(expected) - float(measured)) <= TOLERANCE_NS
        except (TypeError, ValueError):
            same = False
        print(f"{'PASS' if same else 'FAIL'} {args.mode} {args.corner} {name}: {expected} and {measured} ns")
        failed += not same

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
