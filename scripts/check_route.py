#!/usr/bin/env python3
# ============================================================================
# check_route.py : router violations and extracted slack after ECO
# ============================================================================
"""Usage: check_route.py DRC_REPORT ECO_LOG PENDING

Counts the router's violation markers in DRC_REPORT and reads the extracted
worst setup and hold slack that the ECO stage printed in ECO_LOG. Fails on a
marker or a negative slack unless PENDING lists it under route_drc or
route_slack, and on anything it cannot read."""

import os
import re
import sys

SLACK = re.compile(r"^eco: final worst setup (-?\d+\.\d+) ns, worst hold (-?\d+\.\d+) ns$")


def pending_keys(path):
    keys = set()
    for line in open(path):
        fields = line.split()
        if fields and not line.startswith("#"):
            keys.add(fields[0])
    return keys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    drc_path, eco_path, pending_path = sys.argv[1:]
    for path in (drc_path, eco_path, pending_path):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1

    # ---------------------------------------------------------------- markers
    markers = sum(1 for line in open(drc_path) if line.startswith("violation type:"))
    text = open(drc_path).read()
    if text.strip() and markers == 0:
        print(f"FAIL {drc_path} holds text but no violation marker that this check reads")
        return 1

    # ---------------------------------------------------------------- slack
    slacks = [SLACK.match(line.strip()) for line in open(eco_path)]
    slacks = [match for match in slacks if match]
    if len(slacks) != 1:
        print(f"FAIL expected one slack line in {eco_path}, found {len(slacks)}")
        return 1
    setup, hold = float(slacks[0].group(1)), float(slacks[0].group(2))

    keys = pending_keys(pending_path)
    faults = 0
    print(f"route: {markers} router violations")
    print(f"route: extracted worst setup {setup:+.3f} ns, worst hold {hold:+.3f} ns")
    if markers and "route_drc" not in keys:
        print("FAIL router violations that signoff/pending does not list")
        faults += 1
    if min(setup, hold) < 0.0 and "route_slack" not in keys:
        print("FAIL negative slack that signoff/pending does not list")
        faults += 1
    print("route check passed" if faults == 0 else "route check failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
