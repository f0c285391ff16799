#!/usr/bin/env python3
"""Print the verdict of an eqcheck report with the points that differ, and
exit 0 only when the verdict is the one expected."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--exit", type=int, required=True, help="exit code of the checker")
    parser.add_argument("--expect", choices=("different", "equivalent", "not-equivalent"), required=True,
                        help="different: a reported difference; not-equivalent: any verdict but a pass")
    parser.add_argument("--label", default="check")
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        print(f"{args.label}: no readable report ({error}), checker exit {args.exit}")
        return 1

    verdict = report.get("verdict")
    comparison = report.get("comparison") or {}
    differences = comparison.get("differences") or []
    seconds = (report.get("resources") or {}).get("wall_s")
    timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
    print(f"{args.label}: {verdict} (exit {args.exit}{timing}), {comparison.get('compare_points_compared')} "
          f"of {comparison.get('compare_points_comparable')} compare points compared, {len(differences)} differences")
    if report.get("why"):
        print(f"{args.label}: {report['why']}")
    for difference in differences:
        witness = difference.get("witness") or {}
        print(f"{args.label}: differs at {difference.get('golden')} (candidate {difference.get('candidate')}), "
              f"frame {difference.get('frames')}, witness of {len(witness)} inputs")

    passed = report.get("exit_code") == args.exit
    if args.expect == "different":
        passed = passed and args.exit == 1 and verdict == "NOT-EQUIVALENT" and len(differences) > 0
    elif args.expect == "equivalent":
        passed = passed and args.exit == 0 and verdict == "EQUIVALENT"
    else:
        passed = passed and args.exit != 0 and verdict != "EQUIVALENT"
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
