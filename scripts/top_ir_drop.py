#!/usr/bin/env python3
"""Static IR drop of both levels together, from the two sign-off runs' reports."""

import json
import sys

LIMIT_PCT = 3.0


def drop(report_path):
    with open(report_path) as report:
        figures = json.load(report)["figures"]
    if "ir_drop_pct" not in figures:
        raise SystemExit(f"FAIL  {report_path} has no ir_drop_pct")
    return figures["ir_drop_pct"], figures.get("ir_drop_mv")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: top_ir_drop.py PARTITION_REPORT TOP_REPORT")
    partition_pct, partition_mv = drop(sys.argv[1])
    top_pct, top_mv = drop(sys.argv[2])

    # The partition's drop counts from its own supply pins, which the top feeds, so the two add.
    total = partition_pct + top_pct
    verdict = "pass" if total <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  IR drop {total:.2f}% of both levels together "
          f"(partition {partition_pct:.2f}%, {partition_mv} mV; top {top_pct:.2f}%, {top_mv} mV), "
          f"at most {LIMIT_PCT:.0f}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
