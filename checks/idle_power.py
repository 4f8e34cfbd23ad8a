#!/usr/bin/env python3
"""Idle power share: standard-cell power of the idle window over the workload's."""
import argparse
import json
import sys

LIMIT_PCT = 15.0


def cell_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL idle_power_pct: cannot read {path}: {error}")
    figures = report.get("figures", {})
    power_check = report.get("checks", {}).get("power")
    if power_check is None or power_check.get("status") != "pass":
        status = None if power_check is None else power_check.get("status")
        raise SystemExit(f"FAIL idle_power_pct: the power check in {path} did not pass (status {status})")
    missing = [key for key in ("power_mw", "macro_power_mw") if key not in figures]
    if missing:
        raise SystemExit(f"FAIL idle_power_pct: {path} has no {', '.join(missing)}")
    return float(figures["power_mw"]) - float(figures["macro_power_mw"]) - float(figures.get("pad_power_mw", 0.0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workload", help="report.json of the sign-off run on the workload")
    parser.add_argument("idle", help="report.json of the sign-off run on the idle window")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    workload = cell_power(args.workload)
    idle = cell_power(args.idle)
    if workload <= 0.0:
        print(f"FAIL idle_power_pct: workload cell power {workload:.3f} mW")
        return 1
    share = 100.0 * idle / workload
    print(f"FIGURE idle_cell_power_mw {idle:.3f}")
    print(f"FIGURE workload_cell_power_mw {workload:.3f}")
    print(f"FIGURE idle_power_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL idle_power_pct: {share:.2f}% is above {args.limit}%")
        return 1
    print("PASS idle_power_pct")
    return 0


if __name__ == "__main__":
    sys.exit(main())
