#!/usr/bin/env python3
"""Supply sources and macro powers of a level from its sign-off configuration, a line each"""

import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]


def power_table(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    power = {}
    # The included limits file is named from the project's root.
    if "include" in config:
        power.update(power_table(PROJECT / config["include"]))
    power.update(config.get("power", {}))
    return power


def main():
    power = power_table(Path(sys.argv[1]))
    sources = power.get("sources", {})
    if not sources:
        sys.exit(f"FAIL no [power] sources in {sys.argv[1]}")
    for net, points in sources.items():
        for layer, x, y in points:
            print(f"source {net} {layer} {x} {y}")
    for master, milliwatts in power.get("macro_mw", {}).items():
        print(f"macro {master} {float(milliwatts)}")


if __name__ == "__main__":
    main()
