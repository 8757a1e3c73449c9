#!/usr/bin/env python3
# Core clock period of a project copy
import argparse
import re
import sys


# Each file, the pattern that holds the functional core period, and how the period is written there.
EDITS = [
    ("design.json", r'("port": "clk",\s*"period_ns": )[0-9.]+(,\s*"target_ns": )[0-9.]+', "ns"),
    ("constraints/iser_sched_func.sdc", r"(create_clock -name clk -period )[0-9.]+()", "ps"),
    ("constraints/crossings.tcl", r"(set crossing_bound )[0-9.]+()", "ps"),
    ("signoff/iser_sched.limits.toml", r"(max_delay_ns = )[0-9.]+()", "ns"),
    ("signoff/iser_sched.limits.toml", r'(name = \["clk"\]\s*modes = \["func"\]\s*period_ns = )[0-9.]+()', "ns"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the copy of the project to change")
    parser.add_argument("--period-ps", type=float, required=True)
    arguments = parser.parse_args()

    for name, pattern, unit in EDITS:
        path = f"{arguments.root}/{name}"
        try:
            text = open(path).read()
        except OSError as error:
            print(f"set_period: FAIL: {error}")
            sys.exit(1)
        value = arguments.period_ps / 1000.0 if unit == "ns" else arguments.period_ps
        value = f"{value:g}"
        if name == "design.json":
            replacement = rf"\g<1>{value}\g<2>{value}"
        else:
            replacement = rf"\g<1>{value}"
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            print(f"set_period: FAIL: {name}: the period was found {count} times, not once")
            sys.exit(1)
        open(path, "w").write(text)
        print(f"set_period: {name}: {value} {unit}")


if __name__ == "__main__":
    main()
