#!/usr/bin/env python3
"""Bench runs of a design"""
import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="List the bench runs that sign-off makes, with the clock's period.")
    parser.add_argument("design", help="the design description")
    parser.add_argument("config", help="the sign-off configuration, for its extra benches")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    with open(options.config, "rb") as handle:
        config = tomllib.load(handle)
    top = design["bench"]["top"]
    runs = list(design["bench"]["plusargs"])

    # Take extra benches of the same bench top, which the same simulation serves
    for bench in config.get("extra_bench", []):
        if bench["top"] != top or bench["files"] != design["bench"]["files"]:
            print(f"bench runs: FAIL, {options.config} has an extra bench of other files or top than {top}")
            return 1
        runs += bench["plusargs"]

    period = design["clocks"][0]["period_ns"]
    for run in runs:
        print(f"{run} +period_ns={period:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
